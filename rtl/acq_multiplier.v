// ----------------------------------------------------------------------
// acq_multiplier.v      Registered partial products of a signed multiply
// ----------------------------------------------------------------------

module acq_multiplier #(
    parameter A_BITS = 17,
    parameter B_BITS = 17
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [A_BITS-1:0] operand_a,
    input  wire [B_BITS-1:0] operand_b,
    output wire [31:0]       product
);

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    // Operand b is split at bit 9 so that each half fits one cycle at the
    // slow corner. The low half is unsigned, the high half keeps the sign.
    localparam LOW_BITS  = A_BITS + 10;
    localparam HIGH_BITS = A_BITS + B_BITS - 9;

    wire signed [A_BITS-1:0]    multiplicand = operand_a;
    wire signed [9:0]           low_half     = {1'b0, operand_b[8:0]};
    wire signed [B_BITS-10:0]   high_half    = operand_b[B_BITS-1:9];
    wire signed [LOW_BITS-1:0]  low_product  = multiplicand * low_half;
    wire signed [HIGH_BITS-1:0] high_product = multiplicand * high_half;

    // Bits of the high product above 22 fall outside the 32-bit result.
    reg [LOW_BITS-1:0] low_q;
    reg [22:0]         high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q  <= {LOW_BITS{1'b0}};
            high_q <= 23'd0;
        end else begin
            low_q  <= low_product;
            high_q <= high_product[22:0];
        end
    end

    // ------------------------------------------------------------------
    // Product, modulo 2^32
    // ------------------------------------------------------------------

    wire [31:0] low_wide  = {{(32-LOW_BITS){low_q[LOW_BITS-1]}}, low_q};
    wire [31:0] high_wide = {high_q, 9'd0};

    assign product = high_wide + low_wide;

endmodule
