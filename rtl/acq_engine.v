// ----------------------------------------------------------------------
// acq_engine.v          FFT acquisition engine with capture and seed
// ----------------------------------------------------------------------

module acq_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [3:0]  channel,
    input  wire        tap_valid,
    input  wire        tap_frame_start,
    input  wire [13:0] tap_sample,
    output wire        busy,
    output wire        armed,
    output wire        done,
    output wire        seed_valid,
    output wire [47:0] seed_value,
    output wire [8:0]  result_bin,
    output wire [31:0] result_power,
    input  wire        twid_req,
    input  wire        twid_write,
    input  wire [7:0]  twid_addr,
    input  wire [31:0] twid_wdata,
    output wire [31:0] twid_rdata,
    output wire        twid_ack,
    output wire        empty
);

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    reg        start_q;
    reg        tap_valid_q;
    reg        tap_frame_start_q;
    reg [13:0] tap_sample_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q           <= 1'b0;
            tap_valid_q       <= 1'b0;
            tap_frame_start_q <= 1'b0;
            tap_sample_q      <= 14'd0;
        end else begin
            start_q           <= start;
            tap_valid_q       <= tap_valid;
            tap_frame_start_q <= tap_frame_start;
            tap_sample_q      <= tap_sample;
        end
    end

    wire frame_tick = tap_valid_q & tap_frame_start_q;

    // ------------------------------------------------------------------
    // Acquisition state
    // ------------------------------------------------------------------

    reg        armed_q;
    reg        busy_q;
    reg [4:0]  frame_count;
    reg        seed_valid_q;
    reg [8:0]  result_bin_q;
    reg [31:0] result_power_q;

    wire [8:0]  best_bin;
    wire [31:0] best_power;

    wire engine_idle = ~armed_q & ~busy_q & ~start_q;
    wire arm         = ~armed_q & ~busy_q & start_q;
    wire begin_run   = armed_q & frame_tick;
    // The seed leaves with tap frame start 17, and the top applies it at
    // the lane's next frame start, which is frame start 18 at the lane
    // inputs because the monitor tap lags them by less than a frame.
    wire deliver     = busy_q & frame_tick & (frame_count == 5'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q        <= 1'b0;
            busy_q         <= 1'b0;
            frame_count    <= 5'd0;
            seed_valid_q   <= 1'b0;
            result_bin_q   <= 9'd0;
            result_power_q <= 32'd0;
        end else begin
            seed_valid_q <= deliver;
            if (arm) begin
                armed_q <= 1'b1;
            end
            if (begin_run) begin
                armed_q     <= 1'b0;
                busy_q      <= 1'b1;
                frame_count <= 5'd0;
            end else if (deliver) begin
                busy_q         <= 1'b0;
                result_bin_q   <= best_bin;
                result_power_q <= best_power;
            end else if (busy_q & frame_tick) begin
                frame_count <= frame_count + 5'd1;
            end
        end
    end

    assign busy         = busy_q;
    assign armed        = armed_q;
    assign done         = seed_valid_q;
    assign seed_valid   = seed_valid_q;
    assign seed_value   = {1'b0, result_bin_q, 38'd0};
    assign result_bin   = result_bin_q;
    assign result_power = result_power_q;

    // ------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------

    reg        capturing;
    reg [9:0]  capture_index;
    reg [15:0] even_sample;
    reg        fft_start;

    wire [15:0] sample_point  = {tap_sample_q[13], tap_sample_q, 1'b0};
    wire        capture_now   = tap_valid_q & (capturing | begin_run);
    wire        capture_write = capture_now & capture_index[0];
    wire        capture_last  = capture_now & (capture_index == 10'd1023);
    wire [8:0]  capture_word  = capture_index[9:1];
    wire        capture_half  = capture_word[0] ^ capture_word[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing     <= 1'b0;
            capture_index <= 10'd0;
            even_sample   <= 16'd0;
            fft_start     <= 1'b0;
        end else begin
            fft_start <= capture_last;
            if (arm) begin
                capture_index <= 10'd0;
            end else if (capture_now) begin
                capture_index <= capture_index + 10'd1;
            end
            if (begin_run) begin
                capturing <= 1'b1;
            end else if (capture_last) begin
                capturing <= 1'b0;
            end
            if (capture_now & ~capture_index[0]) begin
                even_sample <= sample_point;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage sequencer
    // ------------------------------------------------------------------

    reg        fft_run;
    reg [3:0]  stage;
    reg [9:0]  step;

    wire       stage_first = (stage == 4'd0);
    wire       stage_last  = (stage == 4'd9);
    wire       issuing     = fft_run & (stage_first ? ~step[9] : (step[9:8] == 2'd0));
    wire       read_now    = issuing & (~stage_first | ~step[0]);
    wire       launch      = issuing & (~stage_first | step[0]);
    wire       twiddle_now = issuing & ~stage_last;
    wire [7:0] pair_index  = stage_first ? step[8:1] : step[7:0];
    wire       source_pair = stage[0];

    // Each stage ends six cycles after its last issue so that its last
    // write lands before the next stage reads. The last stage waits two
    // more for the peak search.
    wire step_end = stage_first ? (step == 10'd517) :
                    stage_last  ? (step == 10'd263) :
                                  (step == 10'd261);

    wire [8:0] exponent_mask = 9'h1FF << stage;
    wire [8:0] exponent      = {pair_index, stage_first & step[0]} & exponent_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_run <= 1'b0;
            stage   <= 4'd0;
            step    <= 10'd0;
        end else if (fft_start) begin
            fft_run <= 1'b1;
            stage   <= 4'd0;
            step    <= 10'd0;
        end else if (fft_run) begin
            if (step_end) begin
                fft_run <= ~stage_last;
                stage   <= stage + 4'd1;
                step    <= 10'd0;
            end else begin
                step <= step + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Butterfly control pipeline
    // ------------------------------------------------------------------

    // Entry k of each shift register describes the butterfly pair that
    // was launched k cycles earlier.
    reg [6:1]  pipe_valid;
    reg [6:1]  pipe_last;
    reg [6:1]  pipe_source;
    reg [3:1]  pipe_first;
    reg [47:0] pipe_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid  <= 6'd0;
            pipe_last   <= 6'd0;
            pipe_source <= 6'd0;
            pipe_first  <= 3'd0;
            pipe_index  <= 48'd0;
        end else begin
            pipe_valid  <= {pipe_valid[5:1], launch};
            pipe_last   <= {pipe_last[5:1], stage_last};
            pipe_source <= {pipe_source[5:1], source_pair};
            pipe_first  <= {pipe_first[2:1], stage_first};
            pipe_index  <= {pipe_index[39:0], pair_index};
        end
    end

    wire [7:0] index_read  = pipe_index[23:16];
    wire [7:0] index_write = pipe_index[47:40];
    wire       write_now   = pipe_valid[6] & ~pipe_last[6];
    wire       dest_pair   = ~pipe_source[6];

    // ------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------

    reg  [3:0]   bank_enable_q;
    reg  [3:0]   bank_write_q;
    reg  [31:0]  bank_addr_q;
    reg  [127:0] half_wdata_q;
    reg  [255:0] bank_data_q;
    wire [255:0] bank_rdata;
    wire [63:0]  result_word0;
    wire [63:0]  result_word1;

    wire [63:0] capture_data = {16'd0, sample_point, 16'd0, even_sample};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            wire bank_pair = (bank >= 2);
            wire bank_half = (bank % 2 == 1);

            wire capture_sel = capture_write & ~bank_pair & (bank_half == capture_half);
            wire read_sel    = read_now & (bank_pair == source_pair);
            wire write_sel   = write_now & (bank_pair == dest_pair);

            wire [7:0] read_addr = {bank_half != pair_index[0], pair_index[7:1]};

            // The read data register loads every cycle so that A_DOUT
            // reaches its D pin with no mux. The macro holds A_DOUT until
            // its next read, writes included.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable_q[bank]        <= 1'b0;
                    bank_write_q[bank]         <= 1'b0;
                    bank_addr_q[8*bank +: 8]   <= 8'd0;
                    bank_data_q[64*bank +: 64] <= 64'd0;
                end else begin
                    bank_enable_q[bank]        <= capture_sel | read_sel | write_sel;
                    bank_write_q[bank]         <= capture_sel | write_sel;
                    bank_data_q[64*bank +: 64] <= bank_rdata[64*bank +: 64];
                    if (capture_sel) begin
                        bank_addr_q[8*bank +: 8] <= capture_word[8:1];
                    end else if (read_sel) begin
                        bank_addr_q[8*bank +: 8] <= read_addr;
                    end else if (write_sel) begin
                        bank_addr_q[8*bank +: 8] <= index_write;
                    end
                end
            end
        end
    endgenerate

    // Only one pair is written in any cycle, so banks 0 and 2, and banks
    // 1 and 3, share one write data register.
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            wire half_index  = (half == 1);
            wire capture_sel = capture_write & (half_index == capture_half);
            wire write_sel   = write_now;

            wire [63:0] result_data = (half_index == index_write[7]) ? result_word0 : result_word1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    half_wdata_q[64*half +: 64] <= 64'd0;
                end else if (capture_sel) begin
                    half_wdata_q[64*half +: 64] <= capture_data;
                end else if (write_sel) begin
                    half_wdata_q[64*half +: 64] <= result_data;
                end
            end
        end
    endgenerate

    sram_sp_256x64 u_fft_bank0 (
        .clk     (clk),
        .enable  (bank_enable_q[0]),
        .write   (bank_write_q[0]),
        .addr    (bank_addr_q[7:0]),
        .wdata   (half_wdata_q[63:0]),
        .rdata   (bank_rdata[63:0]),
        .scan_en (scan_en)
    );

    sram_sp_256x64 u_fft_bank1 (
        .clk     (clk),
        .enable  (bank_enable_q[1]),
        .write   (bank_write_q[1]),
        .addr    (bank_addr_q[15:8]),
        .wdata   (half_wdata_q[127:64]),
        .rdata   (bank_rdata[127:64]),
        .scan_en (scan_en)
    );

    sram_sp_256x64 u_fft_bank2 (
        .clk     (clk),
        .enable  (bank_enable_q[2]),
        .write   (bank_write_q[2]),
        .addr    (bank_addr_q[23:16]),
        .wdata   (half_wdata_q[63:0]),
        .rdata   (bank_rdata[191:128]),
        .scan_en (scan_en)
    );

    sram_sp_256x64 u_fft_bank3 (
        .clk     (clk),
        .enable  (bank_enable_q[3]),
        .write   (bank_write_q[3]),
        .addr    (bank_addr_q[31:24]),
        .wdata   (half_wdata_q[127:64]),
        .rdata   (bank_rdata[255:192]),
        .scan_en (scan_en)
    );

    // ------------------------------------------------------------------
    // Twiddle port and register access
    // ------------------------------------------------------------------

    localparam TWID_IDLE   = 2'd0;
    localparam TWID_ACCESS = 2'd1;
    localparam TWID_RETURN = 2'd2;
    localparam TWID_ACK    = 2'd3;

    reg  [1:0]  twid_state;
    reg         twid_ack_q;
    reg         twiddle_enable_q;
    reg         twiddle_write_q;
    reg  [7:0]  twiddle_addr_q;
    reg  [31:0] twiddle_wdata_q;
    reg         twiddle_read_d;
    reg         twiddle_read_seen;
    reg  [31:0] twiddle_q;
    reg  [31:0] twiddle_prev;
    wire [31:0] twiddle_rdata;

    wire twid_issue = (twid_state == TWID_IDLE) & twid_req & engine_idle;

    // The registers on the ports of u_twiddle are cleared on a clock edge,
    // and the reset of this unit is asserted on one, so the memory never
    // sees them change between two edges, whenever a core reset arrives.
    always @(posedge clk) begin
        if (!rst_n) begin
            twiddle_enable_q <= 1'b0;
            twiddle_write_q  <= 1'b0;
            twiddle_addr_q   <= 8'd0;
            twiddle_wdata_q  <= 32'd0;
        end else begin
            twiddle_enable_q <= twiddle_now | twid_issue;
            twiddle_write_q  <= twid_issue & twid_write;
            if (twiddle_now) begin
                twiddle_addr_q <= exponent[7:0];
            end else if (twid_issue) begin
                twiddle_addr_q  <= twid_addr;
                twiddle_wdata_q <= twid_wdata;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twid_state        <= TWID_IDLE;
            twid_ack_q        <= 1'b0;
            twiddle_read_d    <= 1'b0;
            twiddle_read_seen <= 1'b0;
            twiddle_q         <= 32'd0;
            twiddle_prev      <= 32'd0;
        end else begin
            twid_ack_q       <= (twid_state == TWID_RETURN);
            twiddle_read_d   <= twiddle_enable_q & ~twiddle_write_q;
            case (twid_state)
                TWID_IDLE:   twid_state <= twid_issue ? TWID_ACCESS : TWID_IDLE;
                TWID_ACCESS: twid_state <= TWID_RETURN;
                TWID_RETURN: twid_state <= TWID_ACK;
                default:     twid_state <= TWID_IDLE;
            endcase
            // Loads every cycle, as the bank read data registers do.
            twiddle_q <= twiddle_rdata;
            if (twiddle_read_d) begin
                twiddle_read_seen <= 1'b1;
                twiddle_prev      <= twiddle_q;
            end
        end
    end

    sram_sp_256x32 u_twiddle (
        .clk     (clk),
        .enable  (twiddle_enable_q),
        .write   (twiddle_write_q),
        .addr    (twiddle_addr_q),
        .wdata   (twiddle_wdata_q),
        .rdata   (twiddle_rdata),
        .scan_en (scan_en)
    );

    // The port reads 0 from reset until the next read, because the macro
    // output is unknown before its first read.
    assign twid_rdata = twiddle_q & {32{twiddle_read_seen}};
    assign twid_ack   = twid_ack_q;
    assign empty      = engine_idle & ~twid_req & (twid_state == TWID_IDLE);

    // ------------------------------------------------------------------
    // Butterflies
    // ------------------------------------------------------------------

    // Word index t sits in bank t[0] of the source pair and word t + 256
    // in the other bank.
    wire [1:0]  select_a   = {pipe_source[3], index_read[0]};
    wire [1:0]  select_b   = {pipe_source[3], ~index_read[0]};
    wire [63:0] word_a     = bank_data_q[64*select_a +: 64];
    wire [63:0] word_b     = bank_data_q[64*select_b +: 64];
    wire [31:0] twiddle_b0 = pipe_first[3] ? twiddle_prev : twiddle_q;
    wire [31:0] power0;
    wire [31:0] power1;

    acq_butterfly u_butterfly0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .point_a  (word_a[31:0]),
        .point_b  (word_b[31:0]),
        .twiddle  (twiddle_b0),
        .quadrant (index_read[7]),
        .last     (pipe_last[3]),
        .word     (result_word0),
        .power    (power0)
    );

    acq_butterfly u_butterfly1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .point_a  (word_a[63:32]),
        .point_b  (word_b[63:32]),
        .twiddle  (twiddle_q),
        .quadrant (index_read[7]),
        .last     (pipe_last[3]),
        .word     (result_word1),
        .power    (power1)
    );

    // ------------------------------------------------------------------
    // Peak search
    // ------------------------------------------------------------------

    wire [7:0] bin_low = {index_write[0], index_write[1], index_write[2], index_write[3],
                          index_write[4], index_write[5], index_write[6], index_write[7]};

    acq_peak u_peak (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (fft_start),
        .valid      (pipe_valid[6] & pipe_last[6]),
        .bin_low    (bin_low),
        .power_even (power0),
        .power_odd  (power1),
        .best_bin   (best_bin),
        .best_power (best_power)
    );

endmodule
