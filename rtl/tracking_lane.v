// ----------------------------------------------------------------------
// tracking_lane.v       Two-channel phase tracking lane
// ----------------------------------------------------------------------

module tracking_lane (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire [13:0] adc_sample,
    input  wire        sample_en,
    input  wire        sample_chan,
    input  wire        frame_start,
    input  wire        run,
    input  wire [23:0] gain_kp,
    input  wire [23:0] gain_ki,
    input  wire [3:0]  lp_shift,
    input  wire [4:0]  err_shift,
    input  wire [23:0] lock_level,
    input  wire [23:0] pilot_phase_corr,
    input  wire [23:0] pilot_freq_corr,
    input  wire        freq_load,
    input  wire        freq_load_chan,
    input  wire [47:0] freq_load_value,
    output reg         mon_valid,
    output reg         mon_chan,
    output reg         mon_frame_start,
    output reg  [13:0] mon_sample,
    output reg  [23:0] mon_residual,
    output reg  [47:0] mon_freq,
    output wire [1:0]  lock,
    output wire        cic_valid,
    output wire [47:0] cic_phase0,
    output wire [47:0] cic_freq0,
    output wire [47:0] cic_phase1,
    output wire [47:0] cic_freq1,
    output reg         empty
);

    assign scan_out = 2'b00;

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    reg signed [13:0] sample_q;
    reg               enable_q;
    reg               chan_q;
    reg               frame_start_q;
    reg               run_q;
    reg        [23:0] gain_kp_q;
    reg        [23:0] gain_ki_q;
    reg        [3:0]  lp_shift_q;
    reg        [4:0]  err_shift_q;
    reg        [23:0] lock_level_q;
    reg        [23:0] pilot_phase_q;
    reg        [23:0] pilot_freq_q;
    reg               load_q;
    reg               load_chan_q;
    reg        [47:0] load_value_q;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_q      <= 14'sd0;
            enable_q      <= 1'b0;
            chan_q        <= 1'b0;
            frame_start_q <= 1'b0;
            run_q         <= 1'b0;
            gain_kp_q     <= 24'd0;
            gain_ki_q     <= 24'd0;
            lp_shift_q    <= 4'd0;
            err_shift_q   <= 5'd0;
            lock_level_q  <= 24'd0;
            pilot_phase_q <= 24'd0;
            pilot_freq_q  <= 24'd0;
            load_q        <= 1'b0;
            load_chan_q   <= 1'b0;
            load_value_q  <= 48'd0;
        end else begin
            sample_q      <= adc_sample;
            enable_q      <= sample_en;
            chan_q        <= sample_chan;
            frame_start_q <= frame_start;
            run_q         <= run;
            gain_kp_q     <= gain_kp;
            gain_ki_q     <= gain_ki;
            lp_shift_q    <= lp_shift;
            err_shift_q   <= err_shift;
            lock_level_q  <= lock_level;
            pilot_phase_q <= pilot_phase_corr;
            pilot_freq_q  <= pilot_freq_corr;
            load_q        <= freq_load;
            load_chan_q   <= freq_load_chan;
            load_value_q  <= freq_load_value;
        end
    end

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------

    reg running;

    wire frame_event = enable_q & frame_start_q;
    wire start       = frame_event & run_q & ~running;
    wire advance     = enable_q & running & (run_q | ~frame_start_q);
    wire load        = frame_event & load_q;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            running <= 1'b0;
        else if (frame_event)
            running <= run_q;
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            empty <= 1'b0;
        else
            empty <= ~running & ~run_q & ~load_q;
    end

    // ------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------

    wire        [47:0] freq0;
    wire        [47:0] freq1;
    wire signed [17:0] cosine;
    wire signed [17:0] negsine;
    wire               mixed_live;
    wire               mixed_chan;
    wire signed [31:0] mixed_i;
    wire signed [31:0] mixed_q;
    wire               low_live;
    wire               low_chan;
    wire signed [31:0] low_i;
    wire signed [31:0] low_q;
    wire        [23:0] residual0;
    wire        [23:0] residual1;
    wire               stream_frame_start;
    wire        [23:0] stream_phase;
    wire        [47:0] stream_freq;

    lane_nco u_nco (
        .clk     (clk_core),
        .rst_n   (core_rst_n),
        .advance (advance),
        .clear   (start),
        .chan    (chan_q),
        .freq0   (freq0),
        .freq1   (freq1),
        .cosine  (cosine),
        .negsine (negsine)
    );

    lane_mixer u_mixer (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .advance    (advance),
        .clear      (start),
        .chan       (chan_q),
        .sample     (sample_q),
        .cosine     (cosine),
        .negsine    (negsine),
        .mixed_live (mixed_live),
        .mixed_chan (mixed_chan),
        .mixed_i    (mixed_i),
        .mixed_q    (mixed_q)
    );

    lane_lowpass u_lowpass (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .advance    (advance),
        .clear      (start),
        .lp_shift   (lp_shift_q),
        .mixed_live (mixed_live),
        .mixed_chan (mixed_chan),
        .mixed_i    (mixed_i),
        .mixed_q    (mixed_q),
        .low_live   (low_live),
        .low_chan   (low_chan),
        .low_i      (low_i),
        .low_q      (low_q)
    );

    lane_loop_filter u_loop (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .advance    (advance),
        .clear      (start),
        .load       (load),
        .load_chan  (load_chan_q),
        .load_value (load_value_q),
        .err_shift  (err_shift_q),
        .gain_kp    (gain_kp_q),
        .gain_ki    (gain_ki_q),
        .low_live   (low_live),
        .low_chan   (low_chan),
        .low_q      (low_q),
        .freq0      (freq0),
        .freq1      (freq1)
    );

    lane_vector u_vector (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .advance    (advance),
        .clear      (start),
        .lock_level (lock_level_q),
        .low_live   (low_live),
        .low_chan   (low_chan),
        .low_i      (low_i),
        .low_q      (low_q),
        .residual0  (residual0),
        .residual1  (residual1),
        .lock       (lock)
    );

    lane_pilot u_pilot (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .advance      (advance),
        .clear        (start),
        .chan         (chan_q),
        .frame_start  (frame_start_q),
        .residual0    (residual0),
        .residual1    (residual1),
        .freq0        (freq0),
        .freq1        (freq1),
        .pilot_phase  (pilot_phase_q),
        .pilot_freq   (pilot_freq_q),
        .stream_frame (stream_frame_start),
        .stream_phase (stream_phase),
        .stream_freq  (stream_freq)
    );

    lane_cic u_cic (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .advance      (advance),
        .clear        (start),
        .stream_frame (stream_frame_start),
        .stream_phase (stream_phase),
        .stream_freq  (stream_freq),
        .cic_valid    (cic_valid),
        .cic_phase0   (cic_phase0),
        .cic_freq0    (cic_freq0),
        .cic_phase1   (cic_phase1),
        .cic_freq1    (cic_freq1)
    );

    // ------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            mon_valid <= 1'b0;
        else
            mon_valid <= enable_q;
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mon_chan        <= 1'b0;
            mon_frame_start <= 1'b0;
            mon_sample      <= 14'd0;
            mon_residual    <= 24'd0;
            mon_freq        <= 48'd0;
        end else if (enable_q) begin
            mon_chan        <= chan_q;
            mon_frame_start <= frame_start_q;
            mon_sample      <= sample_q;
            mon_residual    <= chan_q ? residual1 : residual0;
            mon_freq        <= chan_q ? freq1 : freq0;
        end
    end

endmodule
