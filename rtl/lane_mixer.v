// ----------------------------------------------------------------------
// lane_mixer.v          I/Q mixer in two stages
// ----------------------------------------------------------------------

module lane_mixer (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire               chan,
    input  wire signed [13:0] sample,
    input  wire signed [17:0] cosine,
    input  wire signed [17:0] negsine,
    output reg                mixed_live,
    output reg                mixed_chan,
    output reg  signed [31:0] mixed_i,
    output reg  signed [31:0] mixed_q
);

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    wire signed [8:0] cosine_high  = cosine[17:9];
    wire signed [9:0] cosine_low   = {1'b0, cosine[8:0]};
    wire signed [8:0] negsine_high = negsine[17:9];
    wire signed [9:0] negsine_low  = {1'b0, negsine[8:0]};

    // The live flags mark the words of samples taken since the start, so
    // that the words that a start clears are never taken as channel 0's.
    reg               part_live;
    reg               part_chan;
    reg signed [22:0] part_i_high;
    reg signed [23:0] part_i_low;
    reg signed [22:0] part_q_high;
    reg signed [23:0] part_q_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_live   <= 1'b0;
            part_chan   <= 1'b0;
            part_i_high <= 23'sd0;
            part_i_low  <= 24'sd0;
            part_q_high <= 23'sd0;
            part_q_low  <= 24'sd0;
        end else if (clear) begin
            part_live   <= 1'b0;
            part_chan   <= 1'b0;
            part_i_high <= 23'sd0;
            part_i_low  <= 24'sd0;
            part_q_high <= 23'sd0;
            part_q_low  <= 24'sd0;
        end else if (advance) begin
            part_live   <= 1'b1;
            part_chan   <= chan;
            part_i_high <= sample * cosine_high;
            part_i_low  <= sample * cosine_low;
            part_q_high <= sample * negsine_high;
            part_q_low  <= sample * negsine_low;
        end
    end

    // ------------------------------------------------------------------
    // Product sums
    // ------------------------------------------------------------------

    wire signed [31:0] wide_i_high = {{9{part_i_high[22]}}, part_i_high};
    wire signed [31:0] wide_i_low  = {{8{part_i_low[23]}}, part_i_low};
    wire signed [31:0] wide_q_high = {{9{part_q_high[22]}}, part_q_high};
    wire signed [31:0] wide_q_low  = {{8{part_q_low[23]}}, part_q_low};

    wire signed [31:0] sum_i = (wide_i_high <<< 9) + wide_i_low;
    wire signed [31:0] sum_q = (wide_q_high <<< 9) + wide_q_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mixed_live <= 1'b0;
            mixed_chan <= 1'b0;
            mixed_i    <= 32'sd0;
            mixed_q    <= 32'sd0;
        end else if (clear) begin
            mixed_live <= 1'b0;
            mixed_chan <= 1'b0;
            mixed_i    <= 32'sd0;
            mixed_q    <= 32'sd0;
        end else if (advance) begin
            mixed_live <= part_live;
            mixed_chan <= part_chan;
            mixed_i    <= sum_i;
            mixed_q    <= sum_q;
        end
    end

endmodule
