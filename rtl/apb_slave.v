// ----------------------------------------------------------------------
// apb_slave.v           APB slave, APB-side registers and interrupt
// ----------------------------------------------------------------------

module apb_slave #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_hold,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [9:0]  request_word,
    output reg  [31:0] request_wdata,
    input  wire        answer_toggle,
    input  wire        answer_error,
    input  wire [31:0] answer_rdata,

    input  wire [8:0]  fifo_level,
    input  wire        head_valid,
    input  wire [63:0] head_record,
    output reg         fifo_pop,

    input  wire        acq_done_toggle,
    input  wire        overflow_toggle
);

    // ------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------

    localparam WORD_ID         = 10'd0;
    localparam WORD_FIFO_LEVEL = 10'd4;
    localparam WORD_IRQ_ENABLE = 10'd5;
    localparam WORD_IRQ_STATUS = 10'd6;
    localparam WORD_REC_LOW    = 10'd28;
    localparam WORD_REC_HIGH   = 10'd29;

    localparam [31:0] ID_VALUE = {16'h504D, 8'h01, 8'd0} | LANES;

    // ------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------

    reg [9:0]  pin_word;
    reg        pin_unaligned;
    reg        pin_sel;
    reg        pin_enable;
    reg        pin_write;
    reg [31:0] pin_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_word   <= 10'd0;
            pin_unaligned <= 1'b0;
            pin_sel    <= 1'b0;
            pin_enable <= 1'b0;
            pin_write  <= 1'b0;
            pin_wdata  <= 32'd0;
        end else begin
            pin_word   <= paddr[11:2];
            pin_unaligned <= |paddr[1:0];
            pin_sel    <= psel;
            pin_enable <= penable;
            pin_write  <= pwrite;
            pin_wdata  <= pwdata;
        end
    end

    // A transfer starts at its setup phase, or at its access phase when
    // the setup phase fell into the release of the APB reset. The flag
    // keeps a transfer from starting again once it has been answered.
    reg  responded;
    reg  [1:0] state;

    wire start = (state == 2'd0) & pin_sel & (~pin_enable | ~responded);

    // ------------------------------------------------------------------
    // Answer and event synchronizers
    // ------------------------------------------------------------------

    // Three stages, one more than the carried core reset.
    wire answer_meta;
    wire acq_done_meta;
    wire overflow_meta;
    reg  answer_sync;
    reg  acq_done_sync;
    reg  overflow_sync;
    reg  answer_seen;
    reg  acq_done_seen;
    reg  overflow_seen;

    sync_bit u_answer_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (answer_toggle),
        .q     (answer_meta)
    );

    sync_bit u_acq_done_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (acq_done_toggle),
        .q     (acq_done_meta)
    );

    sync_bit u_overflow_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (overflow_toggle),
        .q     (overflow_meta)
    );

    always @(posedge clk) begin
        answer_sync   <= answer_meta;
        acq_done_sync <= acq_done_meta;
        overflow_sync <= overflow_meta;
        answer_seen   <= answer_sync;
        acq_done_seen <= acq_done_sync;
        overflow_seen <= overflow_sync;
    end

    wire hold         = ~rst_n | core_hold;
    wire answer_new   = (answer_sync != answer_seen) & ~hold;
    wire acq_done_new = (acq_done_sync != acq_done_seen) & ~hold;
    wire overflow_new = (overflow_sync != overflow_seen) & ~hold;

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    reg [2:0] irq_enable;
    reg [2:0] irq_status;

    wire fifo_empty = (fifo_level == 9'd0);

    reg        local_access;
    reg        core_access;
    reg        record_access;
    reg [31:0] local_rdata;

    always @(*) begin
        local_access  = 1'b1;
        core_access   = 1'b0;
        record_access = 1'b0;
        local_rdata   = 32'd0;
        case (pin_word)
            WORD_ID:         local_rdata = ID_VALUE;
            WORD_FIFO_LEVEL: local_rdata = {23'd0, fifo_level};
            WORD_IRQ_ENABLE: local_rdata = {29'd0, irq_enable};
            WORD_IRQ_STATUS: local_rdata = {29'd0, irq_status};
            WORD_REC_LOW,
            WORD_REC_HIGH: begin
                local_access  = 1'b0;
                record_access = 1'b1;
            end
            10'd1, 10'd2, 10'd3, 10'd8, 10'd9, 10'd10, 10'd11, 10'd12, 10'd13,
            10'd14, 10'd15, 10'd16, 10'd17, 10'd18, 10'd20, 10'd21, 10'd24,
            10'd25, 10'd26, 10'd27: begin
                local_access = 1'b0;
                core_access  = 1'b1;
            end
            default:         local_access = 1'b0;
        endcase

        // An address that is not word aligned is unmapped.
        if (pin_unaligned) begin
            local_access  = 1'b0;
            core_access   = 1'b0;
            record_access = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_CORE   = 2'd1;
    localparam STATE_RECORD = 2'd2;

    wire record_high = (pin_word == WORD_REC_HIGH);
    wire local_write = start & local_access & pin_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            prdata         <= 32'd0;
            pready         <= 1'b0;
            pslverr        <= 1'b0;
            fifo_pop       <= 1'b0;
            request_toggle <= 1'b0;
        end else begin
            pready   <= 1'b0;
            pslverr  <= 1'b0;
            prdata   <= 32'd0;
            fifo_pop <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        if (local_access) begin
                            pready <= 1'b1;
                            prdata <= pin_write ? 32'd0 : local_rdata;
                        end else if (core_access & ~hold) begin
                            state          <= STATE_CORE;
                            request_toggle <= ~request_toggle;
                        end else if (record_access & ~pin_write & (fifo_empty | hold)) begin
                            pready  <= 1'b1;
                            pslverr <= 1'b1;
                        end else if (record_access & ~pin_write & head_valid) begin
                            pready   <= 1'b1;
                            prdata   <= record_high ? head_record[63:32] : head_record[31:0];
                            fifo_pop <= record_high;
                        end else if (record_access & ~pin_write) begin
                            state <= STATE_RECORD;
                        end else if (record_access) begin
                            pready <= 1'b1;
                        end else begin
                            pready  <= 1'b1;
                            pslverr <= 1'b1;
                        end
                    end
                end
                STATE_CORE: begin
                    if (core_hold) begin
                        state   <= STATE_IDLE;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (answer_new) begin
                        state   <= STATE_IDLE;
                        pready  <= 1'b1;
                        pslverr <= answer_error;
                        prdata  <= answer_rdata;
                    end
                end
                default: begin
                    if (fifo_empty | core_hold) begin
                        state   <= STATE_IDLE;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (head_valid) begin
                        state    <= STATE_IDLE;
                        pready   <= 1'b1;
                        prdata   <= record_high ? head_record[63:32] : head_record[31:0];
                        fifo_pop <= record_high;
                    end
                end
            endcase
        end
    end

    // The held request takes no reset. The core may be sampling it when
    // the APB reset falls, and only the toggle tells it when to look.
    wire request_load = start & core_access & ~hold;

    always @(posedge clk) begin
        if (request_load) begin
            request_write <= pin_write;
            request_word  <= pin_word;
            request_wdata <= pin_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            responded <= 1'b0;
        else if (start)
            responded <= 1'b1;
        else if (~pin_sel | ~pin_enable)
            responded <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Interrupt registers
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 3'd0;
            irq_status <= 3'd0;
            irq        <= 1'b0;
        end else begin
            if (local_write & (pin_word == WORD_IRQ_ENABLE))
                irq_enable <= pin_wdata[2:0];

            irq_status[0] <= ~fifo_empty;
            if (acq_done_new)
                irq_status[1] <= 1'b1;
            else if (local_write & (pin_word == WORD_IRQ_STATUS) & pin_wdata[1])
                irq_status[1] <= 1'b0;
            if (overflow_new)
                irq_status[2] <= 1'b1;
            else if (local_write & (pin_word == WORD_IRQ_STATUS) & pin_wdata[2])
                irq_status[2] <= 1'b0;

            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
