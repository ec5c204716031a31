// ----------------------------------------------------------------------
// sram_dp_256x32.v      Two-port 256x32 SRAM wrapper, A writes, B reads
// ----------------------------------------------------------------------

module sram_dp_256x32 (
    input  wire        wr_clk,
    input  wire        wr_enable,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_clk,
    input  wire        rd_enable,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data,
    input  wire        scan_en
);

    wire [31:0] unused_dout;

    // Both ports are kept idle during shift so scan patterns never touch the contents.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (wr_clk),
        .A_MEN       (wr_enable & ~scan_en),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (rd_clk),
        .B_MEN       (rd_enable & ~scan_en),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
