// ----------------------------------------------------------------------
// acq_multiplier.v      Two-stage 17x17 signed multiplier, low 32 bits
// ----------------------------------------------------------------------

module acq_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [16:0] operand_a,
    input  wire [16:0] operand_b,
    output reg  [31:0] product
);

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    // The multiplier operand is split at bit 9 so that each half fits one
    // cycle at the slow corner. The low half is taken as unsigned.
    wire signed [16:0] multiplicand = operand_a;
    wire signed [9:0]  low_half     = {1'b0, operand_b[8:0]};
    wire signed [7:0]  high_half    = operand_b[16:9];
    wire signed [26:0] low_product  = multiplicand * low_half;
    wire signed [24:0] high_product = multiplicand * high_half;

    reg [26:0] low_q;
    reg [24:0] high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q  <= 27'd0;
            high_q <= 25'd0;
        end else begin
            low_q  <= low_product;
            high_q <= high_product;
        end
    end

    // ------------------------------------------------------------------
    // Final sum
    // ------------------------------------------------------------------

    wire [31:0] product_next = {high_q[22:0], 9'd0} + {{5{low_q[26]}}, low_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 32'd0;
        end else begin
            product <= product_next;
        end
    end

endmodule
