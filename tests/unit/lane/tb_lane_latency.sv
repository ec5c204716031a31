// ----------------------------------------------------------------------
// tb_lane_latency.sv    Loop latency from a phase step to the frequency
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lane_latency #(parameter integer LATENCY_MAX = 12);

    localparam integer STEP_CYCLE  = 1600;
    localparam integer LAST_CYCLE  = 1700;

    reg clk_core   = 1'b0;
    reg core_rst_n = 1'b0;

    always #3.333 clk_core = ~clk_core;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // Both lanes see the same 10 MHz tone on channel 0. From STEP_CYCLE
    // on, the second lane's tone is a quarter cycle later.
    reg  signed [13:0] sample_reference;
    reg  signed [13:0] sample_stepped;
    reg                sample_en;
    reg                sample_chan;
    reg                frame_start;
    reg                run;
    reg                freq_load;
    reg                freq_load_chan;
    integer            cycle;
    integer            enabled;
    real               angle;
    integer            level_reference;
    integer            level_stepped;

    wire [47:0] tone_word = 48'd37529996894754;

    tracking_lane u_reference (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (2'b00),
        .scan_out         (),
        .adc_sample       (sample_reference),
        .sample_en        (sample_en),
        .sample_chan      (sample_chan),
        .frame_start      (frame_start),
        .run              (run),
        .gain_kp          (24'd450000),
        .gain_ki          (24'd450),
        .lp_shift         (4'd0),
        .err_shift        (5'd8),
        .lock_level       (24'd0),
        .pilot_phase_corr (24'd0),
        .pilot_freq_corr  (24'd0),
        .freq_load        (freq_load),
        .freq_load_chan   (freq_load_chan),
        .freq_load_value  (tone_word),
        .mon_valid        (),
        .mon_chan         (),
        .mon_frame_start  (),
        .mon_sample       (),
        .mon_residual     (),
        .mon_freq         (),
        .lock             (),
        .cic_valid        (),
        .cic_phase0       (),
        .cic_freq0        (),
        .cic_phase1       (),
        .cic_freq1        (),
        .empty            ()
    );

    tracking_lane u_stepped (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (2'b00),
        .scan_out         (),
        .adc_sample       (sample_stepped),
        .sample_en        (sample_en),
        .sample_chan      (sample_chan),
        .frame_start      (frame_start),
        .run              (run),
        .gain_kp          (24'd450000),
        .gain_ki          (24'd450),
        .lp_shift         (4'd0),
        .err_shift        (5'd8),
        .lock_level       (24'd0),
        .pilot_phase_corr (24'd0),
        .pilot_freq_corr  (24'd0),
        .freq_load        (freq_load),
        .freq_load_chan   (freq_load_chan),
        .freq_load_value  (tone_word),
        .mon_valid        (),
        .mon_chan         (),
        .mon_frame_start  (),
        .mon_sample       (),
        .mon_residual     (),
        .mon_freq         (),
        .lock             (),
        .cic_valid        (),
        .cic_phase0       (),
        .cic_freq0        (),
        .cic_phase1       (),
        .cic_freq1        (),
        .empty            ()
    );

    // ------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------

    // Cycle 0 of the count is the cycle in which the first stepped sample
    // stands in the sample register, one cycle after it was at the port.
    integer latency;
    integer count;
    reg     counting;

    initial begin
        sample_en      = 1'b0;
        sample_chan    = 1'b0;
        frame_start    = 1'b0;
        run            = 1'b0;
        freq_load      = 1'b0;
        freq_load_chan = 1'b0;
        sample_reference = 14'sd0;
        sample_stepped   = 14'sd0;
        enabled  = 0;
        latency  = -1;
        counting = 1'b0;
        count    = 0;

        for (cycle = 0; cycle < LAST_CYCLE; cycle = cycle + 1) begin
            @(negedge clk_core);
            if (cycle == 4)
                core_rst_n = 1'b1;

            if (cycle == STEP_CYCLE + 1)
                counting = 1'b1;
            if (counting) begin
                if (u_stepped.u_loop.freq0 !== u_reference.u_loop.freq0 && latency < 0)
                    latency = count;
                count = count + 1;
            end

            sample_en   = (cycle >= 10);
            sample_chan = enabled[0];
            frame_start = sample_en && (enabled % 300 == 0);
            run         = (enabled >= 300);
            freq_load   = frame_start && (enabled == 0);
            angle       = 6.283185307179586 * 10.0e6 / 75.0e6 * (enabled / 2);
            level_reference  = $rtoi(4000.0 * $cos(angle));
            level_stepped    = $rtoi(4000.0 * $cos(angle + (cycle >= STEP_CYCLE ? 1.5707963 : 0.0)));
            sample_reference = sample_chan ? 14'sd0 : level_reference[13:0];
            sample_stepped   = sample_chan ? 14'sd0 : level_stepped[13:0];
            if (sample_en)
                enabled = enabled + 1;
        end

        $display("FIGURE loop_latency_cycles %0d", latency);
        if (latency < 0)
            $fatal(1, "FAIL the step never reached the frequency register");
        if (latency > LATENCY_MAX)
            $fatal(1, "FAIL loop latency %0d cycles, limit %0d", latency, LATENCY_MAX);
        $display("PASS loop latency");
        $finish;
    end

endmodule
