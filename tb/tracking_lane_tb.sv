// ----------------------------------------------------------------------
// tracking_lane_tb.sv   Lane outputs under two enable gap patterns
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tracking_lane_tb;

    localparam int FRAME   = 300;
    localparam int FRAMES  = 12;
    localparam int SAMPLES = FRAME * FRAMES;
    localparam int RESULTS = 2 * SAMPLES;
    localparam int RESULT_BITS = 283;

    // ------------------------------------------------------------------
    // Clock, reset and watchdog
    // ------------------------------------------------------------------

    real  period;
    logic clk_core;
    logic core_rst_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", period))
            period = 6.666;
        clk_core = 1'b0;
        #1;
        forever #(period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #(200000.0 * period);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------

    logic [13:0] adc_sample;
    logic        sample_en;
    logic        sample_chan;
    logic        frame_start;
    logic        run;
    logic        freq_load;
    logic        freq_load_chan;
    logic [47:0] freq_load_value;

    wire         mon_valid;
    wire         mon_chan;
    wire         mon_frame_start;
    wire [13:0]  mon_sample;
    wire [23:0]  mon_residual;
    wire [47:0]  mon_freq;
    wire [1:0]   lock;
    wire         cic_valid;
    wire [47:0]  cic_phase0;
    wire [47:0]  cic_freq0;
    wire [47:0]  cic_phase1;
    wire [47:0]  cic_freq1;
    wire         empty;
    wire [1:0]   scan_out;

    tracking_lane dut (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (2'b00),
        .scan_out         (scan_out),
        .adc_sample       (adc_sample),
        .sample_en        (sample_en),
        .sample_chan      (sample_chan),
        .frame_start      (frame_start),
        .run              (run),
        .gain_kp          (24'd1000000),
        .gain_ki          (24'd4000),
        .lp_shift         (4'd4),
        .err_shift        (5'd8),
        .lock_level       (24'd1000000),
        .pilot_phase_corr (24'd0),
        .pilot_freq_corr  (24'd0),
        .freq_load        (freq_load),
        .freq_load_chan   (freq_load_chan),
        .freq_load_value  (freq_load_value),
        .mon_valid        (mon_valid),
        .mon_chan         (mon_chan),
        .mon_frame_start  (mon_frame_start),
        .mon_sample       (mon_sample),
        .mon_residual     (mon_residual),
        .mon_freq         (mon_freq),
        .lock             (lock),
        .cic_valid        (cic_valid),
        .cic_phase0       (cic_phase0),
        .cic_freq0        (cic_freq0),
        .cic_phase1       (cic_phase1),
        .cic_freq1        (cic_freq1),
        .empty            (empty)
    );

    // ------------------------------------------------------------------
    // Stimulus of enabled cycle m
    // ------------------------------------------------------------------

    // The lane runs in frames 1 to 4, stops in frames 5 and 6 and starts
    // again in frame 7. Loads at frame starts 1 and 2 set both channels.
    function automatic logic [31:0] mix(input int m);
        logic [31:0] x;
        x = 32'h9E37_79B9 * (m + 1);
        x = x ^ (x >> 15);
        x = x * 32'h85EB_CA6B;
        return x ^ (x >> 13);
    endfunction

    function automatic logic [13:0] sample_of(input int m);
        real angle;
        angle = 6.283185307 * ((m & 1) ? 0.0913 : 0.0571) * (m >> 1);
        return 14'($rtoi(5000.0 * $cos(angle)) + int'(mix(m) % 64) - 32);
    endfunction

    function automatic bit run_of(input int m);
        int frame;
        frame = m / FRAME;
        return (frame >= 1 && frame <= 4) || frame >= 7;
    endfunction

    // Pattern 0 keeps every pair together. Pattern 1 also puts a gap after
    // the even sample of some pairs, the frame-start samples among them,
    // which the lane must take as a plain freeze.
    function automatic int gap_after(input int pattern, input int m);
        if ((m & 1) && (mix(m) % 23 == 0))
            return 1 + mix(m + 7) % 3;
        if (pattern == 1 && !(m & 1) && (m % FRAME == 0 || mix(m) % 31 == 0))
            return 1 + mix(m + 11) % 4;
        return 0;
    endfunction

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    // Every mon_valid pulse gives one result, and every cic_valid pulse
    // adds the CIC words to it.
    logic [RESULT_BITS-1:0] results [0:RESULTS-1];
    int           result_count;
    int           pass_number;
    int           failures;

    always @(negedge clk_core) begin
        if (core_rst_n === 1'b1 && mon_valid === 1'b1) begin
            logic [RESULT_BITS-1:0] result;
            result = {mon_chan, mon_frame_start, mon_sample, mon_residual, mon_freq, lock, cic_valid,
                      cic_phase0, cic_freq0, cic_phase1, cic_freq1};
            if ($isunknown(result)) begin
                failures++;
                $display("ERROR: unknown lane output in result %0d of pass %0d", result_count, pass_number);
            end
            if (pass_number == 0) begin
                results[result_count] = result;
            end else if (result !== results[result_count]) begin
                failures++;
                if (failures <= 10)
                    $display("ERROR: result %0d is %h with gaps after even samples, %h without", result_count,
                             result, results[result_count]);
            end
            result_count++;
        end else if (core_rst_n === 1'b1 && cic_valid === 1'b1) begin
            failures++;
            $display("ERROR: cic_valid without mon_valid after result %0d", result_count);
        end
    end

    // ------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------

    task automatic drive_idle();
        sample_en   = 1'b0;
        adc_sample  = 14'(mix(result_count + 5));
        sample_chan = 1'b0;
        frame_start = 1'b0;
        freq_load   = 1'b0;
    endtask

    task automatic run_pass(input int pattern);
        pass_number  = pattern;
        result_count = 0;
        core_rst_n   = 1'b0;
        drive_idle();
        run = 1'b0;
        repeat (8) @(posedge clk_core);
        #(period / 4.0);
        core_rst_n = 1'b1;
        repeat (4) @(posedge clk_core);
        for (int m = 0; m < SAMPLES; m++) begin
            #(period / 4.0);
            sample_en       = 1'b1;
            adc_sample      = sample_of(m);
            sample_chan     = m & 1;
            frame_start     = (m % FRAME == 0);
            run             = run_of(m);
            freq_load       = (m == FRAME || m == 2 * FRAME);
            freq_load_chan  = (m == 2 * FRAME);
            freq_load_value = (m == FRAME) ? 48'h0E9D_2F1A_9FBE : 48'h175F_6FD2_1FF3;
            @(posedge clk_core);
            for (int gap = gap_after(pattern, m); gap > 0; gap--) begin
                #(period / 4.0);
                drive_idle();
                @(posedge clk_core);
            end
        end
        #(period / 4.0);
        drive_idle();
        repeat (6) @(posedge clk_core);
    endtask

    initial begin : main
        string test;
        if (!$value$plusargs("test=%s", test))
            test = "restart";
        failures   = 0;
        core_rst_n = 1'b1;
        drive_idle();
        run = 1'b0;
        freq_load_chan  = 1'b0;
        freq_load_value = '0;
        repeat (3) @(posedge clk_core);

        run_pass(0);
        if (result_count != SAMPLES)
            failures++;
        $display("pass 0: %0d results", result_count);
        run_pass(1);
        if (result_count != SAMPLES)
            failures++;
        $display("pass 1: %0d results", result_count);

        if (failures > 0)
            $display("BENCH FAIL %0d checks failed", failures);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
