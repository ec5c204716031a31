// ----------------------------------------------------------------------
// dec_engine.v          Shared-MAC three-stage polyphase FIR decimator
// ----------------------------------------------------------------------

module dec_engine #(
    parameter NSTREAMS = 24
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_valid,
    input  wire [55:0] frame_stamp,
    output reg  [4:0]  in_select,
    input  wire [47:0] in_data,

    input  wire [1:0]  rec_stage,
    output reg         out_valid,
    output reg         out_first,
    output reg  [1:0]  out_stage,
    output reg  [55:0] out_stamp,
    output reg  [4:0]  out_stream,
    output reg  [47:0] out_data,

    input  wire        coef_req,
    input  wire        coef_write,
    input  wire [7:0]  coef_addr,
    input  wire [15:0] coef_wdata,
    output reg  [15:0] coef_rdata,
    output reg         coef_ack,

    output reg         overflow,
    output wire        empty
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam [5:0] STREAMS    = NSTREAMS;
    localparam [4:0] LAST       = NSTREAMS - 1;
    localparam [2:0] QUOTA2     = (NSTREAMS <= 24) ? 3'd3 : 3'd4;
    localparam [7:0] LIST2_BASE = 8'd128;
    localparam [7:0] LIST3_BASE = 8'd160;
    localparam [7:0] COEF2_BASE = 8'd40;
    localparam [7:0] COEF3_BASE = 8'd120;
    localparam [9:0] DRAIN_DUE  = 10'd599;
    localparam [9:0] DRAIN_NEXT = 10'd300;

    localparam [1:0] B_IDLE = 2'd0;
    localparam [1:0] B_NEXT = 2'd1;
    localparam [1:0] B_WAIT = 2'd2;
    localparam [1:0] B_MAC  = 2'd3;

    // Operation word carried down the pipeline
    localparam OP_W      = 22;
    localparam OP_MAC    = 21;
    localparam OP_FETCH  = 20;
    localparam OP_FIR_H  = 19;
    localparam OP_FIR_L  = 18;
    localparam OP_FIRST  = 17;
    localparam OP_LAST   = 16;
    localparam OP_CLAIM  = 15;
    localparam OP_APB    = 14;
    localparam OP_ADDR_H = 13;
    localparam OP_ADDR_L = 6;
    localparam OP_STRM_H = 5;
    localparam OP_STRM_L = 1;
    localparam OP_LANE_A = 0;

    // ------------------------------------------------------------------
    // Frame control
    // ------------------------------------------------------------------

    reg        frame_pending;
    reg [55:0] pending_stamp;
    reg [1:0]  pending_rec_stage;
    reg        frame_busy;
    reg        drain;
    reg [9:0]  quiet_cycles;
    reg [55:0] current_stamp;
    reg        a_done;
    reg [1:0]  b_state;
    reg [2:0]  b_tap;
    reg        turn_b;
    reg        rec_active;
    wire       pipe_active;
    wire       output_in_flight;
    wire       work_waiting;

    // A frame that arrives during a drain frame cuts it short. The new frame
    // starts once the output of the entry in work has retired, and the rest
    // of that entry's slot-B operations overlap the new frame.
    wire drain_cut     = drain & frame_pending;
    wire drain_release = frame_busy & drain_cut & (b_state != B_WAIT) &
                         ~((b_state == B_MAC) & (b_tap == 3'd0)) & ~output_in_flight;

    wire frame_start = frame_pending & (~frame_busy | drain_release);
    wire drain_start = ~frame_valid & ~frame_pending & ~frame_busy &
                       (quiet_cycles == DRAIN_DUE) & work_waiting;
    wire work_start  = frame_start | drain_start;
    wire b_done      = (b_state == B_IDLE);
    wire frame_end   = frame_busy & a_done & b_done & ~pipe_active;

    // A drain frame starts with the pipeline empty, so slot B can take the
    // next cycle. This makes the entries that a cut drain frame keeps depend
    // only on the cycles from its start to the cutting frame_valid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            turn_b <= 1'b0;
        else if (drain_start)
            turn_b <= 1'b1;
        else
            turn_b <= ~turn_b;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending     <= 1'b0;
            pending_stamp     <= 56'd0;
            pending_rec_stage <= 2'd0;
        end else if (frame_valid) begin
            frame_pending     <= 1'b1;
            pending_stamp     <= frame_stamp;
            pending_rec_stage <= rec_stage;
        end else if (frame_start) begin
            frame_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy    <= 1'b0;
            drain         <= 1'b0;
            current_stamp <= 56'd0;
        end else if (frame_start) begin
            frame_busy    <= 1'b1;
            drain         <= 1'b0;
            current_stamp <= pending_stamp;
        end else if (drain_start) begin
            frame_busy    <= 1'b1;
            drain         <= 1'b1;
        end else if (frame_end) begin
            frame_busy    <= 1'b0;
            drain         <= 1'b0;
        end
    end

    // The first drain frame waits 600 cycles after frame_valid, so enable
    // gaps of less than a frame in total never start one between frames.
    // Later drain frames follow every 300 cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet_cycles <= 10'd0;
        else if (frame_valid)
            quiet_cycles <= 10'd0;
        else if (drain_start)
            quiet_cycles <= DRAIN_NEXT;
        else if (quiet_cycles != DRAIN_DUE)
            quiet_cycles <= quiet_cycles + 10'd1;
    end

    // ------------------------------------------------------------------
    // Stage counters
    // ------------------------------------------------------------------

    // FIR1 advances once a frame, FIR2 and FIR3 once per round of streams
    reg [3:0] phase1;
    reg [1:0] group1;
    reg       fresh1;
    reg [3:0] phase2;
    reg [2:0] group2;
    reg       fresh2;
    reg [2:0] phase3;
    reg [2:0] group3;
    reg       fresh3;

    // ------------------------------------------------------------------
    // Pending lists
    // ------------------------------------------------------------------

    reg [5:0]  list2_written;
    reg [5:0]  list2_read;
    reg [5:0]  list3_written;
    reg [5:0]  list3_read;
    reg [55:0] list2_stamp;
    reg [55:0] list3_stamp;

    wire [5:0] list2_pending = list2_written - list2_read;
    wire [5:0] list3_pending = list3_written - list3_read;
    wire       list2_ready   = (list2_read < list2_written);
    wire       list3_ready   = (list3_read < list3_written);

    // ------------------------------------------------------------------
    // Frame quotas
    // ------------------------------------------------------------------

    wire [5:0] fir1_completes = (frame_start & (phase1 == 4'd9)) ? STREAMS : 6'd0;
    wire [5:0] list2_avail    = list2_pending + fir1_completes;
    wire [2:0] quota2_now     = (list2_avail < {3'd0, QUOTA2}) ? list2_avail[2:0] : QUOTA2;
    wire       fir2_completes = (phase2 == 4'd9) & (quota2_now != 3'd0);
    wire       quota3_now     = (list3_pending != 6'd0) | fir2_completes;

    // ------------------------------------------------------------------
    // Pipeline stage registers
    // ------------------------------------------------------------------

    reg [OP_W-1:0] op0;
    reg [OP_W-1:0] op1;
    reg [OP_W-1:0] op2;
    reg [OP_W-1:0] op3;
    reg [OP_W-1:0] op4;
    reg [OP_W-1:0] op5;
    reg [OP_W-1:0] op6;
    reg [OP_W-1:0] op7;
    reg [OP_W-1:0] op8;
    reg [OP_W-1:0] op9;
    reg [7:0]      op0_coef;

    assign pipe_active = op0[OP_MAC] | op0[OP_FETCH] |
                         op1[OP_MAC] | op1[OP_FETCH] |
                         op2[OP_MAC] | op2[OP_FETCH] |
                         op3[OP_MAC] | op3[OP_FETCH] |
                         op4[OP_MAC] | op4[OP_FETCH] |
                         op5[OP_MAC] | op5[OP_FETCH] |
                         op6[OP_MAC] | op6[OP_FETCH] |
                         op7[OP_MAC] | op7[OP_FETCH] |
                         op8[OP_FETCH] |
                         op9[OP_FETCH];

    assign output_in_flight = op0[OP_LAST] | op1[OP_LAST] | op2[OP_LAST] | op3[OP_LAST] |
                              op4[OP_LAST] | op5[OP_LAST] | op6[OP_LAST] | op7[OP_LAST];

    // ------------------------------------------------------------------
    // Issue slot A: FIR1
    // ------------------------------------------------------------------

    reg [4:0] a_stream;
    reg [1:0] a_tap;

    // A slot-B operation that uses u_fir_sum0 in its cycle 7 would meet the
    // cycle-2 read of the slot-A issue five cycles later, so that issue waits.
    wire a_blocked = op4[OP_CLAIM];
    wire a_issue   = ~turn_b & frame_busy & ~a_done & ~a_blocked;

    wire [5:0] a_k_tens  = {a_tap, 3'd0} + {2'd0, a_tap, 1'b0};
    wire [5:0] a_k       = a_k_tens + 6'd9 - {2'd0, phase1};
    wire [1:0] a_slot    = group1 + a_tap;
    wire       a_first   = fresh1 | ((a_tap == 2'd3) & (phase1 == 4'd0));
    wire       a_last    = (a_tap == 2'd0) & (phase1 == 4'd9);
    wire [7:0] a_addr    = {1'b0, a_stream, a_slot};
    wire       a_final   = (a_stream == LAST) & (a_tap == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_stream <= 5'd0;
            a_tap    <= 2'd0;
            a_done   <= 1'b1;
        end else if (frame_start) begin
            a_stream <= 5'd0;
            a_tap    <= 2'd0;
            a_done   <= 1'b0;
        end else if (a_issue) begin
            a_tap <= a_tap + 2'd1;
            if (a_tap == 2'd3)
                a_stream <= a_stream + 5'd1;
            if (a_final)
                a_done <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase1 <= 4'd0;
            group1 <= 2'd0;
            fresh1 <= 1'b1;
        end else if (a_issue & a_final) begin
            fresh1 <= 1'b0;
            if (phase1 == 4'd9) begin
                phase1 <= 4'd0;
                group1 <= group1 + 2'd1;
            end else begin
                phase1 <= phase1 + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue slot B: list fetch, FIR2 and FIR3
    // ------------------------------------------------------------------

    reg [2:0] b_left2;
    reg       b_left3;
    reg       b_fir3;
    reg [4:0] b_stream;
    reg [1:0] b_wait;
    reg [3:0] b_phase;
    reg [2:0] b_group;
    reg       b_fresh;

    wire b_turn      = turn_b;
    wire b_fetch2    = b_turn & (b_state == B_NEXT) & (b_left2 != 3'd0) & list2_ready & ~drain_cut;
    wire b_fetch3    = b_turn & (b_state == B_NEXT) & (b_left2 == 3'd0) & b_left3 & list3_ready & ~drain_cut;
    wire b_fetch     = b_fetch2 | b_fetch3;
    wire b_finish    = b_turn & (b_state == B_NEXT) & (b_left2 == 3'd0) & ~b_left3;
    wire b_issue     = b_turn & (b_state == B_MAC);
    wire b_unfetch   = drain_cut & (b_state == B_WAIT);
    wire b_begin     = b_turn & (b_state == B_WAIT) & (b_wait == 2'd0);

    wire [6:0] b_k_tens  = {1'b0, b_tap, 3'd0} + {3'd0, b_tap, 1'b0};
    wire [6:0] b_k_fives = {2'd0, b_tap, 2'd0} + {4'd0, b_tap};
    wire [6:0] b_k       = b_fir3 ? (b_k_fives + 7'd4 - {3'd0, b_phase})
                                  : (b_k_tens + 7'd9 - {3'd0, b_phase});
    wire [2:0] b_slot    = b_group + b_tap;
    wire [3:0] b_end     = b_fir3 ? 4'd4 : 4'd9;
    wire       b_first   = b_fresh | ((b_tap == 3'd7) & (b_phase == 4'd0));
    wire       b_last    = (b_tap == 3'd0) & (b_phase == b_end);
    wire [7:0] b_addr    = {b_stream, b_slot};
    wire [7:0] b_coef    = (b_fir3 ? COEF3_BASE : COEF2_BASE) + {1'b0, b_k};
    wire       b_round   = (b_stream == LAST) & (b_tap == 3'd0);

    // An entry keeps the stage counters it started with, and the counters
    // move on at its first operation, so that quotas taken while the rest
    // of the entry is still in work already see them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_phase <= 4'd0;
            b_group <= 3'd0;
            b_fresh <= 1'b0;
        end else if (b_begin) begin
            b_phase <= b_fir3 ? {1'b0, phase3} : phase2;
            b_group <= b_fir3 ? group3 : group2;
            b_fresh <= b_fir3 ? fresh3 : fresh2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_state  <= B_IDLE;
            b_left2  <= 3'd0;
            b_left3  <= 1'b0;
            b_fir3   <= 1'b0;
            b_stream <= 5'd0;
            b_tap    <= 3'd0;
            b_wait   <= 2'd0;
        end else begin
            if (b_turn) begin
                case (b_state)
                    B_NEXT: begin
                        if (b_fetch2) begin
                            b_left2  <= b_left2 - 3'd1;
                            b_fir3   <= 1'b0;
                            b_stream <= list2_read[4:0];
                            b_wait   <= 2'd3;
                            b_state  <= B_WAIT;
                        end else if (b_fetch3) begin
                            b_left3  <= 1'b0;
                            b_fir3   <= 1'b1;
                            b_stream <= list3_read[4:0];
                            b_wait   <= 2'd3;
                            b_state  <= B_WAIT;
                        end else if (b_finish) begin
                            b_state  <= B_IDLE;
                        end
                    end
                    B_WAIT: begin
                        b_wait <= b_wait - 2'd1;
                        if (b_wait == 2'd0) begin
                            b_tap   <= 3'd0;
                            b_state <= B_MAC;
                        end
                    end
                    B_MAC: begin
                        b_tap <= b_tap + 3'd1;
                        if (b_tap == 3'd7)
                            b_state <= B_NEXT;
                    end
                    default: begin
                        b_state <= B_IDLE;
                    end
                endcase
            end

            // Cut drain: drop the rest of its quota and give back an entry
            // that has been fetched but has not started.
            if (drain_cut) begin
                b_left2 <= 3'd0;
                b_left3 <= 1'b0;
            end
            if (b_unfetch)
                b_state <= B_IDLE;

            // An entry that overlaps the new frame runs on to its end
            if (work_start) begin
                b_left2 <= quota2_now;
                b_left3 <= quota3_now;
                if (b_state != B_MAC)
                    b_state <= B_NEXT;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase2 <= 4'd0;
            group2 <= 3'd0;
            fresh2 <= 1'b1;
            phase3 <= 3'd0;
            group3 <= 3'd0;
            fresh3 <= 1'b1;
        end else if (b_issue & b_round) begin
            if (b_fir3) begin
                fresh3 <= 1'b0;
                if (phase3 == 3'd4) begin
                    phase3 <= 3'd0;
                    group3 <= group3 + 3'd1;
                end else begin
                    phase3 <= phase3 + 3'd1;
                end
            end else begin
                fresh2 <= 1'b0;
                if (phase2 == 4'd9) begin
                    phase2 <= 4'd0;
                    group2 <= group2 + 3'd1;
                end else begin
                    phase2 <= phase2 + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Coefficient port from APB
    // ------------------------------------------------------------------

    reg        coef_busy;
    reg        apb_write;
    reg [7:0]  apb_addr;
    reg [15:0] apb_wdata;

    wire issue_mac  = a_issue | b_issue;
    wire apb_accept = coef_req & ~coef_busy & ~issue_mac;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            coef_busy <= 1'b0;
        else if (apb_accept)
            coef_busy <= 1'b1;
        else if (coef_ack)
            coef_busy <= 1'b0;
    end

    // The registers on the ports of u_fir_coef are cleared on a clock edge,
    // and the reset of this unit is asserted on one, so the memory never
    // sees them change between two edges, whenever a core reset arrives.
    always @(posedge clk) begin
        if (!rst_n) begin
            apb_write <= 1'b0;
            apb_addr  <= 8'd0;
            apb_wdata <= 16'd0;
        end else if (apb_accept) begin
            apb_write <= coef_write;
            apb_addr  <= coef_addr;
            apb_wdata <= coef_wdata;
        end
    end

    // ------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------

    reg [OP_W-1:0] op_next;
    reg [7:0]      coef_next;

    always @(*) begin
        op_next   = {OP_W{1'b0}};
        coef_next = 8'd0;
        if (a_issue) begin
            op_next[OP_MAC]                 = 1'b1;
            op_next[OP_FIR_H:OP_FIR_L]      = 2'd1;
            op_next[OP_FIRST]               = a_first;
            op_next[OP_LAST]                = a_last;
            op_next[OP_ADDR_H:OP_ADDR_L]    = a_addr;
            op_next[OP_STRM_H:OP_STRM_L]    = a_stream;
            op_next[OP_LANE_A]              = 1'b1;
            coef_next                       = {2'd0, a_k};
        end else if (b_issue) begin
            op_next[OP_MAC]                 = 1'b1;
            op_next[OP_FIR_H:OP_FIR_L]      = b_fir3 ? 2'd3 : 2'd2;
            op_next[OP_FIRST]               = b_first;
            op_next[OP_LAST]                = b_last;
            op_next[OP_CLAIM]               = b_last & ~b_fir3;
            op_next[OP_ADDR_H:OP_ADDR_L]    = b_addr;
            op_next[OP_STRM_H:OP_STRM_L]    = b_stream;
            coef_next                       = b_coef;
        end else if (b_fetch) begin
            op_next[OP_FETCH]               = 1'b1;
            op_next[OP_FIR_H:OP_FIR_L]      = b_fetch3 ? 2'd3 : 2'd2;
            op_next[OP_CLAIM]               = 1'b1;
            op_next[OP_STRM_H:OP_STRM_L]    = b_fetch3 ? list3_read[4:0] : list2_read[4:0];
        end
        if (apb_accept)
            op_next[OP_APB]                 = 1'b1;
    end

    // op0 and op0_coef drive the ports of u_fir_coef, so they are cleared
    // on a clock edge as the registers of the host access are.
    always @(posedge clk) begin
        if (!rst_n) begin
            op0      <= {OP_W{1'b0}};
            op0_coef <= 8'd0;
        end else begin
            op0      <= op_next;
            op0_coef <= coef_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op1       <= {OP_W{1'b0}};
            op2       <= {OP_W{1'b0}};
            op3       <= {OP_W{1'b0}};
            op4       <= {OP_W{1'b0}};
            op5       <= {OP_W{1'b0}};
            op6       <= {OP_W{1'b0}};
            op7       <= {OP_W{1'b0}};
            op8       <= {OP_W{1'b0}};
            op9       <= {OP_W{1'b0}};
            in_select <= 5'd0;
        end else begin
            op1       <= op0;
            op2       <= op1;
            op3       <= op2;
            op4       <= op3;
            op5       <= op4;
            op6       <= op5;
            op7       <= op6;
            op8       <= op7;
            op9       <= op8;
            if (a_issue)
                in_select <= a_stream;
        end
    end

    // ------------------------------------------------------------------
    // Coefficient memory
    // ------------------------------------------------------------------

    wire [15:0] coef_dout;
    reg  [15:0] coef_q;

    sram_sp_256x16 u_fir_coef (
        .clk     (clk),
        .enable  (op0[OP_MAC] | op0[OP_APB]),
        .write   (op0[OP_APB] & apb_write),
        .addr    (op0[OP_APB] ? apb_addr : op0_coef),
        .wdata   (apb_wdata),
        .rdata   (coef_dout),
        .scan_en (scan_en)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            coef_q <= 16'd0;
        else
            coef_q <= coef_dout;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_rdata <= 16'd0;
            coef_ack   <= 1'b0;
        end else begin
            coef_ack <= op2[OP_APB];
            if (op2[OP_APB] & ~apb_write)
                coef_rdata <= coef_q;
        end
    end

    // ------------------------------------------------------------------
    // Sum memories
    // ------------------------------------------------------------------

    reg  [63:0] sum_q;
    wire [63:0] sum0_dout;
    wire [63:0] sum1_dout;
    wire [63:0] sum2_dout;
    reg  [63:0] sum0_q;
    reg  [63:0] sum1_q;
    reg  [63:0] sum2_q;

    wire [1:0] fir2_field = op2[OP_FIR_H:OP_FIR_L];
    wire [1:0] retire_stage = op7[OP_FIR_H:OP_FIR_L];
    wire [4:0] retire_stream    = op7[OP_STRM_H:OP_STRM_L];

    wire read0_a  = op2[OP_MAC] & (fir2_field == 2'd1);
    wire read1    = op2[OP_MAC] & (fir2_field == 2'd2);
    wire read2    = op2[OP_MAC] & (fir2_field == 2'd3);
    wire write0_a = op7[OP_MAC] & (retire_stage == 2'd1);
    wire write0_b = op7[OP_MAC] & (retire_stage == 2'd2) & op7[OP_LAST];
    wire read0_b  = op7[OP_FETCH];
    wire write1   = op7[OP_MAC] & (retire_stage == 2'd2) & ~op7[OP_LAST];
    wire write2   = op7[OP_MAC] & (retire_stage == 2'd3) & ~op7[OP_LAST];

    wire [7:0] list2_entry = LIST2_BASE + {3'd0, retire_stream};
    wire [7:0] list3_entry = LIST3_BASE + {3'd0, retire_stream};

    reg [7:0] sum0_addr;

    always @(*) begin
        if (read0_a)
            sum0_addr = op2[OP_ADDR_H:OP_ADDR_L];
        else if (write0_a & ~op7[OP_LAST])
            sum0_addr = op7[OP_ADDR_H:OP_ADDR_L];
        else if (write0_a | read0_b & (retire_stage == 2'd2))
            sum0_addr = list2_entry;
        else
            sum0_addr = list3_entry;
    end

    sram_sp_256x64 u_fir_sum0 (
        .clk     (clk),
        .enable  (read0_a | write0_a | write0_b | read0_b),
        .write   (write0_a | write0_b),
        .addr    (sum0_addr),
        .wdata   (sum_q),
        .rdata   (sum0_dout),
        .scan_en (scan_en)
    );

    sram_sp_256x64 u_fir_sum1 (
        .clk     (clk),
        .enable  (read1 | write1),
        .write   (write1),
        .addr    (read1 ? op2[OP_ADDR_H:OP_ADDR_L] : op7[OP_ADDR_H:OP_ADDR_L]),
        .wdata   (sum_q),
        .rdata   (sum1_dout),
        .scan_en (scan_en)
    );

    sram_sp_256x64 u_fir_sum2 (
        .clk     (clk),
        .enable  (read2 | write2),
        .write   (write2),
        .addr    (read2 ? op2[OP_ADDR_H:OP_ADDR_L] : op7[OP_ADDR_H:OP_ADDR_L]),
        .wdata   (sum_q),
        .rdata   (sum2_dout),
        .scan_en (scan_en)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum0_q <= 64'd0;
            sum1_q <= 64'd0;
            sum2_q <= 64'd0;
        end else begin
            sum0_q <= sum0_dout;
            sum1_q <= sum1_dout;
            sum2_q <= sum2_dout;
        end
    end

    // ------------------------------------------------------------------
    // Multiply-accumulate
    // ------------------------------------------------------------------

    reg  [47:0] b_data;
    reg  [47:0] multiplicand;
    wire [63:0] product;
    wire [47:0] fetch_value;

    dec_round u_fetch_round (
        .sum    (sum0_q),
        .result (fetch_value)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            b_data <= 48'd0;
        else if (op9[OP_FETCH])
            b_data <= fetch_value;
    end

    // Slot A data arrives from the registered stream mux one cycle after in_select.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            multiplicand <= 48'd0;
        else if (op1[OP_LANE_A])
            multiplicand <= in_data;
        else
            multiplicand <= b_data;
    end

    dec_multiply u_multiply (
        .clk     (clk),
        .rst_n   (rst_n),
        .data    (multiplicand),
        .coef    (coef_q),
        .product (product)
    );

    // Old sum, selected from the read registers
    wire [1:0] fir3_field = op3[OP_FIR_H:OP_FIR_L];
    reg        use_sum0;
    reg        use_sum1;
    reg        use_sum2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_sum0 <= 1'b0;
            use_sum1 <= 1'b0;
            use_sum2 <= 1'b0;
        end else begin
            use_sum0 <= ~op3[OP_FIRST] & (fir3_field == 2'd1);
            use_sum1 <= ~op3[OP_FIRST] & (fir3_field == 2'd2);
            use_sum2 <= ~op3[OP_FIRST] & (fir3_field == 2'd3);
        end
    end

    wire [63:0] old_sum = ({64{use_sum0}} & sum0_q) |
                          ({64{use_sum1}} & sum1_q) |
                          ({64{use_sum2}} & sum2_q);

    reg [63:0] old_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            old_q <= 64'd0;
        else
            old_q <= old_sum;
    end

    // Accumulate in two 32-bit halves
    wire [32:0] low_sum = {1'b0, old_q[31:0]} + {1'b0, product[31:0]};
    reg  [31:0] low_q;
    reg         carry_q;
    reg  [31:0] old_high_q;
    reg  [31:0] product_high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q          <= 32'd0;
            carry_q        <= 1'b0;
            old_high_q     <= 32'd0;
            product_high_q <= 32'd0;
        end else begin
            low_q          <= low_sum[31:0];
            carry_q        <= low_sum[32];
            old_high_q     <= old_q[63:32];
            product_high_q <= product[63:32];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_q <= 64'd0;
        else
            sum_q <= {old_high_q + product_high_q + {31'd0, carry_q}, low_q};
    end

    // ------------------------------------------------------------------
    // List bookkeeping
    // ------------------------------------------------------------------

    wire list2_new_round = write0_a & op7[OP_LAST] & (retire_stream == 5'd0);
    wire list2_push      = write0_a & op7[OP_LAST];
    wire list3_new_round = write0_b & (retire_stream == 5'd0);
    wire list3_push      = write0_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list2_written <= 6'd0;
            list2_read    <= 6'd0;
            list2_stamp   <= 56'd0;
        end else begin
            if (list2_new_round) begin
                list2_written <= 6'd1;
                list2_read    <= 6'd0;
                list2_stamp   <= current_stamp;
            end else begin
                if (list2_push)
                    list2_written <= list2_written + 6'd1;
                if (b_fetch2)
                    list2_read <= list2_read + 6'd1;
                else if (b_unfetch & ~b_fir3)
                    list2_read <= list2_read - 6'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list3_written <= 6'd0;
            list3_read    <= 6'd0;
            list3_stamp   <= 56'd0;
        end else begin
            if (list3_new_round) begin
                list3_written <= 6'd1;
                list3_read    <= 6'd0;
                list3_stamp   <= list2_stamp;
            end else begin
                if (list3_push)
                    list3_written <= list3_written + 6'd1;
                if (b_fetch3)
                    list3_read <= list3_read + 6'd1;
                else if (b_unfetch & b_fir3)
                    list3_read <= list3_read - 6'd1;
            end
        end
    end

    // A list round may only restart once the previous one was fully read,
    // and a frame may only arrive while no other frame is waiting.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overflow <= 1'b0;
        else if ((list2_new_round & (list2_read != list2_written)) |
                 (list3_new_round & (list3_read != list3_written)) |
                 (frame_valid & frame_pending & ~frame_start))
            overflow <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------

    reg [1:0] rec_active_stage;
    reg [1:0] rec_frame_stage;
    reg       rec_may_start;

    wire [47:0] output_value;

    dec_round u_output_round (
        .sum    (sum_q),
        .result (output_value)
    );

    wire finished   = op7[OP_MAC] & op7[OP_LAST];
    wire set_start  = finished & (retire_stream == 5'd0) & rec_may_start & (rec_frame_stage == retire_stage);
    wire set_member = finished & rec_active & (rec_active_stage == retire_stage);
    wire recorded   = set_start | set_member;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_frame_stage <= 2'd0;
            rec_may_start   <= 1'b0;
        end else if (frame_start) begin
            rec_frame_stage <= pending_rec_stage;
            rec_may_start   <= ~rec_active;
        end else if (drain_start) begin
            rec_may_start   <= ~rec_active;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_active       <= 1'b0;
            rec_active_stage <= 2'd0;
        end else if (recorded & (retire_stream == LAST)) begin
            rec_active       <= 1'b0;
        end else if (set_start) begin
            rec_active       <= 1'b1;
            rec_active_stage <= retire_stage;
        end
    end

    reg [55:0] set_stamp;

    always @(*) begin
        if (retire_stage == 2'd1)
            set_stamp = current_stamp;
        else if (retire_stage == 2'd2)
            set_stamp = list2_stamp;
        else
            set_stamp = list3_stamp;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_first  <= 1'b0;
            out_stage  <= 2'd0;
            out_stamp  <= 56'd0;
            out_stream <= 5'd0;
            out_data   <= 48'd0;
        end else begin
            out_valid <= recorded;
            out_first <= recorded & (retire_stream == 5'd0);
            if (recorded) begin
                out_stage  <= retire_stage;
                out_stamp  <= set_stamp;
                out_stream <= retire_stream;
                out_data   <= output_value;
            end
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    assign work_waiting = list2_ready | list3_ready | rec_active;

    assign empty = ~frame_pending & ~frame_busy & ~work_waiting &
                   ~coef_req & ~coef_busy;

endmodule
