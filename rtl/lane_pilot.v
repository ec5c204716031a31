// ----------------------------------------------------------------------
// lane_pilot.v          Pilot correction of the phase and frequency streams
// ----------------------------------------------------------------------

module lane_pilot (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire               chan,
    input  wire               frame_start,
    input  wire        [23:0] residual0,
    input  wire        [23:0] residual1,
    input  wire        [47:0] freq0,
    input  wire        [47:0] freq1,
    input  wire signed [23:0] pilot_phase,
    input  wire signed [23:0] pilot_freq,
    output reg                stream_frame,
    output reg         [23:0] stream_phase,
    output reg         [47:0] stream_freq
);

    // ------------------------------------------------------------------
    // Live flags
    // ------------------------------------------------------------------

    // Only the live flags and the last stage are cleared at a start, so
    // that words left in the pipeline from before a stop never reach the CIC.
    reg [2:0] live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            live <= 3'b000;
        else if (clear)
            live <= 3'b000;
        else if (advance)
            live <= {live[1:0], 1'b1};
    end

    // ------------------------------------------------------------------
    // Channel read
    // ------------------------------------------------------------------

    reg               read_frame;
    reg        [23:0] read_residual;
    reg        [47:0] read_freq;
    reg signed [23:0] read_phase_corr;
    reg signed [23:0] read_freq_corr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_frame      <= 1'b0;
            read_residual   <= 24'd0;
            read_freq       <= 48'd0;
            read_phase_corr <= 24'sd0;
            read_freq_corr  <= 24'sd0;
        end else if (advance) begin
            read_frame      <= frame_start;
            read_residual   <= chan ? residual1 : residual0;
            read_freq       <= chan ? freq1 : freq0;
            read_phase_corr <= pilot_phase;
            read_freq_corr  <= pilot_freq;
        end
    end

    // ------------------------------------------------------------------
    // Partial products with F[47:24]
    // ------------------------------------------------------------------

    wire signed [12:0] freq_high = {1'b0, read_freq[47:36]};
    wire signed [12:0] freq_low  = {1'b0, read_freq[35:24]};

    reg               part_frame;
    reg        [23:0] part_residual;
    reg        [47:0] part_freq;
    reg signed [36:0] part_phase_high;
    reg signed [36:0] part_phase_low;
    reg signed [36:0] part_freq_high;
    reg signed [36:0] part_freq_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_frame      <= 1'b0;
            part_residual   <= 24'd0;
            part_freq       <= 48'd0;
            part_phase_high <= 37'sd0;
            part_phase_low  <= 37'sd0;
            part_freq_high  <= 37'sd0;
            part_freq_low   <= 37'sd0;
        end else if (advance) begin
            part_frame      <= read_frame;
            part_residual   <= read_residual;
            part_freq       <= read_freq;
            part_phase_high <= read_phase_corr * freq_high;
            part_phase_low  <= read_phase_corr * freq_low;
            part_freq_high  <= read_freq_corr * freq_high;
            part_freq_low   <= read_freq_corr * freq_low;
        end
    end

    // ------------------------------------------------------------------
    // Product sums
    // ------------------------------------------------------------------

    wire signed [47:0] wide_phase_high = {{11{part_phase_high[36]}}, part_phase_high};
    wire signed [47:0] wide_phase_low  = {{11{part_phase_low[36]}}, part_phase_low};
    wire signed [47:0] wide_freq_high  = {{11{part_freq_high[36]}}, part_freq_high};
    wire signed [47:0] wide_freq_low   = {{11{part_freq_low[36]}}, part_freq_low};

    wire signed [47:0] sum_phase = (wide_phase_high <<< 12) + wide_phase_low;
    wire signed [47:0] sum_freq  = (wide_freq_high <<< 12) + wide_freq_low;

    reg               product_frame;
    reg        [23:0] product_residual;
    reg        [47:0] product_freq;
    reg        [23:0] correction_phase;
    reg        [31:0] correction_freq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_frame    <= 1'b0;
            product_residual <= 24'd0;
            product_freq     <= 48'd0;
            correction_phase <= 24'd0;
            correction_freq  <= 32'd0;
        end else if (advance) begin
            product_frame    <= part_frame;
            product_residual <= part_residual;
            product_freq     <= part_freq;
            correction_phase <= sum_phase[47:24];
            correction_freq  <= sum_freq[47:16];
        end
    end

    // ------------------------------------------------------------------
    // Corrected streams
    // ------------------------------------------------------------------

    wire [23:0] phase_next = product_residual - correction_phase;
    wire [47:0] freq_next  = product_freq - {{16{correction_freq[31]}}, correction_freq};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_frame <= 1'b0;
            stream_phase <= 24'd0;
            stream_freq  <= 48'd0;
        end else if (clear) begin
            stream_frame <= 1'b0;
            stream_phase <= 24'd0;
            stream_freq  <= 48'd0;
        end else if (advance) begin
            stream_frame <= live[2] & product_frame;
            stream_phase <= live[2] ? phase_next : 24'd0;
            stream_freq  <= live[2] ? freq_next : 48'd0;
        end
    end

endmodule
