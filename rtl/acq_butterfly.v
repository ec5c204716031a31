// ----------------------------------------------------------------------
// acq_butterfly.v       Pipelined radix-2 butterfly with stage scaling
// ----------------------------------------------------------------------

module acq_butterfly (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] point_a,
    input  wire [31:0] point_b,
    input  wire [31:0] twiddle,
    input  wire        quadrant,
    input  wire        last,
    output wire [63:0] word,
    output wire [31:0] power
);

    // ------------------------------------------------------------------
    // Sum and rotated difference
    // ------------------------------------------------------------------

    wire [16:0] a_re = {point_a[15], point_a[15:0]};
    wire [16:0] a_im = {point_a[31], point_a[31:16]};
    wire [16:0] b_re = {point_b[15], point_b[15:0]};
    wire [16:0] b_im = {point_b[31], point_b[31:16]};

    // Exponents 256 to 511 use W(k) = -j W(k - 256). The difference is
    // turned by -j here, by swapping subtractor inputs, so the table word
    // is used unchanged.
    wire [16:0] diff_re_next = quadrant ? (a_im - b_im) : (a_re - b_re);
    wire [16:0] diff_im_next = quadrant ? (b_re - a_re) : (a_im - b_im);

    reg [16:0] sum_re;
    reg [16:0] sum_im;
    reg [16:0] diff_re;
    reg [16:0] diff_im;
    reg [15:0] cos_q;
    reg [15:0] sin_q;
    reg        last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re  <= 17'd0;
            sum_im  <= 17'd0;
            diff_re <= 17'd0;
            diff_im <= 17'd0;
            cos_q   <= 16'd0;
            sin_q   <= 16'd0;
            last_q  <= 1'b0;
        end else begin
            sum_re  <= a_re + b_re;
            sum_im  <= a_im + b_im;
            diff_re <= diff_re_next;
            diff_im <= diff_im_next;
            cos_q   <= twiddle[15:0];
            sin_q   <= twiddle[31:16];
            last_q  <= last;
        end
    end

    // ------------------------------------------------------------------
    // Halving and multiplier operands
    // ------------------------------------------------------------------

    // Round half to even: add one when the dropped bit is set and the kept
    // value is odd.
    wire [15:0] half_re = sum_re[16:1] + {15'd0, sum_re[0] & sum_re[1]};
    wire [15:0] half_im = sum_im[16:1] + {15'd0, sum_im[0] & sum_im[1]};

    wire [16:0] cos_wide = {cos_q[15], cos_q};
    wire [16:0] sin_wide = {sin_q[15], sin_q};

    // Three multiplies per rotation:
    //   re = c (dr + di) - di (c - s),  im = c (dr + di) - dr (c + s).
    // The last stage has no twiddle, so products 1 and 3 square the sum
    // point instead and re becomes its squared magnitude.
    wire [17:0] diff_sum     = {diff_re[16], diff_re} + {diff_im[16], diff_im};
    wire [16:0] cos_minus    = cos_wide - sin_wide;
    wire [16:0] cos_plus     = cos_wide + sin_wide;
    wire [16:0] half_im_wide = {half_im[15], half_im};
    wire [16:0] half_im_neg  = 17'd0 - half_im_wide;

    reg [17:0] operand_a1;
    reg [15:0] operand_b1;
    reg [16:0] operand_a2;
    reg [16:0] operand_b2;
    reg [16:0] operand_a3;
    reg [16:0] operand_b3;
    reg [31:0] sum_point_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a1  <= 18'd0;
            operand_b1  <= 16'd0;
            operand_a2  <= 17'd0;
            operand_b2  <= 17'd0;
            operand_a3  <= 17'd0;
            operand_b3  <= 17'd0;
            sum_point_b <= 32'd0;
        end else begin
            operand_a1  <= last_q ? {{2{half_re[15]}}, half_re} : diff_sum;
            operand_b1  <= last_q ? half_re : cos_q;
            operand_a2  <= diff_re;
            operand_b2  <= cos_plus;
            operand_a3  <= last_q ? half_im_wide : diff_im;
            operand_b3  <= last_q ? half_im_neg : cos_minus;
            sum_point_b <= {half_im, half_re};
        end
    end

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    wire [31:0] product1;
    wire [31:0] product2;
    wire [31:0] product3;

    acq_multiplier #(
        .A_BITS (18),
        .B_BITS (16)
    ) u_multiplier1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a1),
        .operand_b (operand_b1),
        .product   (product1)
    );

    acq_multiplier #(
        .A_BITS (17),
        .B_BITS (17)
    ) u_multiplier2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a2),
        .operand_b (operand_b2),
        .product   (product2)
    );

    acq_multiplier #(
        .A_BITS (17),
        .B_BITS (17)
    ) u_multiplier3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a3),
        .operand_b (operand_b3),
        .product   (product3)
    );

    reg [31:0] sum_point_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_point_c <= 32'd0;
        end else begin
            sum_point_c <= sum_point_b;
        end
    end

    // ------------------------------------------------------------------
    // Accumulate and round
    // ------------------------------------------------------------------

    // Only bits 31:0 are formed because the result wraps to 16 bits after
    // the shift by 16.
    wire [31:0] accum_re = product1 - product3;
    wire [31:0] accum_im = product1 - product2;

    wire round_re = accum_re[15] & ((|accum_re[14:0]) | accum_re[16]);
    wire round_im = accum_im[15] & ((|accum_im[14:0]) | accum_im[16]);

    wire [15:0] rotated_re = accum_re[31:16] + {15'd0, round_re};
    wire [15:0] rotated_im = accum_im[31:16] + {15'd0, round_im};

    assign word  = {rotated_im, rotated_re, sum_point_c};
    assign power = accum_re;

endmodule
