// ----------------------------------------------------------------------
// lane_lowpass.v        First-order low-pass on I and Q
// ----------------------------------------------------------------------

module lane_lowpass (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire        [3:0]  lp_shift,
    input  wire               mixed_live,
    input  wire               mixed_chan,
    input  wire signed [31:0] mixed_i,
    input  wire signed [31:0] mixed_q,
    output reg                low_live,
    output reg                low_chan,
    output wire signed [31:0] low_i,
    output wire signed [31:0] low_q
);

    // The accumulator pair rotates every enabled cycle. "Next" holds the
    // channel that enters the difference stage now, "last" the channel
    // whose step is added now, which relies on alternating channels.
    reg signed [31:0] low_i_next;
    reg signed [31:0] low_i_last;
    reg signed [31:0] low_q_next;
    reg signed [31:0] low_q_last;

    // ------------------------------------------------------------------
    // Difference and shift
    // ------------------------------------------------------------------

    wire signed [32:0] diff_i  = {mixed_i[31], mixed_i} - {low_i_next[31], low_i_next};
    wire signed [32:0] diff_q  = {mixed_q[31], mixed_q} - {low_q_next[31], low_q_next};
    wire signed [32:0] shift_i = diff_i >>> lp_shift;
    wire signed [32:0] shift_q = diff_q >>> lp_shift;

    reg               step_live;
    reg               step_chan;
    reg signed [31:0] step_i;
    reg signed [31:0] step_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_live <= 1'b0;
            step_chan <= 1'b0;
            step_i    <= 32'sd0;
            step_q    <= 32'sd0;
        end else if (clear) begin
            step_live <= 1'b0;
            step_chan <= 1'b0;
            step_i    <= 32'sd0;
            step_q    <= 32'sd0;
        end else if (advance) begin
            step_live <= mixed_live;
            step_chan <= mixed_chan;
            step_i    <= shift_i[31:0];
            step_q    <= shift_q[31:0];
        end
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_live   <= 1'b0;
            low_chan   <= 1'b0;
            low_i_next <= 32'sd0;
            low_i_last <= 32'sd0;
            low_q_next <= 32'sd0;
            low_q_last <= 32'sd0;
        end else if (clear) begin
            low_live   <= 1'b0;
            low_chan   <= 1'b0;
            low_i_next <= 32'sd0;
            low_i_last <= 32'sd0;
            low_q_next <= 32'sd0;
            low_q_last <= 32'sd0;
        end else if (advance) begin
            low_live   <= step_live;
            low_chan   <= step_chan;
            low_i_next <= low_i_last + step_i;
            low_i_last <= low_i_next;
            low_q_next <= low_q_last + step_q;
            low_q_last <= low_q_next;
        end
    end

    assign low_i = low_i_next;
    assign low_q = low_q_next;

endmodule
