// ----------------------------------------------------------------------
// core_regs.v           Core register block and handshake answer side
// ----------------------------------------------------------------------

module core_regs #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 coef_rst_n,
    input  wire                 twid_rst_n,
    input  wire                 preset_hold,

    input  wire                 request_toggle,
    input  wire                 request_write,
    input  wire [9:0]           request_word,
    input  wire [31:0]          request_wdata,
    output reg                  answer_toggle,
    output reg                  answer_error,
    output reg  [31:0]          answer_rdata,

    output reg  [LANES-1:0]     ctrl_run,
    output reg  [1:0]           rec_stage,
    output reg  [23:0]          gain_kp,
    output reg  [23:0]          gain_ki,
    output reg  [3:0]           lp_shift,
    output reg  [4:0]           err_shift,
    output reg  [23:0]          lock_level,
    output reg  [3:0]           pilot_channel,
    output reg                  pilot_enable,
    output reg  [23:0]          pilot_scale,
    output reg  [47:0]          pilot_nominal,

    output reg  [3:0]           acq_channel,
    output reg                  acq_start,
    output wire                 acq_kick,
    input  wire                 acq_busy,
    input  wire                 acq_armed,
    input  wire                 acq_done,
    input  wire [8:0]           acq_result_bin,
    input  wire [31:0]          acq_result_power,

    output reg                  host_load,
    output reg  [3:0]           host_load_channel,
    output reg  [47:0]          host_load_value,

    output reg                  coef_req,
    output reg                  coef_write,
    output reg  [7:0]           coef_addr,
    output reg  [15:0]          coef_wdata,
    input  wire [15:0]          coef_rdata,
    input  wire                 coef_ack,

    output reg                  twid_req,
    output reg                  twid_write,
    output reg  [7:0]           twid_addr,
    output reg  [31:0]          twid_wdata,
    input  wire [31:0]          twid_rdata,
    input  wire                 twid_ack,

    input  wire                 overflow_event,
    input  wire                 dec_overflow,
    input  wire                 idle,
    input  wire [2*LANES-1:0]   lock,

    output reg                  overflow,
    output reg                  acq_done_toggle,
    output reg                  overflow_toggle
);

    // ------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------

    localparam WORD_CTRL        = 10'd1;
    localparam WORD_STATUS      = 10'd2;
    localparam WORD_LOCK        = 10'd3;
    localparam WORD_GAIN_KP     = 10'd8;
    localparam WORD_GAIN_KI     = 10'd9;
    localparam WORD_LOOP_SHIFT  = 10'd10;
    localparam WORD_LOCK_LEVEL  = 10'd11;
    localparam WORD_PILOT_CTRL  = 10'd12;
    localparam WORD_PILOT_SCALE = 10'd13;
    localparam WORD_NOMINAL_LO  = 10'd14;
    localparam WORD_NOMINAL_HI  = 10'd15;
    localparam WORD_ACQ_CTRL    = 10'd16;
    localparam WORD_ACQ_RESULT  = 10'd17;
    localparam WORD_ACQ_POWER   = 10'd18;
    localparam WORD_FREQ_LO     = 10'd20;
    localparam WORD_FREQ_HI     = 10'd21;
    localparam WORD_COEF_ADDR   = 10'd24;
    localparam WORD_COEF_DATA   = 10'd25;
    localparam WORD_TWID_ADDR   = 10'd26;
    localparam WORD_TWID_DATA   = 10'd27;

    localparam [4:0] CHANNELS = 2 * LANES;

    // ------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------

    // Three stages, one more than the carried APB reset, so that reset
    // arrives first. The stages take no reset because the answer flop
    // reloads from them while either reset is active.
    wire request_meta;
    reg  request_sync;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (request_meta)
    );

    always @(posedge clk)
        request_sync <= request_meta;

    wire hold = ~rst_n | preset_hold;

    // ------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------

    reg  memory_wait;

    wire request_new  = (request_sync != answer_toggle) & ~hold & ~memory_wait;
    wire write_access = request_new & request_write;

    reg  [2:0]  kick_count;
    reg  [31:0] freq_lo;
    reg         acq_done_flag;
    wire        acq_occupied = acq_busy | acq_armed | acq_kick;
    wire        channel_bad  = ({1'b0, request_wdata[3:0]} >= CHANNELS);
    wire        load_bad     = ({1'b0, request_wdata[27:24]} >= CHANNELS);

    assign acq_kick = |kick_count;

    reg        immediate_error;
    reg [31:0] immediate_rdata;

    always @(*) begin
        immediate_error = 1'b0;
        immediate_rdata = 32'd0;
        case (request_word)
            WORD_CTRL:        immediate_rdata = {14'd0, rec_stage, {(16-LANES){1'b0}}, ctrl_run};
            WORD_STATUS:      immediate_rdata = {27'd0, dec_overflow, overflow, idle, acq_done_flag, acq_busy};
            WORD_LOCK:        immediate_rdata = {{(32-2*LANES){1'b0}}, lock};
            WORD_GAIN_KP:     immediate_rdata = {8'd0, gain_kp};
            WORD_GAIN_KI:     immediate_rdata = {8'd0, gain_ki};
            WORD_LOOP_SHIFT:  immediate_rdata = {19'd0, err_shift, 4'd0, lp_shift};
            WORD_LOCK_LEVEL:  immediate_rdata = {8'd0, lock_level};
            WORD_PILOT_CTRL:  immediate_rdata = {23'd0, pilot_enable, 4'd0, pilot_channel};
            WORD_PILOT_SCALE: immediate_rdata = {8'd0, pilot_scale};
            WORD_NOMINAL_LO:  immediate_rdata = pilot_nominal[31:0];
            WORD_NOMINAL_HI:  immediate_rdata = {16'd0, pilot_nominal[47:32]};
            WORD_ACQ_CTRL: begin
                immediate_rdata = {28'd0, acq_channel};
                immediate_error = request_write & (acq_occupied | channel_bad);
            end
            WORD_ACQ_RESULT:  immediate_rdata = {23'd0, acq_result_bin};
            WORD_ACQ_POWER:   immediate_rdata = acq_result_power;
            WORD_FREQ_LO:     immediate_rdata = freq_lo;
            WORD_FREQ_HI:     immediate_error = request_write & load_bad;
            WORD_COEF_ADDR:   immediate_rdata = {24'd0, coef_addr};
            WORD_TWID_ADDR:   immediate_rdata = {24'd0, twid_addr};
            WORD_TWID_DATA:   immediate_error = acq_occupied;
            default:          immediate_error = 1'b1;
        endcase
    end

    wire coef_access = request_new & (request_word == WORD_COEF_DATA);
    wire twid_access = request_new & (request_word == WORD_TWID_DATA) & ~acq_occupied;
    wire memory_done = (coef_req & coef_ack) | (twid_req & twid_ack);

    // ------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (hold)
            answer_toggle <= request_sync;
        else if ((request_new & ~coef_access & ~twid_access) | memory_done)
            answer_toggle <= ~answer_toggle;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            memory_wait <= 1'b0;
        else if (coef_access | twid_access)
            memory_wait <= 1'b1;
        else if (memory_done)
            memory_wait <= 1'b0;
    end

    // The stored answer takes no reset, so a core reset cannot change it
    // while the APB side samples it. Both loads invert the answer toggle
    // in the same cycle, and the toggle alone qualifies the data.
    always @(posedge clk) begin
        if (request_new & ~coef_access & ~twid_access) begin
            answer_error <= immediate_error;
            answer_rdata <= (immediate_error | request_write) ? 32'd0 : immediate_rdata;
        end else if (memory_done & ~hold) begin
            answer_error <= 1'b0;
            if (coef_req)
                answer_rdata <= coef_write ? 32'd0 : {16'd0, coef_rdata};
            else
                answer_rdata <= twid_write ? 32'd0 : twid_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Control and loop registers
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run      <= {LANES{1'b0}};
            rec_stage     <= 2'd0;
            gain_kp       <= 24'd0;
            gain_ki       <= 24'd0;
            lp_shift      <= 4'd0;
            err_shift     <= 5'd0;
            lock_level    <= 24'd0;
            pilot_channel <= 4'd0;
            pilot_enable  <= 1'b0;
            pilot_scale   <= 24'd0;
            pilot_nominal <= 48'd0;
            freq_lo       <= 32'd0;
        end else if (write_access) begin
            case (request_word)
                WORD_CTRL: begin
                    ctrl_run  <= request_wdata[LANES-1:0];
                    rec_stage <= request_wdata[17:16];
                end
                WORD_GAIN_KP:     gain_kp <= request_wdata[23:0];
                WORD_GAIN_KI:     gain_ki <= request_wdata[23:0];
                WORD_LOOP_SHIFT: begin
                    lp_shift  <= request_wdata[3:0];
                    err_shift <= request_wdata[12:8];
                end
                WORD_LOCK_LEVEL:  lock_level <= request_wdata[23:0];
                WORD_PILOT_CTRL: begin
                    pilot_channel <= request_wdata[3:0];
                    pilot_enable  <= request_wdata[8];
                end
                WORD_PILOT_SCALE: pilot_scale <= request_wdata[23:0];
                WORD_NOMINAL_LO:  pilot_nominal[31:0]  <= request_wdata;
                WORD_NOMINAL_HI:  pilot_nominal[47:32] <= request_wdata[15:0];
                WORD_FREQ_LO:     freq_lo <= request_wdata;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Acquisition control
    // ------------------------------------------------------------------

    wire acq_write = write_access & (request_word == WORD_ACQ_CTRL) & ~acq_occupied & ~channel_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_channel     <= 4'd0;
            acq_start       <= 1'b0;
            kick_count      <= 3'd0;
            acq_done_flag   <= 1'b0;
            acq_done_toggle <= 1'b0;
        end else begin
            acq_start  <= acq_write & request_wdata[8];
            kick_count <= {kick_count[1:0], acq_write & request_wdata[8]};
            if (acq_write)
                acq_channel <= request_wdata[3:0];
            if (acq_write & request_wdata[8])
                acq_done_flag <= 1'b0;
            else if (acq_done)
                acq_done_flag <= 1'b1;
            if (acq_done)
                acq_done_toggle <= ~acq_done_toggle;
        end
    end

    // ------------------------------------------------------------------
    // Frequency load
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_load         <= 1'b0;
            host_load_channel <= 4'd0;
            host_load_value   <= 48'd0;
        end else begin
            host_load <= write_access & (request_word == WORD_FREQ_HI) & ~load_bad;
            if (write_access & (request_word == WORD_FREQ_HI) & ~load_bad) begin
                host_load_channel <= request_wdata[27:24];
                host_load_value   <= {request_wdata[15:0], freq_lo};
            end
        end
    end

    // ------------------------------------------------------------------
    // Coefficient and twiddle access
    // ------------------------------------------------------------------

    // The access registers take the resets of their units, which are
    // asserted on a clock edge, so the address and data of an access never
    // change between two edges when a core reset arrives. Only the request
    // of the access that the reset cuts short can be taken or not.
    always @(posedge clk or negedge coef_rst_n) begin
        if (!coef_rst_n) begin
            coef_req   <= 1'b0;
            coef_write <= 1'b0;
            coef_addr  <= 8'd0;
            coef_wdata <= 16'd0;
        end else begin
            if (write_access & (request_word == WORD_COEF_ADDR))
                coef_addr <= request_wdata[7:0];
            else if (coef_req & coef_ack)
                coef_addr <= coef_addr + 8'd1;
            if (coef_access) begin
                coef_req   <= 1'b1;
                coef_write <= request_write;
                coef_wdata <= request_wdata[15:0];
            end else if (coef_ack) begin
                coef_req <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge twid_rst_n) begin
        if (!twid_rst_n) begin
            twid_req   <= 1'b0;
            twid_write <= 1'b0;
            twid_addr  <= 8'd0;
            twid_wdata <= 32'd0;
        end else begin
            if (write_access & (request_word == WORD_TWID_ADDR))
                twid_addr <= request_wdata[7:0];
            else if (twid_req & twid_ack)
                twid_addr <= twid_addr + 8'd1;
            if (twid_access) begin
                twid_req   <= 1'b1;
                twid_write <= request_write;
                twid_wdata <= request_wdata;
            end else if (twid_ack) begin
                twid_req <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Overflow
    // ------------------------------------------------------------------

    wire overflow_clear = write_access & (request_word == WORD_STATUS) & request_wdata[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow        <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            if (overflow_event)
                overflow <= 1'b1;
            else if (overflow_clear)
                overflow <= 1'b0;
            if (overflow_event)
                overflow_toggle <= ~overflow_toggle;
        end
    end

endmodule
