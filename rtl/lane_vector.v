// ----------------------------------------------------------------------
// lane_vector.v         Residual phase and amplitude CORDIC, lock
// ----------------------------------------------------------------------

module lane_vector (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               advance,
    input  wire               clear,
    input  wire        [23:0] lock_level,
    input  wire               low_live,
    input  wire               low_chan,
    input  wire signed [31:0] low_i,
    input  wire signed [31:0] low_q,
    output reg         [23:0] residual0,
    output reg         [23:0] residual1,
    output reg         [1:0]  lock
);

    localparam integer STAGES   = 9;
    localparam integer WIDTH    = 25;
    localparam integer Z_WIDTH  = 26;
    localparam integer X_STEPS  = 10;

    // atan(2^-i) in units of 2^-26 cycle, i = 17 down to 0
    localparam [18*Z_WIDTH-1:0] ANGLES = {
        26'd81,      26'd163,
        26'd326,     26'd652,     26'd1304,    26'd2608,
        26'd5215,    26'd10430,   26'd20861,   26'd41721,
        26'd83441,   26'd166872,  26'd333664,  26'd666677,
        26'd1328199, 26'd2616545, 26'd4952084, 26'd8388608
    };

    localparam [Z_WIDTH-1:0] HALF_CYCLE = 26'h2000000;

    localparam signed [WIDTH-1:0] NO_STEP = 25'sd0;

    // Widths that hold y after the first and the second step of each
    // stage. Step i leaves |y| below x 2^-i + i + 2, and x stays below
    // 2^23.22, so these hold it with one bit to spare. y is not needed
    // after the last stage.
    function integer mid_width;
        input integer index;
        begin
            case (index)
                0:       mid_width = 25;
                1:       mid_width = 24;
                2:       mid_width = 22;
                3:       mid_width = 20;
                4:       mid_width = 18;
                5:       mid_width = 16;
                6:       mid_width = 14;
                7:       mid_width = 12;
                default: mid_width = 10;
            endcase
        end
    endfunction

    function integer out_width;
        input integer index;
        begin
            case (index)
                0:       out_width = 25;
                1:       out_width = 23;
                2:       out_width = 21;
                3:       out_width = 19;
                4:       out_width = 17;
                5:       out_width = 15;
                6:       out_width = 13;
                default: out_width = 11;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Right half-plane
    // ------------------------------------------------------------------

    // The low-pass outputs stay within +-2^30, so 25 bits hold the
    // rotated vector after the CORDIC gain.
    wire signed [WIDTH-1:0] in_x = {low_i[31], low_i[31:8]};
    wire signed [WIDTH-1:0] in_y = {low_q[31], low_q[31:8]};

    wire                      flip    = in_x[WIDTH-1];
    wire signed [WIDTH-1:0]   start_x = flip ? -in_x : in_x;
    wire signed [WIDTH-1:0]   start_y = flip ? -in_y : in_y;
    wire        [Z_WIDTH-1:0] start_z = flip ? HALF_CYCLE : {Z_WIDTH{1'b0}};

    wire [STAGES:0]               live_chain;
    wire [STAGES:0]               chan_chain;
    wire [WIDTH*(STAGES+1)-1:0]   x_chain;
    wire [WIDTH*(STAGES+1)-1:0]   y_chain;
    wire [Z_WIDTH*(STAGES+1)-1:0] z_chain;

    // Only the live flags are cleared at a start. A vector is live when
    // its low-pass word is, so neither the words that the start clears
    // nor the vectors left in the stages from before a stop write a
    // residual or a lock bit.
    reg                      entry_live;
    reg                      entry_chan;
    reg signed [WIDTH-1:0]   entry_x;
    reg signed [WIDTH-1:0]   entry_y;
    reg        [Z_WIDTH-1:0] entry_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_live <= 1'b0;
        else if (clear)
            entry_live <= 1'b0;
        else if (advance)
            entry_live <= low_live;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_chan <= 1'b0;
            entry_x    <= {WIDTH{1'b0}};
            entry_y    <= {WIDTH{1'b0}};
            entry_z    <= {Z_WIDTH{1'b0}};
        end else if (advance) begin
            entry_chan <= low_chan;
            entry_x    <= start_x;
            entry_y    <= start_y;
            entry_z    <= start_z;
        end
    end

    assign live_chain[0]         = entry_live;
    assign chan_chain[0]         = entry_chan;
    assign x_chain[WIDTH-1:0]    = entry_x;
    assign y_chain[WIDTH-1:0]    = entry_y;
    assign z_chain[Z_WIDTH-1:0]  = entry_z;

    // ------------------------------------------------------------------
    // Vectoring stages
    // ------------------------------------------------------------------

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            localparam integer SHIFT_A = 2 * stage;
            localparam integer SHIFT_B = 2 * stage + 1;
            localparam [Z_WIDTH-1:0] ANGLE_A = ANGLES[SHIFT_A*Z_WIDTH +: Z_WIDTH];
            localparam [Z_WIDTH-1:0] ANGLE_B = ANGLES[SHIFT_B*Z_WIDTH +: Z_WIDTH];
            localparam integer       Y_MID   = mid_width(stage);
            localparam integer       Y_OUT   = out_width(stage);

            wire signed [WIDTH-1:0]   x_in = x_chain[stage*WIDTH +: WIDTH];
            wire signed [WIDTH-1:0]   y_in = y_chain[stage*WIDTH +: WIDTH];
            wire        [Z_WIDTH-1:0] z_in = z_chain[stage*Z_WIDTH +: Z_WIDTH];

            // From step 10 on, the x update is below the amplitude's
            // resolution and is left out.
            wire signed [WIDTH-1:0] step_x_a = (SHIFT_A < X_STEPS) ? (y_in >>> SHIFT_A) : NO_STEP;

            wire signed [WIDTH-1:0]   x_mid = y_in[WIDTH-1] ? x_in - step_x_a : x_in + step_x_a;
            wire signed [WIDTH-1:0]   y_mid = y_in[WIDTH-1] ? y_in + (x_in >>> SHIFT_A) : y_in - (x_in >>> SHIFT_A);
            wire        [Z_WIDTH-1:0] z_mid = y_in[WIDTH-1] ? z_in - ANGLE_A : z_in + ANGLE_A;

            wire                    mid_negative = y_mid[Y_MID-1];
            wire signed [WIDTH-1:0] y_mid_held   = {{(WIDTH-Y_MID+1){mid_negative}}, y_mid[Y_MID-2:0]};
            wire signed [WIDTH-1:0] step_x_b     = (SHIFT_B < X_STEPS) ? (y_mid_held >>> SHIFT_B) : NO_STEP;

            wire signed [WIDTH-1:0]   x_out = mid_negative ? x_mid - step_x_b : x_mid + step_x_b;
            wire signed [WIDTH-1:0]   y_out = mid_negative ? y_mid_held + (x_mid >>> SHIFT_B) : y_mid_held - (x_mid >>> SHIFT_B);
            wire        [Z_WIDTH-1:0] z_out = mid_negative ? z_mid - ANGLE_B : z_mid + ANGLE_B;

            reg                      live_q;
            reg                      chan_q;
            reg signed [WIDTH-1:0]   x_q;
            reg        [Z_WIDTH-1:0] z_q;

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
                    chan_q <= 1'b0;
                    x_q    <= {WIDTH{1'b0}};
                    z_q    <= {Z_WIDTH{1'b0}};
                end else if (advance) begin
                    chan_q <= chan_chain[stage];
                    x_q    <= x_out;
                    z_q    <= z_out;
                end
            end

            if (stage < STAGES - 1) begin : g_y
                reg [Y_OUT-1:0] y_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        y_q <= {Y_OUT{1'b0}};
                    else if (advance)
                        y_q <= y_out[Y_OUT-1:0];
                end

                assign y_chain[(stage+1)*WIDTH +: WIDTH] = {{(WIDTH-Y_OUT){y_q[Y_OUT-1]}}, y_q};
            end else begin : g_no_y
                assign y_chain[(stage+1)*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end

            assign live_chain[stage+1]                   = live_q;
            assign chan_chain[stage+1]                   = chan_q;
            assign x_chain[(stage+1)*WIDTH +: WIDTH]     = x_q;
            assign z_chain[(stage+1)*Z_WIDTH +: Z_WIDTH] = z_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Residual, amplitude and lock
    // ------------------------------------------------------------------

    wire               last_live = live_chain[STAGES];
    wire               last_chan = chan_chain[STAGES];
    wire [WIDTH-1:0]   amplitude = x_chain[STAGES*WIDTH +: WIDTH];
    wire [Z_WIDTH-1:0] z_round   = z_chain[STAGES*Z_WIDTH +: Z_WIDTH] + 26'd2;
    wire [23:0]        residual  = z_round[Z_WIDTH-1:2];
    wire               locked    = (amplitude >= {1'b0, lock_level});

    wire write0 = advance & last_live & ~last_chan;
    wire write1 = advance & last_live & last_chan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual0 <= 24'd0;
            lock[0]   <= 1'b0;
        end else if (clear) begin
            residual0 <= 24'd0;
            lock[0]   <= 1'b0;
        end else if (write0) begin
            residual0 <= residual;
            lock[0]   <= locked;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual1 <= 24'd0;
            lock[1]   <= 1'b0;
        end else if (clear) begin
            residual1 <= 24'd0;
            lock[1]   <= 1'b0;
        end else if (write1) begin
            residual1 <= residual;
            lock[1]   <= locked;
        end
    end

endmodule
