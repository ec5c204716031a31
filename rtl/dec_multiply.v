// ----------------------------------------------------------------------
// dec_multiply.v        Three-stage signed 48x16 multiplier
// ----------------------------------------------------------------------

module dec_multiply (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [47:0] data,
    input  wire [15:0] coef,
    output reg  [63:0] product
);

    // ------------------------------------------------------------------
    // Partial products, 12-bit data slices
    // ------------------------------------------------------------------

    wire signed [15:0] coef_s   = coef;
    wire signed [12:0] slice0   = {1'b0, data[11:0]};
    wire signed [12:0] slice1   = {1'b0, data[23:12]};
    wire signed [12:0] slice2   = {1'b0, data[35:24]};
    wire signed [11:0] slice3   = data[47:36];

    wire signed [28:0] partial0 = slice0 * coef_s;
    wire signed [28:0] partial1 = slice1 * coef_s;
    wire signed [28:0] partial2 = slice2 * coef_s;
    wire signed [27:0] partial3 = slice3 * coef_s;

    reg  signed [28:0] partial0_q;
    reg  signed [28:0] partial1_q;
    reg  signed [28:0] partial2_q;
    reg  signed [27:0] partial3_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial0_q <= 29'sd0;
            partial1_q <= 29'sd0;
            partial2_q <= 29'sd0;
            partial3_q <= 28'sd0;
        end else begin
            partial0_q <= partial0;
            partial1_q <= partial1;
            partial2_q <= partial2;
            partial3_q <= partial3;
        end
    end

    // ------------------------------------------------------------------
    // Pair sums
    // ------------------------------------------------------------------

    wire signed [41:0] low_sum  = {{13{partial0_q[28]}}, partial0_q} + ({{13{partial1_q[28]}}, partial1_q} <<< 12);
    wire signed [41:0] high_sum = {{13{partial2_q[28]}}, partial2_q} + ({{14{partial3_q[27]}}, partial3_q} <<< 12);

    reg  signed [41:0] low_sum_q;
    reg  signed [41:0] high_sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_sum_q  <= 42'sd0;
            high_sum_q <= 42'sd0;
        end else begin
            low_sum_q  <= low_sum;
            high_sum_q <= high_sum;
        end
    end

    // ------------------------------------------------------------------
    // Final product
    // ------------------------------------------------------------------

    wire [63:0] low_wide  = {{22{low_sum_q[41]}}, low_sum_q};
    wire [63:0] high_wide = {{22{high_sum_q[41]}}, high_sum_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product <= 64'd0;
        else
            product <= low_wide + (high_wide << 24);
    end

endmodule
