// ----------------------------------------------------------------------
// tb_four_state.sv      Control outputs known after minimum-length resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_four_state #(
    parameter integer LANES     = 6,
    parameter real    RESET_NS  = 200.0,
    parameter integer SETTLE    = 40
);

    localparam integer NCH   = 2 * LANES;
    localparam integer NSCAN = 2 * LANES + 4;

    localparam [11:0] REG_ID         = 12'h000;
    localparam [11:0] REG_CTRL       = 12'h004;
    localparam [11:0] REG_STATUS     = 12'h008;
    localparam [11:0] REG_LOCK       = 12'h00C;
    localparam [11:0] REG_FIFO_LEVEL = 12'h010;
    localparam [11:0] REG_IRQ_ENABLE = 12'h014;
    localparam [11:0] REG_IRQ_STATUS = 12'h018;
    localparam [11:0] REG_GAIN_KP    = 12'h020;
    localparam [11:0] REG_GAIN_KI    = 12'h024;
    localparam [11:0] REG_LOOP_SHIFT = 12'h028;

    // ------------------------------------------------------------------
    // Clocks, resets and pins
    // ------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg pclk     = 1'b0;

    always #3.333 clk_core = ~clk_core;

    // The APB clock starts a third of a core period late, so the two
    // clocks drift against each other as they would on the board.
    initial begin
        #2.2;
        forever #10.0 pclk = ~pclk;
    end

    // Both resets are low from time 0 and every register starts at X.
    reg core_rst_n = 1'b0;
    reg presetn    = 1'b0;

    reg  [14*LANES-1:0] adc_sample = {14*LANES{1'b0}};
    reg                 adc_valid  = 1'b0;
    reg                 time_sync  = 1'b0;
    reg  [11:0]         paddr      = 12'h000;
    reg                 psel       = 1'b0;
    reg                 penable    = 1'b0;
    reg                 pwrite     = 1'b0;
    reg  [31:0]         pwdata     = 32'h0;

    wire [NCH-1:0]   status_lock;
    wire             status_acq_busy;
    wire             status_overflow;
    wire             status_idle;
    wire [31:0]      prdata;
    wire             pready;
    wire             pslverr;
    wire             irq;
    wire [NSCAN-1:0] scan_out;

    // PARTINICO_PM12 selects the 12-channel derivative's top.
`ifdef PARTINICO_PM12
    partinico_pm12 dut (
`else
    partinico_pm dut (
`endif
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      (adc_sample),
        .adc_valid       (adc_valid),
        .time_sync       (time_sync),
        .status_lock     (status_lock),
        .status_acq_busy (status_acq_busy),
        .status_overflow (status_overflow),
        .status_idle     (status_idle),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ({NSCAN{1'b0}}),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------

    integer unknown_core   = 0;
    integer unknown_apb    = 0;
    integer checked_core   = 0;
    integer checked_apb    = 0;
    integer reported       = 0;
    reg     core_checks_on = 1'b0;
    reg     apb_checks_on  = 1'b0;

    task report(input [8*24-1:0] name, input [63:0] value);
        begin
            if (reported < 20)
                $display("UNKNOWN %0s = %0b at %0d ns", name, value, $time);
            reported = reported + 1;
        end
    endtask

    always @(negedge clk_core) begin
        if (core_checks_on) begin
            checked_core = checked_core + 1;
            if (^status_lock === 1'bx) begin
                unknown_core = unknown_core + 1;
                report("status_lock", status_lock);
            end
            if (^{status_acq_busy, status_overflow, status_idle} === 1'bx) begin
                unknown_core = unknown_core + 1;
                report("status_acq_busy/ovf/idle", {status_acq_busy, status_overflow, status_idle});
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_checks_on) begin
            checked_apb = checked_apb + 1;
            if (^{pready, pslverr, irq} === 1'bx) begin
                unknown_apb = unknown_apb + 1;
                report("pready/pslverr/irq", {pready, pslverr, irq});
            end
            if (psel && penable && pready === 1'b1 && ^prdata === 1'bx) begin
                unknown_apb = unknown_apb + 1;
                report("prdata", prdata);
            end
        end
    end

    // ------------------------------------------------------------------
    // APB access
    // ------------------------------------------------------------------

    integer timeouts = 0;

    task apb_access(input [11:0] address, input write, input [31:0] data);
        integer waits;
        begin
            @(posedge pclk);
            paddr   <= address;
            pwrite  <= write;
            pwdata  <= data;
            psel    <= 1'b1;
            penable <= 1'b0;
            @(posedge pclk);
            penable <= 1'b1;
            @(posedge pclk);
            waits = 0;
            while (pready !== 1'b1 && waits < 400) begin
                @(posedge pclk);
                waits = waits + 1;
            end
            if (pready !== 1'b1) begin
                timeouts = timeouts + 1;
                $display("TIMEOUT access to 0x%03h", address);
            end
            psel    <= 1'b0;
            penable <= 1'b0;
        end
    endtask

    task read_all;
        begin
            apb_access(REG_ID,         1'b0, 32'h0);
            apb_access(REG_CTRL,       1'b0, 32'h0);
            apb_access(REG_STATUS,     1'b0, 32'h0);
            apb_access(REG_LOCK,       1'b0, 32'h0);
            apb_access(REG_FIFO_LEVEL, 1'b0, 32'h0);
            apb_access(REG_IRQ_STATUS, 1'b0, 32'h0);
            apb_access(REG_GAIN_KP,    1'b0, 32'h0);
        end
    endtask

    // ------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------

    // A square wave of a few levels on every channel, with its own phase
    // on each, keeps the lanes' loops moving once they run.
    integer sample_cycle = 0;
    integer channel;
    always @(posedge clk_core) begin
        sample_cycle <= sample_cycle + 1;
        for (channel = 0; channel < LANES; channel = channel + 1)
            adc_sample[14*channel +: 14] <= ((sample_cycle + 3 * channel) % 16 < 8) ? 14'sd3000 : -14'sd3000;
    end

    task reset_pulse(input core, input apb);
        begin
            @(negedge clk_core);
            if (core)
                core_rst_n = 1'b0;
            if (apb)
                presetn = 1'b0;
            #(RESET_NS);
            core_rst_n = 1'b1;
            presetn    = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        // Both resets together from X, at the minimum length
        #(RESET_NS);
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        repeat (SETTLE) @(posedge clk_core);
        core_checks_on = 1'b1;
        apb_checks_on  = 1'b1;
        read_all;

        // Lanes running on streaming samples
        apb_access(REG_GAIN_KP,    1'b1, 32'd450000);
        apb_access(REG_GAIN_KI,    1'b1, 32'd450);
        apb_access(REG_LOOP_SHIFT, 1'b1, 32'h0000_0800);
        apb_access(REG_IRQ_ENABLE, 1'b1, 32'h0000_0007);
        @(negedge clk_core);
        adc_valid = 1'b1;
        apb_access(REG_CTRL, 1'b1, {LANES{1'b1}} | 32'h0001_0000);
        repeat (1500) @(posedge clk_core);
        read_all;

        // Core reset alone, mid-stream
        core_checks_on = 1'b0;
        reset_pulse(1'b1, 1'b0);
        repeat (SETTLE) @(posedge clk_core);
        core_checks_on = 1'b1;
        read_all;

        // APB reset alone
        apb_checks_on = 1'b0;
        reset_pulse(1'b0, 1'b1);
        repeat (SETTLE) @(posedge clk_core);
        apb_checks_on = 1'b1;
        read_all;
        repeat (200) @(posedge clk_core);

        $display("four_state_core_samples %0d", checked_core);
        $display("four_state_apb_samples %0d", checked_apb);
        $display("four_state_unknown_outputs %0d", unknown_core + unknown_apb);
        $display("four_state_timeouts %0d", timeouts);
        if (unknown_core + unknown_apb == 0 && timeouts == 0 && checked_core > 0 && checked_apb > 0)
            $display("PASS four-state reset");
        else
            $display("FAIL four-state reset");
        $finish;
    end

endmodule
