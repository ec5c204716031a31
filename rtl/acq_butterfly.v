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
    // Sum, difference and twiddle
    // ------------------------------------------------------------------

    wire [16:0] a_re = {point_a[15], point_a[15:0]};
    wire [16:0] a_im = {point_a[31], point_a[31:16]};
    wire [16:0] b_re = {point_b[15], point_b[15:0]};
    wire [16:0] b_im = {point_b[31], point_b[31:16]};

    wire [16:0] table_cos = {twiddle[15], twiddle[15:0]};
    wire [16:0] table_sin = {twiddle[31], twiddle[31:16]};

    // Exponents 256 to 511 use W(k) = -j W(k - 256), so cosine becomes
    // minus sine. The 17-bit operand keeps the negation of -32768 exact.
    wire [16:0] twiddle_cos = quadrant ? (~table_sin + 17'd1) : table_cos;
    wire [16:0] twiddle_sin = quadrant ? table_cos : table_sin;

    reg [16:0] sum_re;
    reg [16:0] sum_im;
    reg [16:0] diff_re;
    reg [16:0] diff_im;
    reg [16:0] cos_q;
    reg [16:0] sin_q;
    reg        last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re  <= 17'd0;
            sum_im  <= 17'd0;
            diff_re <= 17'd0;
            diff_im <= 17'd0;
            cos_q   <= 17'd0;
            sin_q   <= 17'd0;
            last_q  <= 1'b0;
        end else begin
            sum_re  <= a_re + b_re;
            sum_im  <= a_im + b_im;
            diff_re <= a_re - b_re;
            diff_im <= a_im - b_im;
            cos_q   <= twiddle_cos;
            sin_q   <= twiddle_sin;
            last_q  <= last;
        end
    end

    // ------------------------------------------------------------------
    // Halving and multiplier operands
    // ------------------------------------------------------------------

    // Round half to even: add one when the dropped bit is set and the kept
    // value is odd.
    wire [15:0] half_re      = sum_re[16:1] + {15'd0, sum_re[0] & sum_re[1]};
    wire [15:0] half_im      = sum_im[16:1] + {15'd0, sum_im[0] & sum_im[1]};

    wire [16:0] half_re_wide = {half_re[15], half_re};
    wire [16:0] half_im_wide = {half_im[15], half_im};

    // The last stage has no twiddle, so its multipliers square the sum
    // point for the peak search instead.
    reg [16:0] operand_a0;
    reg [16:0] operand_b0;
    reg [16:0] operand_a1;
    reg [16:0] operand_b1;
    reg [16:0] operand_a2;
    reg [16:0] operand_b2;
    reg [16:0] operand_a3;
    reg [16:0] operand_b3;
    reg [31:0] sum_point_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a0  <= 17'd0;
            operand_b0  <= 17'd0;
            operand_a1  <= 17'd0;
            operand_b1  <= 17'd0;
            operand_a2  <= 17'd0;
            operand_b2  <= 17'd0;
            operand_a3  <= 17'd0;
            operand_b3  <= 17'd0;
            sum_point_b <= 32'd0;
        end else begin
            operand_a0  <= last_q ? half_re_wide : diff_re;
            operand_b0  <= last_q ? half_re_wide : cos_q;
            operand_a1  <= last_q ? half_im_wide : diff_im;
            operand_b1  <= last_q ? half_im_wide : sin_q;
            operand_a2  <= diff_im;
            operand_b2  <= cos_q;
            operand_a3  <= diff_re;
            operand_b3  <= sin_q;
            sum_point_b <= {half_im, half_re};
        end
    end

    // ------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------

    wire [31:0] product0;
    wire [31:0] product1;
    wire [31:0] product2;
    wire [31:0] product3;

    acq_multiplier u_multiplier0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a0),
        .operand_b (operand_b0),
        .product   (product0)
    );

    acq_multiplier u_multiplier1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a1),
        .operand_b (operand_b1),
        .product   (product1)
    );

    acq_multiplier u_multiplier2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a2),
        .operand_b (operand_b2),
        .product   (product2)
    );

    acq_multiplier u_multiplier3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .operand_a (operand_a3),
        .operand_b (operand_b3),
        .product   (product3)
    );

    reg [31:0] sum_point_c;
    reg [31:0] sum_point_d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_point_c <= 32'd0;
            sum_point_d <= 32'd0;
        end else begin
            sum_point_c <= sum_point_b;
            sum_point_d <= sum_point_c;
        end
    end

    // ------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------

    reg [31:0] accum_re;
    reg [31:0] accum_im;
    reg [31:0] sum_point_e;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accum_re    <= 32'd0;
            accum_im    <= 32'd0;
            sum_point_e <= 32'd0;
        end else begin
            accum_re    <= product0 + product1;
            accum_im    <= product2 - product3;
            sum_point_e <= sum_point_d;
        end
    end

    // ------------------------------------------------------------------
    // Product rounding
    // ------------------------------------------------------------------

    // Only bits 31:0 are kept because the result wraps to 16 bits after
    // the shift by 16.
    wire round_re = accum_re[15] & ((|accum_re[14:0]) | accum_re[16]);
    wire round_im = accum_im[15] & ((|accum_im[14:0]) | accum_im[16]);

    wire [15:0] rotated_re = accum_re[31:16] + {15'd0, round_re};
    wire [15:0] rotated_im = accum_im[31:16] + {15'd0, round_im};

    assign word  = {rotated_im, rotated_re, sum_point_e};
    assign power = accum_re;

endmodule
