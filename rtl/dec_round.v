// ----------------------------------------------------------------------
// dec_round.v           FIR sum to output, round half to even
// ----------------------------------------------------------------------

module dec_round (
    input  wire [63:0] sum,
    output wire [47:0] result
);

    wire above_half = sum[14] & (|sum[13:0]);
    wire tie_odd    = sum[14] & sum[15];
    wire increment  = above_half | tie_odd;

    assign result = sum[62:15] + {47'd0, increment};

endmodule
