// ----------------------------------------------------------------------
// lane_nco.v            Phase accumulators and sine/cosine CORDIC
// ----------------------------------------------------------------------

module lane_nco (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire               chan,
    input  wire        [47:0] freq0,
    input  wire        [47:0] freq1,
    output reg  signed [17:0] cosine,
    output reg  signed [17:0] negsine
);

    localparam integer STAGES = 8;
    localparam integer WIDTH  = 21;

    // atan(2^-i) in units of 2^-22 cycle, i = 15 down to 0
    localparam [16*WIDTH-1:0] ANGLES = {
        21'd20,     21'd41,     21'd81,     21'd163,
        21'd326,    21'd652,    21'd1304,   21'd2608,
        21'd5215,   21'd10430,  21'd20854,  21'd41667,
        21'd83012,  21'd163534, 21'd309505, 21'd524288
    };

    // Widths that hold the angle after the first and the second step of
    // each stage, found over all 2^20 starting angles. The angle is not
    // needed after the last stage.
    function integer mid_width;
        input integer index;
        begin
            case (index)
                0:       mid_width = 20;
                1:       mid_width = 19;
                2:       mid_width = 17;
                3:       mid_width = 15;
                4:       mid_width = 13;
                5:       mid_width = 11;
                6:       mid_width = 9;
                default: mid_width = 7;
            endcase
        end
    endfunction

    function integer out_width;
        input integer index;
        begin
            case (index)
                0:       out_width = 20;
                1:       out_width = 18;
                2:       out_width = 16;
                3:       out_width = 14;
                4:       out_width = 12;
                5:       out_width = 10;
                default: out_width = 8;
            endcase
        end
    endfunction

    // Starting radius, so that the rotated vector is 131064 after the CORDIC gain
    localparam signed [WIDTH-1:0] RADIUS = 21'sd318356;

    // ------------------------------------------------------------------
    // Phase accumulators
    // ------------------------------------------------------------------

    // The accumulator pair rotates every enabled cycle, so "next" always
    // holds the channel of this cycle and "last" the other one. Channels
    // alternate in every enabled cycle, and freq selects this channel.
    reg  [47:0] phase_next;
    reg  [47:0] phase_last;
    wire [47:0] freq = chan ? freq1 : freq0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_next <= 48'd0;
            phase_last <= 48'd0;
        end else if (clear) begin
            phase_next <= 48'd0;
            phase_last <= 48'd0;
        end else if (advance) begin
            phase_next <= phase_last;
            phase_last <= phase_next + freq;
        end
    end

    // ------------------------------------------------------------------
    // Quadrant and angle
    // ------------------------------------------------------------------

    // The pipeline is 9 stages long, so it serves the other channel,
    // whose next sample reaches the mixer when this phase leaves it.
    wire [47:0] phase = phase_last;

    wire [1:0]  start_quadrant = phase[47:46] + {1'b0, phase[45]};
    wire [20:0] start_angle    = {phase[45], phase[45:26]};

    // ------------------------------------------------------------------
    // Rotation stages
    // ------------------------------------------------------------------

    wire [STAGES:0]             live_chain;
    wire [2*(STAGES+1)-1:0]     quadrant_chain;
    wire [WIDTH*(STAGES+1)-1:0] x_chain;
    wire [WIDTH*(STAGES+1)-1:0] y_chain;
    wire [WIDTH*(STAGES+1)-1:0] z_chain;

    assign live_chain[0]         = 1'b1;
    assign quadrant_chain[1:0]   = start_quadrant;
    assign x_chain[WIDTH-1:0]    = RADIUS;
    assign y_chain[WIDTH-1:0]    = {WIDTH{1'b0}};
    assign z_chain[WIDTH-1:0]    = start_angle;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            localparam integer SHIFT_A = 2 * stage;
            localparam integer SHIFT_B = 2 * stage + 1;
            localparam [WIDTH-1:0] ANGLE_A = ANGLES[SHIFT_A*WIDTH +: WIDTH];
            localparam [WIDTH-1:0] ANGLE_B = ANGLES[SHIFT_B*WIDTH +: WIDTH];
            localparam integer     Z_MID   = mid_width(stage);
            localparam integer     Z_OUT   = out_width(stage);

            wire signed [WIDTH-1:0] x_in = x_chain[stage*WIDTH +: WIDTH];
            wire signed [WIDTH-1:0] y_in = y_chain[stage*WIDTH +: WIDTH];
            wire signed [WIDTH-1:0] z_in = z_chain[stage*WIDTH +: WIDTH];

            wire signed [WIDTH-1:0] x_mid = z_in[WIDTH-1] ? x_in + (y_in >>> SHIFT_A) : x_in - (y_in >>> SHIFT_A);
            wire signed [WIDTH-1:0] y_mid = z_in[WIDTH-1] ? y_in - (x_in >>> SHIFT_A) : y_in + (x_in >>> SHIFT_A);
            wire signed [WIDTH-1:0] z_mid = z_in[WIDTH-1] ? z_in + ANGLE_A : z_in - ANGLE_A;

            wire                    mid_negative = z_mid[Z_MID-1];

            wire signed [WIDTH-1:0] x_out = mid_negative ? x_mid + (y_mid >>> SHIFT_B) : x_mid - (y_mid >>> SHIFT_B);
            wire signed [WIDTH-1:0] y_out = mid_negative ? y_mid - (x_mid >>> SHIFT_B) : y_mid + (x_mid >>> SHIFT_B);
            wire signed [WIDTH-1:0] z_out = mid_negative ? z_mid + ANGLE_B : z_mid - ANGLE_B;

            reg                    live_q;
            reg        [1:0]       quadrant_q;
            reg signed [WIDTH-1:0] x_q;
            reg signed [WIDTH-1:0] y_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    live_q <= 1'b0;
                else if (clear)
                    live_q <= 1'b0;
                else if (advance)
                    live_q <= live_chain[stage];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    quadrant_q <= 2'd0;
                    x_q        <= {WIDTH{1'b0}};
                    y_q        <= {WIDTH{1'b0}};
                end else if (advance) begin
                    quadrant_q <= quadrant_chain[2*stage +: 2];
                    x_q        <= x_out;
                    y_q        <= y_out;
                end
            end

            if (stage < STAGES - 1) begin : g_angle
                reg [Z_OUT-1:0] z_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        z_q <= {Z_OUT{1'b0}};
                    else if (advance)
                        z_q <= z_out[Z_OUT-1:0];
                end

                assign z_chain[(stage+1)*WIDTH +: WIDTH] = {{(WIDTH-Z_OUT){z_q[Z_OUT-1]}}, z_q};
            end else begin : g_no_angle
                assign z_chain[(stage+1)*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end

            assign live_chain[stage+1]              = live_q;
            assign quadrant_chain[2*(stage+1) +: 2] = quadrant_q;
            assign x_chain[(stage+1)*WIDTH +: WIDTH] = x_q;
            assign y_chain[(stage+1)*WIDTH +: WIDTH] = y_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Rounding and quadrant
    // ------------------------------------------------------------------

    // Only the live flags are cleared at a start. Until the first phase
    // read after the start reaches the output, the mixer gets zeros.
    wire                    last_live = live_chain[STAGES];
    wire        [1:0]       quadrant  = quadrant_chain[2*STAGES +: 2];
    wire signed [WIDTH-1:0] x_last   = x_chain[STAGES*WIDTH +: WIDTH];
    wire signed [WIDTH-1:0] y_last   = y_chain[STAGES*WIDTH +: WIDTH];

    wire signed [WIDTH-1:0] x_round = x_last + 21'sd2;
    wire signed [WIDTH-1:0] y_round = y_last + 21'sd2;
    wire signed [18:0]      round_x = x_round[WIDTH-1:2];
    wire signed [18:0]      round_y = y_round[WIDTH-1:2];
    wire signed [18:0]      minus_x = -round_x;
    wire signed [18:0]      minus_y = -round_y;

    reg signed [18:0] cosine_next;
    reg signed [18:0] negsine_next;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                cosine_next  = round_x;
                negsine_next = minus_y;
            end
            2'd1: begin
                cosine_next  = minus_y;
                negsine_next = minus_x;
            end
            2'd2: begin
                cosine_next  = minus_x;
                negsine_next = round_y;
            end
            default: begin
                cosine_next  = round_y;
                negsine_next = round_x;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine  <= 18'sd0;
            negsine <= 18'sd0;
        end else if (clear) begin
            cosine  <= 18'sd0;
            negsine <= 18'sd0;
        end else if (advance) begin
            cosine  <= last_live ? cosine_next[17:0] : 18'sd0;
            negsine <= last_live ? negsine_next[17:0] : 18'sd0;
        end
    end

endmodule
