// ----------------------------------------------------------------------
// top_shift_tb.sv       Shift test of the top's scanned netlist
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module top_shift_tb #(
    parameter CHAINS = 16
);

    wire              clk;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    // Both clocks shift together. Functional inputs stay open.
    partinico_pm dut (
        .clk_core   (clk),
        .core_rst_n (1'b1),
        .pclk       (clk),
        .presetn    (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_shift_driver #(.CHAINS(CHAINS)) driver (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
