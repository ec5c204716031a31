// ----------------------------------------------------------------------
// lane_cic.v            Three-stage CIC for phase and frequency streams
// ----------------------------------------------------------------------

module lane_cic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    input  wire        clear,
    input  wire        stream_frame,
    input  wire [23:0] stream_phase,
    input  wire [47:0] stream_freq,
    output reg         cic_valid,
    output reg  [47:0] cic_phase0,
    output reg  [47:0] cic_freq0,
    output reg  [47:0] cic_phase1,
    output reg  [47:0] cic_freq1
);

    localparam integer WIDTH       = 70;
    localparam integer PHASE_WIDTH = 46;

    // ------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------

    // Each integrator pair rotates every enabled cycle. The "next" word
    // belongs to the channel that the stage serves in this cycle, the
    // "last" word to the channel that it has just served, which is
    // exactly the operand the following stage needs. This relies on the
    // channels alternating in every enabled cycle.
    // The phase stream is at most 2^23 in magnitude, so its comb results
    // fit 46 bits and the upper bits of 70-bit arithmetic are copies of
    // bit 45. Its integrators are kept 46 bits wide, and its outputs are
    // sign-extended from bit 45, since the shared 70-bit comb leaves
    // their upper bits undefined.
    wire [PHASE_WIDTH-1:0] input_phase = {{(PHASE_WIDTH-24){stream_phase[23]}}, stream_phase};
    wire [WIDTH-1:0] input_freq  = {{(WIDTH-48){stream_freq[47]}}, stream_freq};

    reg [PHASE_WIDTH-1:0] integ1_phase_next;
    reg [PHASE_WIDTH-1:0] integ1_phase_last;
    reg [WIDTH-1:0] integ1_freq_next;
    reg [WIDTH-1:0] integ1_freq_last;
    reg [PHASE_WIDTH-1:0] integ2_phase_next;
    reg [PHASE_WIDTH-1:0] integ2_phase_last;
    reg [WIDTH-1:0] integ2_freq_next;
    reg [WIDTH-1:0] integ2_freq_last;
    reg [PHASE_WIDTH-1:0] integ3_phase_next;
    reg [PHASE_WIDTH-1:0] integ3_phase_last;
    reg [WIDTH-1:0] integ3_freq_next;
    reg [WIDTH-1:0] integ3_freq_last;
    reg             frame2;
    reg             frame3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ1_phase_next <= {PHASE_WIDTH{1'b0}};
            integ1_phase_last <= {PHASE_WIDTH{1'b0}};
            integ1_freq_next  <= {WIDTH{1'b0}};
            integ1_freq_last  <= {WIDTH{1'b0}};
            integ2_phase_next <= {PHASE_WIDTH{1'b0}};
            integ2_phase_last <= {PHASE_WIDTH{1'b0}};
            integ2_freq_next  <= {WIDTH{1'b0}};
            integ2_freq_last  <= {WIDTH{1'b0}};
            integ3_phase_next <= {PHASE_WIDTH{1'b0}};
            integ3_phase_last <= {PHASE_WIDTH{1'b0}};
            integ3_freq_next  <= {WIDTH{1'b0}};
            integ3_freq_last  <= {WIDTH{1'b0}};
            frame2            <= 1'b0;
            frame3            <= 1'b0;
        end else if (clear) begin
            integ1_phase_next <= {PHASE_WIDTH{1'b0}};
            integ1_phase_last <= {PHASE_WIDTH{1'b0}};
            integ1_freq_next  <= {WIDTH{1'b0}};
            integ1_freq_last  <= {WIDTH{1'b0}};
            integ2_phase_next <= {PHASE_WIDTH{1'b0}};
            integ2_phase_last <= {PHASE_WIDTH{1'b0}};
            integ2_freq_next  <= {WIDTH{1'b0}};
            integ2_freq_last  <= {WIDTH{1'b0}};
            integ3_phase_next <= {PHASE_WIDTH{1'b0}};
            integ3_phase_last <= {PHASE_WIDTH{1'b0}};
            integ3_freq_next  <= {WIDTH{1'b0}};
            integ3_freq_last  <= {WIDTH{1'b0}};
            frame2            <= 1'b0;
            frame3            <= 1'b0;
        end else if (advance) begin
            integ1_phase_next <= integ1_phase_last;
            integ1_phase_last <= integ1_phase_next + input_phase;
            integ1_freq_next  <= integ1_freq_last;
            integ1_freq_last  <= integ1_freq_next + input_freq;
            integ2_phase_next <= integ2_phase_last;
            integ2_phase_last <= integ2_phase_next + integ1_phase_last;
            integ2_freq_next  <= integ2_freq_last;
            integ2_freq_last  <= integ2_freq_next + integ1_freq_last;
            integ3_phase_next <= integ3_phase_last;
            integ3_phase_last <= integ3_phase_next + integ2_phase_last;
            integ3_freq_next  <= integ3_freq_last;
            integ3_freq_last  <= integ3_freq_next + integ2_freq_last;
            frame2            <= stream_frame;
            frame3            <= frame2;
        end
    end

    // ------------------------------------------------------------------
    // Comb sequence
    // ------------------------------------------------------------------

    // The snapshot is taken when the frame-start sample reaches the third
    // integrator, whose "next" words then still hold channel 0 up to the
    // end of the previous frame. It rotates once per stream, and each
    // comb result enters at its tail, so that after the fourth stream it
    // holds the results in stream order (phase 0, frequency 0, phase 1,
    // frequency 1).
    reg [WIDTH-1:0] snapshot [0:3];
    reg [WIDTH-1:0] comb_delay [0:11];
    reg [WIDTH-1:0] comb_work;
    reg             comb_busy;
    reg             comb_final;
    reg             comb_fresh;
    reg [1:0]       comb_stream;
    reg [1:0]       comb_stage;

    wire snapshot_take = advance & frame3;
    wire comb_step     = advance & comb_busy & ~comb_final;
    wire comb_done     = advance & comb_busy & comb_final;
    wire stream_done   = comb_step & (comb_stage == 2'd2);

    wire [WIDTH-1:0] comb_operand = (comb_stage == 2'd0) ? snapshot[0] : comb_work;
    wire [WIDTH-1:0] comb_delayed = comb_fresh ? {WIDTH{1'b0}} : comb_delay[0];
    wire [WIDTH-1:0] comb_result  = comb_operand - comb_delayed;

    integer slot;

    // The delays form one ring that turns once per subtraction, so every
    // subtraction finds its own delay word at the head, twelve steps on.
    // A start does not clear the ring. The delays read as zero instead
    // until the first comb sequence after it has rewritten every word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 12; slot = slot + 1)
                comb_delay[slot] <= {WIDTH{1'b0}};
        end else if (comb_step) begin
            for (slot = 0; slot < 11; slot = slot + 1)
                comb_delay[slot] <= comb_delay[slot+1];
            comb_delay[11] <= comb_operand;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1)
                snapshot[slot] <= {WIDTH{1'b0}};
        end else if (snapshot_take) begin
            snapshot[0] <= {{(WIDTH-PHASE_WIDTH){integ3_phase_next[PHASE_WIDTH-1]}}, integ3_phase_next};
            snapshot[1] <= integ3_freq_next;
            snapshot[2] <= {{(WIDTH-PHASE_WIDTH){integ3_phase_last[PHASE_WIDTH-1]}}, integ3_phase_last};
            snapshot[3] <= integ3_freq_last;
        end else if (stream_done) begin
            for (slot = 0; slot < 3; slot = slot + 1)
                snapshot[slot] <= snapshot[slot+1];
            snapshot[3] <= comb_result;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            comb_fresh <= 1'b1;
        else if (clear)
            comb_fresh <= 1'b1;
        else if (comb_done)
            comb_fresh <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_work   <= {WIDTH{1'b0}};
            comb_busy   <= 1'b0;
            comb_final  <= 1'b0;
            comb_stream <= 2'd0;
            comb_stage  <= 2'd0;
        end else if (clear) begin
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
        end else if (comb_done) begin
            cic_phase0 <= {{(WIDTH-PHASE_WIDTH){snapshot[0][PHASE_WIDTH-1]}}, snapshot[0][PHASE_WIDTH-1:22]};
            cic_freq0  <= snapshot[1][WIDTH-1:22];
            cic_phase1 <= {{(WIDTH-PHASE_WIDTH){snapshot[2][PHASE_WIDTH-1]}}, snapshot[2][PHASE_WIDTH-1:22]};
            cic_freq1  <= snapshot[3][WIDTH-1:22];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cic_valid <= 1'b0;
        else
            cic_valid <= comb_done;
    end

endmodule
