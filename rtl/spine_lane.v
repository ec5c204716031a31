// ----------------------------------------------------------------------
// spine_lane.v          Broadcast register stage beside one lane
// ----------------------------------------------------------------------

module spine_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_pin_n,
    input  wire        test_mode,
    output wire        lane_rst_n,

    input  wire        pair,
    input  wire        fe_enable,
    input  wire        fe_chan,
    input  wire        fe_frame_start,
    input  wire [13:0] fe_sample,
    input  wire        active,

    input  wire        run_request,
    input  wire [23:0] cfg_gain_kp,
    input  wire [23:0] cfg_gain_ki,
    input  wire [3:0]  cfg_lp_shift,
    input  wire [4:0]  cfg_err_shift,
    input  wire [23:0] cfg_lock_level,
    input  wire [23:0] pilot_phase_next,
    input  wire [23:0] pilot_freq_next,

    input  wire        load_request,
    input  wire        load_from_seed,
    input  wire        seed_chan,
    input  wire [47:0] seed_value,
    input  wire        host_chan,
    input  wire [47:0] host_value,

    output reg  [13:0] adc_sample,
    output reg         sample_en,
    output reg         sample_chan,
    output reg         frame_start,
    output reg         run,
    output reg  [23:0] gain_kp,
    output reg  [23:0] gain_ki,
    output reg  [3:0]  lp_shift,
    output reg  [4:0]  err_shift,
    output reg  [23:0] lock_level,
    output reg  [23:0] pilot_phase_corr,
    output reg  [23:0] pilot_freq_corr,
    output reg         freq_load,
    output reg         freq_load_chan,
    output reg  [47:0] freq_load_value
);

    // ------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------

    // The pin asserts these copies at once and the synchronized reset
    // releases them one cycle later, so each reset net stays short. The
    // lane pin has a copy of its own because its reset budget is tight.
    reg  lane_reset_q;
    reg  spine_reset_q;
    wire spine_rst_n;

    always @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n) begin
            lane_reset_q  <= 1'b0;
            spine_reset_q <= 1'b0;
        end else begin
            lane_reset_q  <= rst_n;
            spine_reset_q <= rst_n;
        end
    end

    assign lane_rst_n  = test_mode ? reset_pin_n : lane_reset_q;
    assign spine_rst_n = test_mode ? reset_pin_n : spine_reset_q;

    wire load_now = fe_enable & fe_frame_start & load_request;

    // ------------------------------------------------------------------
    // Sample and enable
    // ------------------------------------------------------------------

    // The sample of a lane whose clock is off is held to save power. Its
    // load enable is registered here from the lane request of the cycle
    // before, and a run bit that rises in a frame-start cycle adds that
    // cycle, which is the only one the late request would miss.
    reg sample_load;

    wire sample_take = sample_load | (fe_frame_start & run_request);

    always @(posedge clk or negedge spine_rst_n) begin
        if (!spine_rst_n) begin
            sample_load <= 1'b0;
            adc_sample  <= 14'd0;
            sample_en   <= 1'b0;
            sample_chan <= 1'b0;
            frame_start <= 1'b0;
            run         <= 1'b0;
        end else begin
            sample_load <= pair & active;
            sample_en   <= fe_enable;
            frame_start <= fe_enable & fe_frame_start;
            if (fe_enable)
                sample_chan <= fe_chan;
            if (sample_take)
                adc_sample <= fe_sample;
            if (fe_enable & fe_frame_start)
                run <= run_request;
        end
    end

    // ------------------------------------------------------------------
    // Loop settings and pilot correction
    // ------------------------------------------------------------------

    // These load only in enabled cycles, so every lane sees a new value
    // from the same sample on.
    always @(posedge clk or negedge spine_rst_n) begin
        if (!spine_rst_n) begin
            gain_kp          <= 24'd0;
            gain_ki          <= 24'd0;
            lp_shift         <= 4'd0;
            err_shift        <= 5'd0;
            lock_level       <= 24'd0;
            pilot_phase_corr <= 24'd0;
            pilot_freq_corr  <= 24'd0;
        end else if (fe_enable) begin
            gain_kp          <= cfg_gain_kp;
            gain_ki          <= cfg_gain_ki;
            lp_shift         <= cfg_lp_shift;
            err_shift        <= cfg_err_shift;
            lock_level       <= cfg_lock_level;
            pilot_phase_corr <= pilot_phase_next;
            pilot_freq_corr  <= pilot_freq_next;
        end
    end

    // ------------------------------------------------------------------
    // Frequency load
    // ------------------------------------------------------------------

    always @(posedge clk or negedge spine_rst_n) begin
        if (!spine_rst_n) begin
            freq_load       <= 1'b0;
            freq_load_chan  <= 1'b0;
            freq_load_value <= 48'd0;
        end else begin
            freq_load <= load_now;
            if (load_now) begin
                freq_load_chan  <= load_from_seed ? seed_chan : host_chan;
                freq_load_value <= load_from_seed ? seed_value : host_value;
            end
        end
    end

endmodule
