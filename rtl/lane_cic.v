// ----------------------------------------------------------------------
// lane_cic.v            Three-stage CIC for phase and frequency streams
// ----------------------------------------------------------------------

module lane_cic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    input  wire        clear,
    input  wire        stream_chan,
    input  wire        stream_frame,
    input  wire [23:0] stream_phase,
    input  wire [47:0] stream_freq,
    output reg         cic_valid,
    output reg  [47:0] cic_phase0,
    output reg  [47:0] cic_freq0,
    output reg  [47:0] cic_phase1,
    output reg  [47:0] cic_freq1
);

    localparam integer WIDTH = 70;

    // ------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] input_phase = {{(WIDTH-24){stream_phase[23]}}, stream_phase};
    wire [WIDTH-1:0] input_freq  = {{(WIDTH-48){stream_freq[47]}}, stream_freq};

    reg [WIDTH-1:0] integ1_phase0;
    reg [WIDTH-1:0] integ1_phase1;
    reg [WIDTH-1:0] integ1_freq0;
    reg [WIDTH-1:0] integ1_freq1;
    reg [WIDTH-1:0] integ2_phase0;
    reg [WIDTH-1:0] integ2_phase1;
    reg [WIDTH-1:0] integ2_freq0;
    reg [WIDTH-1:0] integ2_freq1;
    reg [WIDTH-1:0] integ3_phase0;
    reg [WIDTH-1:0] integ3_phase1;
    reg [WIDTH-1:0] integ3_freq0;
    reg [WIDTH-1:0] integ3_freq1;

    reg chan2;
    reg frame2;
    reg chan3;
    reg frame3;

    wire [WIDTH-1:0] sum1_phase = (stream_chan ? integ1_phase1 : integ1_phase0) + input_phase;
    wire [WIDTH-1:0] sum1_freq  = (stream_chan ? integ1_freq1 : integ1_freq0) + input_freq;
    wire [WIDTH-1:0] sum2_phase = chan2 ? integ2_phase1 + integ1_phase1 : integ2_phase0 + integ1_phase0;
    wire [WIDTH-1:0] sum2_freq  = chan2 ? integ2_freq1 + integ1_freq1 : integ2_freq0 + integ1_freq0;
    wire [WIDTH-1:0] sum3_phase = chan3 ? integ3_phase1 + integ2_phase1 : integ3_phase0 + integ2_phase0;
    wire [WIDTH-1:0] sum3_freq  = chan3 ? integ3_freq1 + integ2_freq1 : integ3_freq0 + integ2_freq0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ1_phase0 <= {WIDTH{1'b0}};
            integ1_phase1 <= {WIDTH{1'b0}};
            integ1_freq0  <= {WIDTH{1'b0}};
            integ1_freq1  <= {WIDTH{1'b0}};
            chan2         <= 1'b0;
            frame2        <= 1'b0;
        end else if (clear) begin
            integ1_phase0 <= {WIDTH{1'b0}};
            integ1_phase1 <= {WIDTH{1'b0}};
            integ1_freq0  <= {WIDTH{1'b0}};
            integ1_freq1  <= {WIDTH{1'b0}};
            chan2         <= 1'b0;
            frame2        <= 1'b0;
        end else if (advance) begin
            chan2  <= stream_chan;
            frame2 <= stream_frame;
            if (stream_chan) begin
                integ1_phase1 <= sum1_phase;
                integ1_freq1  <= sum1_freq;
            end else begin
                integ1_phase0 <= sum1_phase;
                integ1_freq0  <= sum1_freq;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ2_phase0 <= {WIDTH{1'b0}};
            integ2_phase1 <= {WIDTH{1'b0}};
            integ2_freq0  <= {WIDTH{1'b0}};
            integ2_freq1  <= {WIDTH{1'b0}};
            chan3         <= 1'b0;
            frame3        <= 1'b0;
        end else if (clear) begin
            integ2_phase0 <= {WIDTH{1'b0}};
            integ2_phase1 <= {WIDTH{1'b0}};
            integ2_freq0  <= {WIDTH{1'b0}};
            integ2_freq1  <= {WIDTH{1'b0}};
            chan3         <= 1'b0;
            frame3        <= 1'b0;
        end else if (advance) begin
            chan3  <= chan2;
            frame3 <= frame2;
            if (chan2) begin
                integ2_phase1 <= sum2_phase;
                integ2_freq1  <= sum2_freq;
            end else begin
                integ2_phase0 <= sum2_phase;
                integ2_freq0  <= sum2_freq;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ3_phase0 <= {WIDTH{1'b0}};
            integ3_phase1 <= {WIDTH{1'b0}};
            integ3_freq0  <= {WIDTH{1'b0}};
            integ3_freq1  <= {WIDTH{1'b0}};
        end else if (clear) begin
            integ3_phase0 <= {WIDTH{1'b0}};
            integ3_phase1 <= {WIDTH{1'b0}};
            integ3_freq0  <= {WIDTH{1'b0}};
            integ3_freq1  <= {WIDTH{1'b0}};
        end else if (advance) begin
            if (chan3) begin
                integ3_phase1 <= sum3_phase;
                integ3_freq1  <= sum3_freq;
            end else begin
                integ3_phase0 <= sum3_phase;
                integ3_freq0  <= sum3_freq;
            end
        end
    end

    // ------------------------------------------------------------------
    // Comb sequence
    // ------------------------------------------------------------------

    // Snapshot order is phase 0, frequency 0, phase 1, frequency 1. Each
    // word is overwritten by its own comb result once its third stage is done.
    reg [WIDTH-1:0] snapshot0;
    reg [WIDTH-1:0] snapshot1;
    reg [WIDTH-1:0] snapshot2;
    reg [WIDTH-1:0] snapshot3;
    reg [WIDTH-1:0] comb_work;
    reg             comb_busy;
    reg             comb_final;
    reg [1:0]       comb_stream;
    reg [1:0]       comb_stage;

    wire snapshot_take = advance & frame3;
    wire comb_step     = advance & comb_busy & ~comb_final;
    wire comb_done     = advance & comb_busy & comb_final;

    wire [4*WIDTH-1:0] snapshot_bus = {snapshot3, snapshot2, snapshot1, snapshot0};
    wire [WIDTH-1:0]   snapshot_sel = snapshot_bus[comb_stream*WIDTH +: WIDTH];

    wire [3:0]          delay_index = {comb_stage, comb_stream};
    wire [12*WIDTH-1:0] delay_bus;
    wire [WIDTH-1:0]    delay_sel   = delay_bus[delay_index*WIDTH +: WIDTH];

    wire [WIDTH-1:0] comb_operand = (comb_stage == 2'd0) ? snapshot_sel : comb_work;
    wire [WIDTH-1:0] comb_result  = comb_operand - delay_sel;

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : g_delay
            reg [WIDTH-1:0] delay_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    delay_q <= {WIDTH{1'b0}};
                else if (clear)
                    delay_q <= {WIDTH{1'b0}};
                else if (comb_step && delay_index == index)
                    delay_q <= comb_operand;
            end

            assign delay_bus[index*WIDTH +: WIDTH] = delay_q;
        end
    endgenerate

    wire store_result = comb_step & (comb_stage == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot0 <= {WIDTH{1'b0}};
            snapshot1 <= {WIDTH{1'b0}};
            snapshot2 <= {WIDTH{1'b0}};
            snapshot3 <= {WIDTH{1'b0}};
        end else if (clear) begin
            snapshot0 <= {WIDTH{1'b0}};
            snapshot1 <= {WIDTH{1'b0}};
            snapshot2 <= {WIDTH{1'b0}};
            snapshot3 <= {WIDTH{1'b0}};
        end else if (snapshot_take) begin
            snapshot0 <= integ3_phase0;
            snapshot1 <= integ3_freq0;
            snapshot2 <= integ3_phase1;
            snapshot3 <= integ3_freq1;
        end else if (store_result) begin
            if (comb_stream == 2'd0)
                snapshot0 <= comb_result;
            if (comb_stream == 2'd1)
                snapshot1 <= comb_result;
            if (comb_stream == 2'd2)
                snapshot2 <= comb_result;
            if (comb_stream == 2'd3)
                snapshot3 <= comb_result;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_work   <= {WIDTH{1'b0}};
            comb_busy   <= 1'b0;
            comb_final  <= 1'b0;
            comb_stream <= 2'd0;
            comb_stage  <= 2'd0;
        end else if (clear) begin
            comb_work   <= {WIDTH{1'b0}};
            comb_busy   <= 1'b0;
            comb_final  <= 1'b0;
            comb_stream <= 2'd0;
            comb_stage  <= 2'd0;
        end else if (snapshot_take) begin
            comb_busy   <= 1'b1;
            comb_final  <= 1'b0;
            comb_stream <= 2'd0;
            comb_stage  <= 2'd0;
        end else if (comb_done) begin
            comb_busy   <= 1'b0;
            comb_final  <= 1'b0;
        end else if (comb_step) begin
            comb_work <= comb_result;
            if (comb_stage == 2'd2) begin
                comb_stage <= 2'd0;
                if (comb_stream == 2'd3)
                    comb_final <= 1'b1;
                else
                    comb_stream <= comb_stream + 2'd1;
            end else begin
                comb_stage <= comb_stage + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cic_phase0 <= 48'd0;
            cic_freq0  <= 48'd0;
            cic_phase1 <= 48'd0;
            cic_freq1  <= 48'd0;
        end else if (clear) begin
            cic_phase0 <= 48'd0;
            cic_freq0  <= 48'd0;
            cic_phase1 <= 48'd0;
            cic_freq1  <= 48'd0;
        end else if (comb_done) begin
            cic_phase0 <= snapshot0[WIDTH-1:22];
            cic_freq0  <= snapshot1[WIDTH-1:22];
            cic_phase1 <= snapshot2[WIDTH-1:22];
            cic_freq1  <= snapshot3[WIDTH-1:22];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cic_valid <= 1'b0;
        else
            cic_valid <= comb_done;
    end

endmodule
