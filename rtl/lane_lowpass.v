// ----------------------------------------------------------------------
// lane_lowpass.v        First-order low-pass on I and Q
// ----------------------------------------------------------------------

module lane_lowpass (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire        [3:0]  lp_shift,
    input  wire               mixed_chan,
    input  wire signed [31:0] mixed_i,
    input  wire signed [31:0] mixed_q,
    output reg                low_chan,
    output wire signed [31:0] low_i,
    output wire signed [31:0] low_q
);

    reg signed [31:0] low_i0;
    reg signed [31:0] low_i1;
    reg signed [31:0] low_q0;
    reg signed [31:0] low_q1;

    // ------------------------------------------------------------------
    // Difference and shift
    // ------------------------------------------------------------------

    wire signed [31:0] state_i = mixed_chan ? low_i1 : low_i0;
    wire signed [31:0] state_q = mixed_chan ? low_q1 : low_q0;

    wire signed [32:0] diff_i  = {mixed_i[31], mixed_i} - {state_i[31], state_i};
    wire signed [32:0] diff_q  = {mixed_q[31], mixed_q} - {state_q[31], state_q};
    wire signed [32:0] shift_i = diff_i >>> lp_shift;
    wire signed [32:0] shift_q = diff_q >>> lp_shift;

    reg               step_chan;
    reg signed [31:0] step_i;
    reg signed [31:0] step_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_chan <= 1'b0;
            step_i    <= 32'sd0;
            step_q    <= 32'sd0;
        end else if (clear) begin
            step_chan <= 1'b0;
            step_i    <= 32'sd0;
            step_q    <= 32'sd0;
        end else if (advance) begin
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
            low_chan <= 1'b0;
            low_i0   <= 32'sd0;
            low_i1   <= 32'sd0;
            low_q0   <= 32'sd0;
            low_q1   <= 32'sd0;
        end else if (clear) begin
            low_chan <= 1'b0;
            low_i0   <= 32'sd0;
            low_i1   <= 32'sd0;
            low_q0   <= 32'sd0;
            low_q1   <= 32'sd0;
        end else if (advance) begin
            low_chan <= step_chan;
            if (step_chan) begin
                low_i1 <= low_i1 + step_i;
                low_q1 <= low_q1 + step_q;
            end else begin
                low_i0 <= low_i0 + step_i;
                low_q0 <= low_q0 + step_q;
            end
        end
    end

    assign low_i = low_chan ? low_i1 : low_i0;
    assign low_q = low_chan ? low_q1 : low_q0;

endmodule
