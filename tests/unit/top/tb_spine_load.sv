// ----------------------------------------------------------------------
// tb_spine_load.sv      Broadcast sample load against the request rule
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_spine_load;

    parameter CYCLES = 200000;
    parameter SEED   = 1;

    reg clk         = 1'b0;
    reg reset_pin_n = 1'b0;
    reg rst_n       = 1'b0;

    always #3.333 clk = ~clk;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    reg        pair           = 1'b0;
    reg        fe_enable      = 1'b0;
    reg        fe_frame_start = 1'b0;
    reg        fe_chan        = 1'b0;
    reg [13:0] fe_sample      = 14'd0;
    reg        run_request    = 1'b0;
    reg        extra          = 1'b0;

    wire [13:0] adc_sample;
    wire        sample_en;
    wire        run;
    wire        lane_rst_n;

    // The request covers the run bit in CTRL and the lane's own run bit,
    // as lane_request does, plus random other reasons.
    wire active = run_request | run | extra;

    spine_lane dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .reset_pin_n      (reset_pin_n),
        .test_mode        (1'b0),
        .lane_rst_n       (lane_rst_n),
        .pair             (pair),
        .fe_enable        (fe_enable),
        .fe_chan          (fe_chan),
        .fe_frame_start   (fe_frame_start),
        .fe_sample        (fe_sample),
        .active           (active),
        .run_request      (run_request),
        .cfg_gain_kp      (24'd0),
        .cfg_gain_ki      (24'd0),
        .cfg_lp_shift     (4'd0),
        .cfg_err_shift    (5'd0),
        .cfg_lock_level   (24'd0),
        .pilot_phase_next (24'd0),
        .pilot_freq_next  (24'd0),
        .load_request     (1'b0),
        .load_from_seed   (1'b0),
        .seed_chan        (1'b0),
        .seed_value       (48'd0),
        .host_chan        (1'b0),
        .host_value       (48'd0),
        .adc_sample       (adc_sample),
        .sample_en        (sample_en),
        .sample_chan      (),
        .frame_start      (),
        .run              (run),
        .gain_kp          (),
        .gain_ki          (),
        .lp_shift         (),
        .err_shift        (),
        .lock_level       (),
        .pilot_phase_corr (),
        .pilot_freq_corr  (),
        .freq_load        (),
        .freq_load_chan   (),
        .freq_load_value  ()
    );

    // ------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------

    // Sample register under the plain enable and request rule
    reg [13:0] reference;
    reg        active_d;
    reg        active_dd;
    reg [13:0] sample_d;

    always @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            reference <= 14'd0;
            active_d  <= 1'b0;
            active_dd <= 1'b0;
            sample_d  <= 14'd0;
        end else begin
            if (fe_enable & active)
                reference <= fe_sample;
            active_d  <= active;
            active_dd <= active_d;
            sample_d  <= adc_sample;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    integer cycle;
    integer errors      = 0;
    integer starts      = 0;
    integer used        = 0;
    integer idle_cycles = 0;
    integer seed_value;
    reg     quiet;

    initial begin
        seed_value = SEED;
        repeat (3) @(posedge clk);
        reset_pin_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #1;

            // A lane that uses this sample must see the reference value.
            if (sample_en & run) begin
                used = used + 1;
                if (adc_sample !== reference) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR cycle %0d: sample %h, expected %h", cycle, adc_sample, reference);
                end
            end

            // Two cycles without a request leave the register still.
            quiet = ~active_d & ~active_dd;
            if (quiet)
                idle_cycles = idle_cycles + 1;
            if (quiet & (adc_sample !== sample_d)) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR cycle %0d: sample register toggled without a request", cycle);
            end

            // Next cycle's stimulus. Frame starts are frequent, and the
            // run bit often changes in a frame-start cycle.
            fe_enable      <= pair;
            fe_frame_start <= 1'b0;
            pair           <= ($random(seed_value) % 8) != 0;
            fe_sample      <= $random(seed_value);
            fe_chan        <= ~fe_chan;
            extra          <= (($random(seed_value) % 16) == 0);
            if (pair & (($random(seed_value) % 6) == 0))
                fe_frame_start <= 1'b1;
            if (($random(seed_value) % 40) == 0)
                run_request <= ~run_request;
        end
        $display("FIGURE spine_load_cycles %0d", CYCLES);
        $display("FIGURE spine_load_used %0d", used);
        $display("FIGURE spine_load_idle %0d", idle_cycles);
        if (errors == 0 && used > 0 && idle_cycles > 0)
            $display("PASS tb_spine_load");
        else
            $display("FAIL tb_spine_load, %0d errors", errors);
        $finish;
    end

    // The start case itself, counted to show the stimulus reaches it
    always @(posedge clk)
        if (fe_enable & fe_frame_start & run_request & ~active_d & lane_rst_n)
            starts = starts + 1;

    final $display("FIGURE spine_load_start_cases %0d", starts);

endmodule
