// ----------------------------------------------------------------------
// lane_shift_tb.sv      Shift test of the lane's scanned netlist
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module lane_shift_tb;

    wire       clk;
    wire [1:0] scan_in;
    wire [1:0] scan_out;

    // Functional inputs stay open, since shifting never reads them
    tracking_lane dut (
        .clk_core   (clk),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_shift_driver #(.CHAINS(2)) driver (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
