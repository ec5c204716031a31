// ----------------------------------------------------------------------
// tb_top_unit.sv        Top-level unit bench: registers, resets, records
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_top_unit;

    parameter LANES      = 6;
    parameter CYCLES     = 12000;
    parameter WRITES     = 172;
    parameter VECTOR_DIR = "build/top";
    parameter HOLD_READS = 0;
    parameter TIMED      = 0;
    parameter IDLE_AT_END = 0;

    localparam WIDTH = 2 + 14 * LANES;

    // ------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg pclk     = 1'b0;

    always #3.333 clk_core = ~clk_core;

    initial begin
        #7.1;
        forever #10.0 pclk = ~pclk;
    end

    reg                  core_rst_n = 1'b0;
    reg                  presetn    = 1'b0;
    reg [14*LANES-1:0]   adc_sample = 0;
    reg                  adc_valid  = 1'b0;
    reg                  time_sync  = 1'b0;
    reg [11:0]           paddr      = 12'd0;
    reg                  psel       = 1'b0;
    reg                  penable    = 1'b0;
    reg                  pwrite     = 1'b0;
    reg [31:0]           pwdata     = 32'd0;

    wire [2*LANES-1:0]   status_lock;
    wire                 status_acq_busy;
    wire                 status_overflow;
    wire                 status_idle;
    wire [31:0]          prdata;
    wire                 pready;
    wire                 pslverr;
    wire                 irq;
    wire [2*LANES+3:0]   scan_out;

    partinico_pm #(
        .LANES (LANES)
    ) dut (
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
        .scan_in         ({(2*LANES+4){1'b0}}),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    integer errors = 0;
    reg     apb_busy = 1'b0;

    task apb_access(input [11:0] address, input write, input [31:0] data,
                    output [31:0] rdata, output error);
        integer wait_cycles;
        begin
            while (apb_busy)
                @(posedge pclk);
            apb_busy = 1'b1;
            @(posedge pclk);
            paddr   <= address;
            pwrite  <= write;
            pwdata  <= data;
            psel    <= 1'b1;
            penable <= 1'b0;
            @(posedge pclk);
            penable <= 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (pready !== 1'b1) begin
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 2000) begin
                    $display("ERROR: APB transfer to 0x%03x never completed", address);
                    errors = errors + 1;
                    disable apb_access;
                end
                @(posedge pclk);
            end
            rdata = prdata;
            error = pslverr;
            psel    <= 1'b0;
            penable <= 1'b0;
            apb_busy = 1'b0;
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] value, input error_expected);
        reg [31:0] rdata;
        reg        error;
        begin
            apb_access(address, 1'b0, 32'd0, rdata, error);
            if (error !== error_expected || (!error && rdata !== value)) begin
                $display("ERROR: read 0x%03x gave 0x%08x err %0d, expected 0x%08x err %0d",
                         address, rdata, error, value, error_expected);
                errors = errors + 1;
            end
        end
    endtask

    task expect_write(input [11:0] address, input [31:0] value, input error_expected);
        reg [31:0] rdata;
        reg        error;
        begin
            apb_access(address, 1'b1, value, rdata, error);
            if (error !== error_expected) begin
                $display("ERROR: write 0x%03x err %0d, expected %0d", address, error, error_expected);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task reset_both;
        begin
            core_rst_n = 1'b0;
            presetn    = 1'b0;
            repeat (10) @(posedge pclk);
            core_rst_n = 1'b1;
            presetn    = 1'b1;
            repeat (8) @(posedge pclk);
        end
    endtask

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    reg [WIDTH-1:0] stimulus [0:CYCLES-1];
    reg [43:0]      writes   [0:WRITES-1];
    reg [63:0]      expected [0:4095];
    reg [40:0]      acquisition [0:0];
    reg [79:0]      timed    [0:7];
    integer         expected_count;
    integer         received;
    integer         k;

    initial begin
        $readmemh({VECTOR_DIR, "/stimulus.hex"}, stimulus);
        $readmemh({VECTOR_DIR, "/writes.hex"}, writes);
        for (k = 0; k < 4096; k = k + 1)
            expected[k] = 64'hx;
        $readmemh({VECTOR_DIR, "/expected.hex"}, expected);
        $readmemh({VECTOR_DIR, "/acquisition.hex"}, acquisition);
        $readmemh({VECTOR_DIR, "/timed.hex"}, timed);
        expected_count = 0;
        while (expected_count < 4096 && expected[expected_count] !== 64'hx)
            expected_count = expected_count + 1;
    end

    // ------------------------------------------------------------------
    // Acquisition time
    // ------------------------------------------------------------------

    integer busy_cycles = 0;
    reg     busy_seen   = 1'b0;

    always @(posedge clk_core) begin
        if (status_acq_busy === 1'b1)
            busy_cycles <= busy_cycles + 1;
        if (status_acq_busy === 1'b1)
            busy_seen <= 1'b1;
        if (busy_seen && status_acq_busy === 1'b0 && busy_cycles != 0) begin
            $display("FIGURE acquisition_cycles %0d", busy_cycles);
            busy_cycles <= 0;
            busy_seen   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Writes timed to a frame
    // ------------------------------------------------------------------

    // A timed write goes out in the first pclk cycle after a frame_valid,
    // so the record reader stands aside from the arm cycle on.
    reg        timed_hold  = 1'b0;
    reg        watch_first = 1'b0;
    reg [1:0]  stage_before;
    integer    core_cycles = 0;
    integer    trigger_cycle;
    integer    change_cycle;

    always @(posedge clk_core)
        core_cycles <= core_cycles + 1;

    // The case is void unless rec_stage changes before the set's first record.
    always @(posedge clk_core) begin
        if (watch_first) begin
            if (change_cycle < 0 && dut.rec_stage !== stage_before)
                change_cycle = core_cycles;
            if (dut.dec_out_valid === 1'b1 && dut.dec_out_first === 1'b1) begin
                watch_first <= 1'b0;
                if (change_cycle < 0) begin
                    $display("ERROR: rec_stage changed only after the first record of the set");
                    errors = errors + 1;
                end else begin
                    $display("FIGURE stage_change_after_frame_valid %0d", change_cycle - trigger_cycle);
                    $display("FIGURE first_record_after_frame_valid %0d", core_cycles - trigger_cycle);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Record reader
    // ------------------------------------------------------------------

    reg reading = 1'b0;

    task read_records;
        reg [31:0] level;
        reg [31:0] low;
        reg [31:0] high;
        reg        error;
        begin
            while (timed_hold)
                @(posedge pclk);
            apb_access(12'h010, 1'b0, 32'd0, level, error);
            while (level != 0) begin
                while (timed_hold)
                    @(posedge pclk);
                apb_access(12'h070, 1'b0, 32'd0, low, error);
                if (error) begin
                    $display("ERROR: REC_LOW refused with level %0d", level);
                    errors = errors + 1;
                end
                apb_access(12'h074, 1'b0, 32'd0, high, error);
                if (received >= expected_count) begin
                    $display("ERROR: extra record %08x%08x", high, low);
                    errors = errors + 1;
                end else if ({high, low} !== expected[received]) begin
                    $display("ERROR: record %0d is %08x%08x, expected %016x",
                             received, high, low, expected[received]);
                    errors = errors + 1;
                end
                received = received + 1;
                level = level - 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    reg [31:0] value;
    reg        error;
    integer    cycle;
    integer    timed_index;
    realtime   start_time;

    initial begin
        received = 0;
        reset_both;

        // control outputs known after reset
        if ((^{status_lock, status_acq_busy, status_overflow, status_idle,
               prdata, pready, pslverr, irq, scan_out}) === 1'bx) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end

        // register map
        expect_read(12'h000, {16'h504D, 8'h01, 8'd0} | LANES, 1'b0);
        start_time = $realtime;
        expect_read(12'h020, 32'd0, 1'b0);
        $display("FIGURE apb_core_read_ns %0.1f", $realtime - start_time);
        start_time = $realtime;
        expect_read(12'h014, 32'd0, 1'b0);
        $display("FIGURE apb_local_read_ns %0.1f", $realtime - start_time);
        expect_write(12'h020, 32'h00ABCDEF, 1'b0);
        expect_read(12'h020, 32'h00ABCDEF, 1'b0);
        expect_write(12'h028, 32'hFFFFFFFF, 1'b0);
        expect_read(12'h028, 32'h00001F0F, 1'b0);
        expect_read(12'h01C, 32'd0, 1'b1);
        expect_write(12'h100, 32'd1, 1'b1);
        expect_read(12'h070, 32'd0, 1'b1);
        expect_read(12'h074, 32'd0, 1'b1);
        expect_read(12'h008, 32'h4, 1'b0);
        if (LANES < 8) begin
            expect_write(12'h040, 2 * LANES, 1'b1);
            expect_write(12'h054, (2 * LANES) << 24, 1'b1);
        end
        expect_write(12'h014, 32'h7, 1'b0);
        expect_read(12'h014, 32'h7, 1'b0);
        expect_write(12'h060, 32'd5, 1'b0);
        expect_write(12'h064, 32'h1234, 1'b0);
        expect_write(12'h064, 32'h5678, 1'b0);
        expect_read(12'h060, 32'd7, 1'b0);
        expect_write(12'h060, 32'd5, 1'b0);
        expect_read(12'h064, 32'h1234, 1'b0);
        expect_read(12'h064, 32'h5678, 1'b0);
        expect_write(12'h068, 32'd3, 1'b0);
        expect_write(12'h06C, 32'hCAFE1234, 1'b0);
        expect_write(12'h068, 32'd3, 1'b0);
        expect_read(12'h06C, 32'hCAFE1234, 1'b0);
        repeat (4) @(posedge pclk);
        expect_read(12'h008, 32'h4, 1'b0);
        if (status_idle !== 1'b1) begin
            $display("ERROR: status_idle low after memory accesses");
            errors = errors + 1;
        end

        // core reset alone: refused during reset, registers cleared after
        fork
            begin
                core_rst_n = 1'b0;
                repeat (30) @(posedge clk_core);
                core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge pclk);
                expect_read(12'h020, 32'd0, 1'b1);
            end
        join
        apb_access(12'h020, 1'b0, 32'd0, value, error);
        repeat (8) @(posedge pclk);
        expect_read(12'h020, 32'd0, 1'b0);
        expect_read(12'h014, 32'h7, 1'b0);

        // APB reset alone: APB registers cleared, core registers kept
        expect_write(12'h024, 32'h5, 1'b0);
        presetn = 1'b0;
        repeat (10) @(posedge pclk);
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        expect_read(12'h014, 32'h0, 1'b0);
        expect_read(12'h024, 32'h5, 1'b0);

        // records against the model, from a fresh reset
        reset_both;
        for (k = 0; k < WRITES; k = k + 1)
            expect_write(writes[k][43:32], writes[k][31:0], 1'b0);

        fork
            begin
                @(posedge clk_core);
                for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                    adc_valid  <= stimulus[cycle][0];
                    time_sync  <= stimulus[cycle][1];
                    adc_sample <= stimulus[cycle][WIDTH-1:2];
                    @(posedge clk_core);
                end
                adc_valid <= 1'b0;
                repeat (2000) @(posedge clk_core);
                reading = 1'b1;
            end
            begin
                while (!reading) begin
                    if (!HOLD_READS)
                        read_records;
                    repeat (20) @(posedge pclk);
                end
                read_records;
            end
            begin
                for (timed_index = 0; timed_index < TIMED; timed_index = timed_index + 1) begin
                    wait (cycle >= timed[timed_index][79:48]);
                    timed_hold = 1'b1;
                    @(posedge dut.frame_valid);
                    trigger_cycle = core_cycles;
                    $display("FIGURE timed_write_frame_after_arm %0d",
                             cycle - timed[timed_index][79:48]);
                    stage_before = dut.rec_stage;
                    change_cycle = -1;
                    watch_first  = timed[timed_index][0];
                    expect_write(timed[timed_index][47:36], timed[timed_index][35:4], 1'b0);
                    timed_hold = 1'b0;
                end
            end
        join

        if (watch_first) begin
            $display("ERROR: no set started after the timed write");
            errors = errors + 1;
        end

        if (IDLE_AT_END && status_idle !== 1'b1) begin
            $display("ERROR: status_idle low after every lane stopped and the decimator drained");
            errors = errors + 1;
        end

        // overflow flags after a run without reads
        if (HOLD_READS) begin
            expect_read(12'h008, 32'h8 | (status_idle << 2), 1'b0);
            expect_read(12'h018, 32'h4, 1'b0);
            if (status_overflow !== 1'b1) begin
                $display("ERROR: status_overflow low after a dropped set");
                errors = errors + 1;
            end
            expect_write(12'h008, 32'h8, 1'b0);
            expect_write(12'h018, 32'h4, 1'b0);
            expect_read(12'h018, 32'h0, 1'b0);
            if (status_overflow !== 1'b0) begin
                $display("ERROR: status_overflow not cleared");
                errors = errors + 1;
            end
        end

        if (received != expected_count) begin
            $display("ERROR: %0d records received, %0d expected", received, expected_count);
            errors = errors + 1;
        end
        expect_read(12'h044, {23'd0, acquisition[0][40:32]}, 1'b0);
        expect_read(12'h048, acquisition[0][31:0], 1'b0);
        $display("FIGURE top_unit_records %0d", received);

        // core reset in mid-stream with records and an access in flight
        fork
            begin
                for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
                    adc_valid  <= stimulus[cycle][0];
                    adc_sample <= stimulus[cycle][WIDTH-1:2];
                    @(posedge clk_core);
                end
                adc_valid <= 1'b0;
            end
            begin
                repeat (3500) @(posedge clk_core);
                core_rst_n = 1'b0;
                repeat (30) @(posedge clk_core);
                core_rst_n = 1'b1;
            end
            begin
                repeat (3490) @(posedge clk_core);
                apb_access(12'h020, 1'b0, 32'd0, value, error);
                apb_access(12'h020, 1'b0, 32'd0, value, error);
                if (!error) begin
                    $display("ERROR: core access during core reset not refused");
                    errors = errors + 1;
                end
            end
        join
        apb_access(12'h020, 1'b0, 32'd0, value, error);
        if (!error && value !== 32'd0) begin
            $display("ERROR: first access after core reset read 0x%08x", value);
            errors = errors + 1;
        end
        repeat (6) @(posedge pclk);
        expect_read(12'h010, 32'd0, 1'b0);
        expect_read(12'h070, 32'd0, 1'b1);
        expect_read(12'h004, 32'd0, 1'b0);

        // APB reset while records wait: FIFO emptied, core registers kept
        expect_write(12'h024, 32'h77, 1'b0);
        expect_write(12'h004, (32'd1 << 16) | ((32'd1 << LANES) - 1), 1'b0);
        fork
            begin
                for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
                    adc_valid  <= stimulus[cycle][0];
                    adc_sample <= stimulus[cycle][WIDTH-1:2];
                    @(posedge clk_core);
                end
                adc_valid <= 1'b0;
            end
        join
        repeat (200) @(posedge pclk);
        apb_access(12'h010, 1'b0, 32'd0, value, error);
        if (value == 0) begin
            $display("ERROR: no records before the APB reset test");
            errors = errors + 1;
        end
        presetn = 1'b0;
        repeat (10) @(posedge pclk);
        presetn = 1'b1;
        apb_access(12'h010, 1'b0, 32'd0, value, error);
        if (error || value !== 32'd0) begin
            $display("ERROR: first access after APB reset gave 0x%08x err %0d", value, error);
            errors = errors + 1;
        end
        expect_read(12'h024, 32'h77, 1'b0);
        expect_read(12'h018, 32'h0, 1'b0);
        if (errors == 0)
            $display("PASS tb_top_unit LANES=%0d", LANES);
        else
            $fatal(1, "FAIL tb_top_unit LANES=%0d with %0d errors", LANES, errors);
        $finish;
    end

endmodule
