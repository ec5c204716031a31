// ----------------------------------------------------------------------
// acq_peak.v            Peak bin search over the last FFT stage
// ----------------------------------------------------------------------

module acq_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        valid,
    input  wire [7:0]  bin_low,
    input  wire [31:0] power_even,
    input  wire [31:0] power_odd,
    output reg  [8:0]  best_bin,
    output reg  [31:0] best_power
);

    // ------------------------------------------------------------------
    // Pair compare
    // ------------------------------------------------------------------

    // The two candidates of a cycle are bins {0, bin_low} and {1, bin_low}.
    // The first is the lower bin and wins a tie. Bin 0 is never a candidate.
    wire even_is_dc = (bin_low == 8'd0);
    wire take_odd   = even_is_dc | (power_odd > power_even);

    reg        pair_valid;
    reg [8:0]  pair_bin;
    reg [31:0] pair_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_bin   <= 9'd0;
            pair_power <= 32'd0;
        end else begin
            pair_valid <= valid & ~clear;
            pair_bin   <= {take_odd, bin_low};
            pair_power <= take_odd ? power_odd : power_even;
        end
    end

    // ------------------------------------------------------------------
    // Running best
    // ------------------------------------------------------------------

    wire pair_wins = (pair_power > best_power) |
                     ((pair_power == best_power) & (pair_bin < best_bin));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_bin   <= 9'd511;
            best_power <= 32'd0;
        end else if (clear) begin
            best_bin   <= 9'd511;
            best_power <= 32'd0;
        end else if (pair_valid & pair_wins) begin
            best_bin   <= pair_bin;
            best_power <= pair_power;
        end
    end

endmodule
