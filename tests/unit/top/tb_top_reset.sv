// ----------------------------------------------------------------------
// tb_top_reset.sv       Single resets swept across a register transfer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_top_reset;

    parameter LANES = 3;
    parameter STEPS = 48;

    // ------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg pclk     = 1'b0;

    always #3.333 clk_core = ~clk_core;

    initial begin
        #4.3;
        forever #10.0 pclk = ~pclk;
    end

    reg         core_rst_n = 1'b0;
    reg         presetn    = 1'b0;
    reg [11:0]  paddr      = 12'd0;
    reg         psel       = 1'b0;
    reg         penable    = 1'b0;
    reg         pwrite     = 1'b0;
    reg [31:0]  pwdata     = 32'd0;

    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    partinico_pm #(
        .LANES (LANES)
    ) dut (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      ({14*LANES{1'b0}}),
        .adc_valid       (1'b0),
        .time_sync       (1'b0),
        .status_lock     (),
        .status_acq_busy (),
        .status_overflow (),
        .status_idle     (),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ({(2*LANES+4){1'b0}}),
        .scan_out        ()
    );

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    integer errors = 0;

    // A transfer ends with pready, or is abandoned when the APB reset
    // takes the slave away.
    task apb_access(input [11:0] address, input write, input [31:0] data,
                    output [31:0] rdata, output error, output done);
        integer wait_cycles;
        begin
            @(posedge pclk);
            paddr   <= address;
            pwrite  <= write;
            pwdata  <= data;
            psel    <= 1'b1;
            penable <= 1'b0;
            @(posedge pclk);
            penable <= 1'b1;
            wait_cycles = 0;
            done = 1'b0;
            @(posedge pclk);
            while (pready !== 1'b1 && presetn && wait_cycles < 500) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            if (pready === 1'b1)
                done = 1'b1;
            else if (presetn) begin
                $display("ERROR: transfer to 0x%03x hung", address);
                errors = errors + 1;
            end
            rdata = prdata;
            error = pslverr;
            psel    <= 1'b0;
            penable <= 1'b0;
        end
    endtask

    reg [31:0] rdata;
    reg        error;
    reg        done;

    task read_kp(output [31:0] value);
        begin
            apb_access(12'h020, 1'b0, 32'd0, value, error, done);
            while (error) begin
                repeat (4) @(posedge pclk);
                apb_access(12'h020, 1'b0, 32'd0, value, error, done);
            end
        end
    endtask

    // Word COEFFICIENT of the coefficient memory, retried while the core
    // side refuses
    localparam COEFFICIENT = 32'd7;

    task write_coefficient(input [15:0] data);
        begin
            error = 1'b1;
            while (error) begin
                repeat (4) @(posedge pclk);
                apb_access(12'h060, 1'b1, COEFFICIENT, rdata, error, done);
                if (!error)
                    apb_access(12'h064, 1'b1, {16'd0, data}, rdata, error, done);
            end
        end
    endtask

    task read_coefficient(output [31:0] data);
        begin
            error = 1'b1;
            while (error) begin
                repeat (4) @(posedge pclk);
                apb_access(12'h060, 1'b1, COEFFICIENT, rdata, error, done);
                if (!error)
                    apb_access(12'h064, 1'b0, 32'd0, data, error, done);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------

    integer step;
    integer k;
    reg [31:0] value;
    reg [23:0] old_value;
    reg [23:0] new_value;
    integer    read_okay = 0;
    integer    coefficient_kept = 0;
    integer    coefficient_refused = 0;
    reg        cut_error;

    initial begin
        repeat (12) @(posedge pclk);
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        repeat (8) @(posedge pclk);

        // APB reset at every offset of a write: old or new value, never a
        // third one, and the next transfer works
        for (step = 0; step < STEPS; step = step + 1) begin
            old_value = 24'h100000 + step;
            new_value = 24'h200000 + step;
            apb_access(12'h020, 1'b1, old_value, rdata, error, done);
            fork
                apb_access(12'h020, 1'b1, new_value, rdata, error, done);
                begin
                    repeat (step) @(posedge clk_core);
                    presetn = 1'b0;
                    repeat (10) @(posedge pclk);
                    presetn = 1'b1;
                end
            join
            wait (presetn);
            repeat (1) @(posedge pclk);
            read_kp(value);
            if (value !== {8'd0, old_value} && value !== {8'd0, new_value}) begin
                $display("ERROR: APB reset at step %0d left GAIN_KP 0x%06x", step, value);
                errors = errors + 1;
            end
            apb_access(12'h020, 1'b1, 24'h0ABCDE, rdata, error, done);
            read_kp(value);
            if (value !== 32'h000ABCDE) begin
                $display("ERROR: write after APB reset at step %0d read 0x%06x", step, value);
                errors = errors + 1;
            end
        end

        // core reset at every offset of a write: the register is cleared
        // and the write is never replayed after the release
        for (step = 0; step < STEPS; step = step + 1) begin
            apb_access(12'h020, 1'b1, 24'h300000 + step, rdata, error, done);
            fork
                apb_access(12'h020, 1'b1, 24'h400000 + step, rdata, error, done);
                begin
                    repeat (step) @(posedge clk_core);
                    core_rst_n = 1'b0;
                    repeat (30) @(posedge clk_core);
                    core_rst_n = 1'b1;
                end
            join
            wait (core_rst_n);
            apb_access(12'h020, 1'b0, 32'd0, rdata, error, done);
            repeat (40) @(posedge clk_core);
            read_kp(value);
            if (value !== 32'd0) begin
                $display("ERROR: core reset at step %0d left GAIN_KP 0x%06x", step, value);
                errors = errors + 1;
            end
        end

        // core reset at every offset of a read: the stored answer or
        // PSLVERR, never cleared data with OKAY
        for (step = 0; step < STEPS; step = step + 1) begin
            new_value = 24'h500000 + step;
            error = 1'b1;
            while (error) begin
                repeat (4) @(posedge pclk);
                apb_access(12'h020, 1'b1, new_value, rdata, error, done);
            end
            fork
                apb_access(12'h020, 1'b0, 32'd0, rdata, error, done);
                begin
                    repeat (step) @(posedge clk_core);
                    core_rst_n = 1'b0;
                    repeat (30) @(posedge clk_core);
                    core_rst_n = 1'b1;
                end
            join
            if (!error && rdata !== {8'd0, new_value}) begin
                $display("ERROR: read cut by a core reset at step %0d gave 0x%08x with OKAY", step, rdata);
                errors = errors + 1;
            end
            if (!error)
                read_okay = read_okay + 1;
            wait (core_rst_n);
        end

        // core reset at every offset of a coefficient write: the word
        // keeps its old value or takes the new one, because the memory
        // has no reset
        for (step = 0; step < STEPS; step = step + 1) begin
            old_value = 24'h001000 + step;
            new_value = 24'h002000 + step;
            write_coefficient(old_value[15:0]);
            apb_access(12'h060, 1'b1, COEFFICIENT, rdata, error, done);
            fork
                apb_access(12'h064, 1'b1, new_value, rdata, error, done);
                begin
                    repeat (step) @(posedge clk_core);
                    core_rst_n = 1'b0;
                    repeat (30) @(posedge clk_core);
                    core_rst_n = 1'b1;
                end
            join
            cut_error = error | ~done;
            wait (core_rst_n);
            read_coefficient(value);
            if (value !== {16'd0, old_value[15:0]} && value !== {16'd0, new_value[15:0]}) begin
                $display("ERROR: core reset at step %0d left coefficient 0x%04x", step, value);
                errors = errors + 1;
            end
            if (value === {16'd0, new_value[15:0]})
                coefficient_kept = coefficient_kept + 1;
            if (value === {16'd0, new_value[15:0]} && cut_error)
                coefficient_refused = coefficient_refused + 1;
        end

        // an access whose setup phase falls on each of the first cycles
        // after the APB reset is released
        for (step = 0; step < 4; step = step + 1) begin
            presetn = 1'b0;
            repeat (10) @(posedge pclk);
            #1 presetn = 1'b1;
            repeat (step) @(posedge pclk);
            paddr   <= 12'h000;
            pwrite  <= 1'b0;
            psel    <= 1'b1;
            penable <= 1'b0;
            @(posedge pclk);
            penable <= 1'b1;
            @(posedge pclk);
            k = 0;
            while (pready !== 1'b1 && k < 100) begin
                k = k + 1;
                @(posedge pclk);
            end
            if (pready !== 1'b1 || pslverr !== 1'b0 || prdata !== ({16'h504D, 8'h01, 8'd0} | LANES)) begin
                $display("ERROR: access %0d cycles after the APB reset gave ready %b err %b data %08x",
                         step, pready, pslverr, prdata);
                errors = errors + 1;
            end
            psel    <= 1'b0;
            penable <= 1'b0;
            @(posedge pclk);
        end

        $display("FIGURE reset_steps %0d", 4 * STEPS);
        $display("FIGURE reset_reads_okay %0d", read_okay);
        $display("FIGURE reset_coefficients_written %0d", coefficient_kept);
        $display("FIGURE reset_coefficients_written_refused %0d", coefficient_refused);
        if (errors == 0)
            $display("PASS tb_top_reset");
        else
            $fatal(1, "FAIL tb_top_reset with %0d errors", errors);
        $finish;
    end

endmodule
