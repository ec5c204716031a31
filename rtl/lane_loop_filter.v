// ----------------------------------------------------------------------
// lane_loop_filter.v    Phase detector, PI loop filter, frequency words
// ----------------------------------------------------------------------

module lane_loop_filter (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire               load,
    input  wire               load_chan,
    input  wire        [47:0] load_value,
    input  wire        [4:0]  err_shift,
    input  wire        [23:0] gain_kp,
    input  wire        [23:0] gain_ki,
    input  wire               low_live,
    input  wire               low_chan,
    input  wire signed [31:0] low_q,
    output reg         [47:0] freq0,
    output reg         [47:0] freq1
);

    // ------------------------------------------------------------------
    // Error
    // ------------------------------------------------------------------

    wire signed [31:0] scaled   = low_q >>> err_shift;
    wire               in_range = (scaled[31:15] == {17{scaled[15]}});

    wire signed [15:0] error_next = in_range ? scaled[15:0] : {scaled[31], {15{~scaled[31]}}};

    // The live flags follow the words of samples taken since the start,
    // so the words that a start clears update no frequency word.
    reg               error_live;
    reg               error_chan;
    reg signed [15:0] error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_live <= 1'b0;
            error_chan <= 1'b0;
            error      <= 16'sd0;
        end else if (clear) begin
            error_live <= 1'b0;
            error_chan <= 1'b0;
            error      <= 16'sd0;
        end else if (advance) begin
            error_live <= low_live;
            error_chan <= low_chan;
            error      <= error_next;
        end
    end

    // ------------------------------------------------------------------
    // Gain multiplies
    // ------------------------------------------------------------------

    wire signed [12:0] kp_high = {1'b0, gain_kp[23:12]};
    wire signed [12:0] kp_low  = {1'b0, gain_kp[11:0]};
    wire signed [12:0] ki_high = {1'b0, gain_ki[23:12]};
    wire signed [12:0] ki_low  = {1'b0, gain_ki[11:0]};

    reg               part_live;
    reg               part_chan;
    reg signed [28:0] part_kp_high;
    reg signed [28:0] part_kp_low;
    reg signed [28:0] part_ki_high;
    reg signed [28:0] part_ki_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_live    <= 1'b0;
            part_chan    <= 1'b0;
            part_kp_high <= 29'sd0;
            part_kp_low  <= 29'sd0;
            part_ki_high <= 29'sd0;
            part_ki_low  <= 29'sd0;
        end else if (clear) begin
            part_live    <= 1'b0;
            part_chan    <= 1'b0;
            part_kp_high <= 29'sd0;
            part_kp_low  <= 29'sd0;
            part_ki_high <= 29'sd0;
            part_ki_low  <= 29'sd0;
        end else if (advance) begin
            part_live    <= error_live;
            part_chan    <= error_chan;
            part_kp_high <= error * kp_high;
            part_kp_low  <= error * kp_low;
            part_ki_high <= error * ki_high;
            part_ki_low  <= error * ki_low;
        end
    end

    wire signed [47:0] wide_kp_high = {{19{part_kp_high[28]}}, part_kp_high};
    wire signed [47:0] wide_kp_low  = {{19{part_kp_low[28]}}, part_kp_low};
    wire signed [47:0] wide_ki_high = {{19{part_ki_high[28]}}, part_ki_high};
    wire signed [47:0] wide_ki_low  = {{19{part_ki_low[28]}}, part_ki_low};

    wire signed [47:0] sum_kp = (wide_kp_high <<< 12) + wide_kp_low;
    wire signed [47:0] sum_ki = (wide_ki_high <<< 12) + wide_ki_low;

    reg               product_live;
    reg               product_chan;
    reg signed [47:0] product_kp;
    reg signed [47:0] product_ki;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_live <= 1'b0;
            product_chan <= 1'b0;
            product_kp   <= 48'sd0;
            product_ki   <= 48'sd0;
        end else if (clear) begin
            product_live <= 1'b0;
            product_chan <= 1'b0;
            product_kp   <= 48'sd0;
            product_ki   <= 48'sd0;
        end else if (advance) begin
            product_live <= part_live;
            product_chan <= part_chan;
            product_kp   <= sum_kp;
            product_ki   <= sum_ki;
        end
    end

    // ------------------------------------------------------------------
    // Integrators and frequency words
    // ------------------------------------------------------------------

    reg [47:0] integ0;
    reg [47:0] integ1;

    wire [47:0] integ_old  = product_chan ? integ1 : integ0;
    wire [47:0] integ_new  = integ_old + product_ki;
    wire [47:0] freq_new   = integ_old + product_ki + product_kp;

    wire update0 = advance & product_live & ~product_chan;
    wire update1 = advance & product_live & product_chan;
    wire load0   = load & ~load_chan;
    wire load1   = load & load_chan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ0 <= 48'd0;
            freq0  <= 48'd0;
        end else if (load0) begin
            integ0 <= load_value;
            freq0  <= load_value;
        end else if (update0) begin
            integ0 <= integ_new;
            freq0  <= freq_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ1 <= 48'd0;
            freq1  <= 48'd0;
        end else if (load1) begin
            integ1 <= load_value;
            freq1  <= load_value;
        end else if (update1) begin
            integ1 <= integ_new;
            freq1  <= freq_new;
        end
    end

endmodule
