// ----------------------------------------------------------------------
// partinico_pm.v        Phasemeter core top level
// ----------------------------------------------------------------------

module partinico_pm #(
    parameter LANES = 3
) (
    input  wire                  clk_core,
    input  wire                  core_rst_n,
    input  wire                  pclk,
    input  wire                  presetn,

    input  wire [14*LANES-1:0]   adc_sample,
    input  wire                  adc_valid,
    input  wire                  time_sync,

    output reg  [2*LANES-1:0]    status_lock,
    output reg                   status_acq_busy,
    output wire                  status_overflow,
    output wire                  status_idle,

    input  wire [11:0]           paddr,
    input  wire                  psel,
    input  wire                  penable,
    input  wire                  pwrite,
    input  wire [31:0]           pwdata,
    output wire [31:0]           prdata,
    output wire                  pready,
    output wire                  pslverr,
    output wire                  irq,

    input  wire                  scan_en,
    input  wire                  test_mode,
    input  wire [2*LANES+3:0]    scan_in,
    output wire [2*LANES+3:0]    scan_out
);

    localparam NSTREAMS = 4 * LANES;

    assign scan_out = {(2*LANES+4){1'b0}};

    // ------------------------------------------------------------------
    // Control clock and resets
    // ------------------------------------------------------------------

    wire control_clk;
    wire core_reset_n;
    wire apb_reset_n;
    wire preset_in_core;
    wire core_in_apb;
    wire acq_reset_n;
    wire dec_reset_n;
    reg  acq_reset_q;
    reg  dec_reset_q;

    clock_gate u_control_gate (
        .clk         (clk_core),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    reset_sync u_core_reset (
        .clk       (control_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_reset_n)
    );

    // Each reset also clears the other side of the FIFO and handshakes,
    // synchronized on both edges and used as a synchronous clear.
    sync_bit u_preset_into_core (
        .clk   (control_clk),
        .rst_n (1'b1),
        .d     (presetn),
        .q     (preset_in_core)
    );

    sync_bit u_core_into_apb (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_in_apb)
    );

    // The acquisition engine and the decimator each take their reset from
    // a copy beside them, so the long reset nets are timed as plain data.
    // The copies follow the pin through a synchronizer without a reset,
    // so they are asserted as well as released on a clk_core edge, three
    // edges after the pin. The registers that drive the coefficient and
    // twiddle memories, the host accesses to those memories and the root
    // gates of their clocks take these copies, so none of them changes
    // between two edges and a core reset writes no word but the one
    // being written.
    wire core_rst_edge_n;

    sync_bit u_core_reset_edge (
        .clk   (control_clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_rst_edge_n)
    );

    always @(posedge control_clk) begin
        acq_reset_q <= core_rst_edge_n;
        dec_reset_q <= core_rst_edge_n;
    end

    assign acq_reset_n = test_mode ? core_rst_n : acq_reset_q;
    assign dec_reset_n = test_mode ? core_rst_n : dec_reset_q;

    wire preset_hold = ~preset_in_core & ~test_mode;
    wire core_hold   = ~core_in_apb & ~test_mode;

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    wire                pair;
    wire [55:0]         sample_count;
    wire                fe_enable;
    wire                fe_chan;
    wire                fe_frame_start;
    wire [5:0]          fe_index;
    wire [14*LANES-1:0] fe_sample;
    wire [55:0]         frame_stamp_current;
    wire [55:0]         frame_stamp_previous;
    wire                sync_pending;
    wire [55:0]         sync_stamp;
    wire                sync_taken;

    front_end #(
        .LANES (LANES)
    ) u_front_end (
        .clk                  (control_clk),
        .rst_n                (core_reset_n),
        .adc_sample           (adc_sample),
        .adc_valid            (adc_valid),
        .time_sync            (time_sync),
        .sync_taken           (sync_taken),
        .pair                 (pair),
        .sample_count         (sample_count),
        .fe_enable            (fe_enable),
        .fe_chan              (fe_chan),
        .fe_frame_start       (fe_frame_start),
        .fe_index             (fe_index),
        .fe_sample            (fe_sample),
        .frame_stamp_current  (frame_stamp_current),
        .frame_stamp_previous (frame_stamp_previous),
        .sync_pending         (sync_pending),
        .sync_stamp           (sync_stamp)
    );

    // ------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------

    wire               request_toggle;
    wire               request_write;
    wire [9:0]         request_word;
    wire [31:0]        request_wdata;
    wire               answer_toggle;
    wire               answer_error;
    wire [31:0]        answer_rdata;

    wire [LANES-1:0]   ctrl_run;
    wire [1:0]         rec_stage;
    wire [23:0]        gain_kp;
    wire [23:0]        gain_ki;
    wire [3:0]         lp_shift;
    wire [4:0]         err_shift;
    wire [23:0]        lock_level;
    wire [3:0]         pilot_channel;
    wire               pilot_enable;
    wire [23:0]        pilot_scale;
    wire [47:0]        pilot_nominal;

    wire [3:0]         acq_channel;
    wire               acq_start;
    wire               acq_kick;
    wire               acq_busy;
    wire               acq_armed;
    wire               acq_done;
    wire               acq_seed_valid;
    wire [47:0]        acq_seed_value;
    wire [8:0]         acq_result_bin;
    wire [31:0]        acq_result_power;
    wire               acq_empty;
    wire               seed_waiting;
    wire               seed_delivered;
    wire               acq_status_busy;
    reg  [2:0]         seed_loading;

    wire               host_load;
    wire [3:0]         host_load_channel;
    wire [47:0]        host_load_value;

    wire               coef_req;
    wire               coef_write;
    wire [7:0]         coef_addr;
    wire [15:0]        coef_wdata;
    wire [15:0]        coef_rdata;
    wire               coef_ack;

    wire               twid_req;
    wire               twid_write;
    wire [7:0]         twid_addr;
    wire [31:0]        twid_wdata;
    wire [31:0]        twid_rdata;
    wire               twid_ack;

    wire               overflow_event;
    wire               dec_overflow;
    wire               acq_done_toggle;
    wire               overflow_toggle;

    core_regs #(
        .LANES (LANES)
    ) u_core_regs (
        .clk               (control_clk),
        .rst_n             (core_reset_n),
        .coef_rst_n        (dec_reset_n),
        .twid_rst_n        (acq_reset_n),
        .preset_hold       (preset_hold),
        .request_toggle    (request_toggle),
        .request_write     (request_write),
        .request_word      (request_word),
        .request_wdata     (request_wdata),
        .answer_toggle     (answer_toggle),
        .answer_error      (answer_error),
        .answer_rdata      (answer_rdata),
        .ctrl_run          (ctrl_run),
        .rec_stage         (rec_stage),
        .gain_kp           (gain_kp),
        .gain_ki           (gain_ki),
        .lp_shift          (lp_shift),
        .err_shift         (err_shift),
        .lock_level        (lock_level),
        .pilot_channel     (pilot_channel),
        .pilot_enable      (pilot_enable),
        .pilot_scale       (pilot_scale),
        .pilot_nominal     (pilot_nominal),
        .acq_channel       (acq_channel),
        .acq_start         (acq_start),
        .acq_kick          (acq_kick),
        .acq_busy          (acq_status_busy),
        .acq_armed         (acq_armed),
        .acq_done          (seed_loading[2]),
        .acq_result_bin    (acq_result_bin),
        .acq_result_power  (acq_result_power),
        .host_load         (host_load),
        .host_load_channel (host_load_channel),
        .host_load_value   (host_load_value),
        .coef_req          (coef_req),
        .coef_write        (coef_write),
        .coef_addr         (coef_addr),
        .coef_wdata        (coef_wdata),
        .coef_rdata        (coef_rdata),
        .coef_ack          (coef_ack),
        .twid_req          (twid_req),
        .twid_write        (twid_write),
        .twid_addr         (twid_addr),
        .twid_wdata        (twid_wdata),
        .twid_rdata        (twid_rdata),
        .twid_ack          (twid_ack),
        .overflow_event    (overflow_event),
        .dec_overflow      (dec_overflow),
        .idle              (status_idle),
        .lock              (status_lock),
        .overflow          (status_overflow),
        .acq_done_toggle   (acq_done_toggle),
        .overflow_toggle   (overflow_toggle)
    );

    // ------------------------------------------------------------------
    // Frequency loads and pilot correction
    // ------------------------------------------------------------------

    wire [LANES-1:0] load_request;
    wire [LANES-1:0] load_from_seed;
    wire [LANES-1:0] load_pending;
    wire             seed_chan;
    wire [47:0]      seed_value;
    wire             host_chan;
    wire [47:0]      host_value;

    load_control #(
        .LANES (LANES)
    ) u_load_control (
        .clk               (control_clk),
        .rst_n             (core_reset_n),
        .fe_enable         (fe_enable),
        .fe_frame_start    (fe_frame_start),
        .host_load         (host_load),
        .host_load_channel (host_load_channel),
        .host_load_value   (host_load_value),
        .seed_valid        (acq_seed_valid),
        .seed_load_channel (acq_channel),
        .seed_load_value   (acq_seed_value),
        .load_request      (load_request),
        .load_from_seed    (load_from_seed),
        .load_pending      (load_pending),
        .seed_waiting      (seed_waiting),
        .seed_delivered    (seed_delivered),
        .seed_chan         (seed_chan),
        .seed_value        (seed_value),
        .host_chan         (host_chan),
        .host_value        (host_value)
    );

    wire [LANES-1:0]    mon_valid;
    wire [LANES-1:0]    mon_chan;
    wire [LANES-1:0]    mon_frame_start;
    wire [LANES-1:0]    mon_running;
    wire [14*LANES-1:0] mon_sample;
    wire [24*LANES-1:0] mon_residual;
    wire [48*LANES-1:0] mon_freq;
    wire [23:0]         pilot_phase_next;
    wire [23:0]         pilot_freq_next;

    pilot_unit #(
        .LANES (LANES)
    ) u_pilot (
        .clk              (control_clk),
        .rst_n            (core_reset_n),
        .fe_index         (fe_index),
        .pair             (pair),
        .sample_index     (sample_count[5:0]),
        .mon_valid        (mon_valid),
        .mon_chan         (mon_chan),
        .mon_running      (mon_running),
        .mon_residual     (mon_residual),
        .mon_freq         (mon_freq),
        .pilot_channel    (pilot_channel),
        .pilot_enable     (pilot_enable),
        .pilot_scale      (pilot_scale),
        .pilot_nominal    (pilot_nominal),
        .phase_next       (pilot_phase_next),
        .freq_next        (pilot_freq_next)
    );

    // ------------------------------------------------------------------
    // Clock control
    // ------------------------------------------------------------------

    wire [LANES-1:0] lane_clk;
    wire             acq_clk;
    wire             dec_clk;
    wire             writer_clk;
    wire             lane_open_any;
    wire [LANES-1:0] lane_request;
    wire [LANES-1:0] lane_empty;
    wire [LANES-1:0] lane_run;
    wire [LANES-1:0] lane_freq_load;
    wire [LANES-1:0] cic_valid;
    wire             frame_valid;
    wire             dec_out_valid;
    wire             dec_empty;
    wire             writer_empty;

    wire acq_occupied = acq_busy | acq_armed | acq_kick;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_request
            assign lane_request[lane] = ctrl_run[lane] | lane_run[lane] | ~lane_empty[lane]
                                      | load_pending[lane] | lane_freq_load[lane] | cic_valid[lane]
                                      | (acq_occupied & (acq_channel[3:1] == lane));
        end
    endgenerate

    wire acq_request    = ~acq_empty | acq_kick | twid_req | twid_ack | acq_done | acq_seed_valid;
    wire dec_request    = ~dec_empty | coef_req | coef_ack | lane_open_any | frame_valid | dec_out_valid;
    wire writer_request = dec_request | ~writer_empty | preset_hold;

    clock_control #(
        .LANES (LANES)
    ) u_clock_control (
        .clk            (clk_core),
        .control_clk    (control_clk),
        .rst_n          (core_reset_n),
        .acq_rst_n      (acq_reset_n),
        .dec_rst_n      (dec_reset_n),
        .scan_en        (scan_en),
        .lane_request   (lane_request),
        .acq_request    (acq_request),
        .dec_request    (dec_request),
        .writer_request (writer_request),
        .lane_clk       (lane_clk),
        .acq_clk        (acq_clk),
        .dec_clk        (dec_clk),
        .writer_clk     (writer_clk),
        .lane_open_any  (lane_open_any),
        .idle           (status_idle)
    );

    // ------------------------------------------------------------------
    // Lanes and their broadcast stage
    // ------------------------------------------------------------------

    wire [48*LANES-1:0] cic_phase0;
    wire [48*LANES-1:0] cic_freq0;
    wire [48*LANES-1:0] cic_phase1;
    wire [48*LANES-1:0] cic_freq1;
    wire [2*LANES-1:0]  lane_lock;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [13:0] adc_sample_port;
            wire        sample_en_port;
            wire        sample_chan_port;
            wire        frame_start_port;
            wire [23:0] gain_kp_port;
            wire [23:0] gain_ki_port;
            wire [3:0]  lp_shift_port;
            wire [4:0]  err_shift_port;
            wire [23:0] lock_level_port;
            wire [23:0] pilot_phase_port;
            wire [23:0] pilot_freq_port;
            wire        freq_load_chan_port;
            wire [47:0] freq_load_value_port;
            wire [1:0]  lane_scan_out;
            wire        lane_reset_n;
            reg  [1:0]  run_delay;

            spine_lane u_spine (
                .clk              (control_clk),
                .rst_n            (core_reset_n),
                .reset_pin_n      (core_rst_n),
                .test_mode        (test_mode),
                .lane_rst_n       (lane_reset_n),
                .pair             (pair),
                .fe_enable        (fe_enable),
                .fe_chan          (fe_chan),
                .fe_frame_start   (fe_frame_start),
                .fe_sample        (fe_sample[14*lane +: 14]),
                .active           (lane_request[lane]),
                .run_request      (ctrl_run[lane]),
                .cfg_gain_kp      (gain_kp),
                .cfg_gain_ki      (gain_ki),
                .cfg_lp_shift     (lp_shift),
                .cfg_err_shift    (err_shift),
                .cfg_lock_level   (lock_level),
                .pilot_phase_next (pilot_phase_next),
                .pilot_freq_next  (pilot_freq_next),
                .load_request     (load_request[lane]),
                .load_from_seed   (load_from_seed[lane]),
                .seed_chan        (seed_chan),
                .seed_value       (seed_value),
                .host_chan        (host_chan),
                .host_value       (host_value),
                .adc_sample       (adc_sample_port),
                .sample_en        (sample_en_port),
                .sample_chan      (sample_chan_port),
                .frame_start      (frame_start_port),
                .run              (lane_run[lane]),
                .gain_kp          (gain_kp_port),
                .gain_ki          (gain_ki_port),
                .lp_shift         (lp_shift_port),
                .err_shift        (err_shift_port),
                .lock_level       (lock_level_port),
                .pilot_phase_corr (pilot_phase_port),
                .pilot_freq_corr  (pilot_freq_port),
                .freq_load        (lane_freq_load[lane]),
                .freq_load_chan   (freq_load_chan_port),
                .freq_load_value  (freq_load_value_port)
            );

            tracking_lane u_lane (
                .clk_core         (lane_clk[lane]),
                .core_rst_n       (lane_reset_n),
                .scan_en          (scan_en),
                .test_mode        (test_mode),
                .scan_in          (scan_in[2*lane +: 2]),
                .scan_out         (lane_scan_out),
                .adc_sample       (adc_sample_port),
                .sample_en        (sample_en_port),
                .sample_chan      (sample_chan_port),
                .frame_start      (frame_start_port),
                .run              (lane_run[lane]),
                .gain_kp          (gain_kp_port),
                .gain_ki          (gain_ki_port),
                .lp_shift         (lp_shift_port),
                .err_shift        (err_shift_port),
                .lock_level       (lock_level_port),
                .pilot_phase_corr (pilot_phase_port),
                .pilot_freq_corr  (pilot_freq_port),
                .freq_load        (lane_freq_load[lane]),
                .freq_load_chan   (freq_load_chan_port),
                .freq_load_value  (freq_load_value_port),
                .mon_valid        (mon_valid[lane]),
                .mon_chan         (mon_chan[lane]),
                .mon_frame_start  (mon_frame_start[lane]),
                .mon_sample       (mon_sample[14*lane +: 14]),
                .mon_residual     (mon_residual[24*lane +: 24]),
                .mon_freq         (mon_freq[48*lane +: 48]),
                .lock             (lane_lock[2*lane +: 2]),
                .cic_valid        (cic_valid[lane]),
                .cic_phase0       (cic_phase0[48*lane +: 48]),
                .cic_freq0        (cic_freq0[48*lane +: 48]),
                .cic_phase1       (cic_phase1[48*lane +: 48]),
                .cic_freq1        (cic_freq1[48*lane +: 48]),
                .empty            (lane_empty[lane])
            );

            // The run bit reaches the monitor outputs two cycles after
            // the lane ports, together with the sample it applies to.
            always @(posedge control_clk or negedge lane_reset_n) begin
                if (!lane_reset_n)
                    run_delay <= 2'd0;
                else
                    run_delay <= {run_delay[0], lane_run[lane]};
            end

            assign mon_running[lane] = run_delay[1];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Status outputs
    // ------------------------------------------------------------------

    // The acquisition counts as busy until its seed stands in the lane's
    // frequency register, three cycles after the frame start that loads it.

    assign acq_status_busy = acq_busy | acq_seed_valid | seed_waiting | (|seed_loading);

    always @(posedge control_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            seed_loading <= 3'd0;
        else
            seed_loading <= {seed_loading[1:0], seed_delivered};
    end

    always @(posedge control_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_lock     <= {2*LANES{1'b0}};
            status_acq_busy <= 1'b0;
        end else begin
            status_lock     <= lane_lock;
            status_acq_busy <= acq_status_busy;
        end
    end

    // ------------------------------------------------------------------
    // Acquisition engine
    // ------------------------------------------------------------------

    wire        tap_valid;
    wire        tap_frame_start;
    wire [13:0] tap_sample;

    tap_select #(
        .LANES (LANES)
    ) u_tap (
        .clk             (control_clk),
        .rst_n           (core_reset_n),
        .channel         (acq_channel),
        .mon_valid       (mon_valid),
        .mon_chan        (mon_chan),
        .mon_frame_start (mon_frame_start),
        .mon_running     (mon_running),
        .mon_sample      (mon_sample),
        .tap_valid       (tap_valid),
        .tap_frame_start (tap_frame_start),
        .tap_sample      (tap_sample)
    );

    acq_engine u_acq (
        .clk             (acq_clk),
        .rst_n           (acq_reset_n),
        .scan_en         (scan_en),
        .start           (acq_start),
        .channel         (acq_channel),
        .tap_valid       (tap_valid),
        .tap_frame_start (tap_frame_start),
        .tap_sample      (tap_sample),
        .busy            (acq_busy),
        .armed           (acq_armed),
        .done            (acq_done),
        .seed_valid      (acq_seed_valid),
        .seed_value      (acq_seed_value),
        .result_bin      (acq_result_bin),
        .result_power    (acq_result_power),
        .twid_req        (twid_req),
        .twid_write      (twid_write),
        .twid_addr       (twid_addr),
        .twid_wdata      (twid_wdata),
        .twid_rdata      (twid_rdata),
        .twid_ack        (twid_ack),
        .empty           (acq_empty)
    );

    // ------------------------------------------------------------------
    // Decimator
    // ------------------------------------------------------------------

    wire [55:0] frame_stamp;
    wire [4:0]  in_select;
    wire [47:0] in_data;
    wire        dec_out_first;
    wire [1:0]  dec_out_stage;
    wire [55:0] dec_out_stamp;
    wire [4:0]  dec_out_stream;
    wire [47:0] dec_out_data;

    stream_collect #(
        .LANES (LANES)
    ) u_collect (
        .clk                  (control_clk),
        .rst_n                (core_reset_n),
        .cic_valid            (cic_valid),
        .cic_phase0           (cic_phase0),
        .cic_freq0            (cic_freq0),
        .cic_phase1           (cic_phase1),
        .cic_freq1            (cic_freq1),
        .frame_stamp_previous (frame_stamp_previous),
        .in_select            (in_select),
        .frame_valid          (frame_valid),
        .frame_stamp          (frame_stamp),
        .in_data              (in_data)
    );

    dec_engine #(
        .NSTREAMS (NSTREAMS)
    ) u_dec (
        .clk         (dec_clk),
        .rst_n       (dec_reset_n),
        .scan_en     (scan_en),
        .frame_valid (frame_valid),
        .frame_stamp (frame_stamp),
        .in_select   (in_select),
        .in_data     (in_data),
        .rec_stage   (rec_stage),
        .out_valid   (dec_out_valid),
        .out_first   (dec_out_first),
        .out_stage   (dec_out_stage),
        .out_stamp   (dec_out_stamp),
        .out_stream  (dec_out_stream),
        .out_data    (dec_out_data),
        .coef_req    (coef_req),
        .coef_write  (coef_write),
        .coef_addr   (coef_addr),
        .coef_wdata  (coef_wdata),
        .coef_rdata  (coef_rdata),
        .coef_ack    (coef_ack),
        .overflow    (dec_overflow),
        .empty       (dec_empty)
    );

    // ------------------------------------------------------------------
    // Record writer and FIFO
    // ------------------------------------------------------------------

    wire [8:0]  write_pointer_gray;
    wire [8:0]  read_pointer_gray;
    wire        write_enable;
    wire [7:0]  write_address;
    wire [63:0] write_record;
    wire        read_enable;
    wire [7:0]  read_address;
    wire [63:0] head_record;
    wire        head_valid;
    wire [8:0]  fifo_level;
    wire        fifo_pop;

    record_writer #(
        .NSTREAMS (NSTREAMS)
    ) u_writer (
        .clk                (writer_clk),
        .rst_n              (core_reset_n),
        .preset_hold        (preset_hold),
        .out_valid          (dec_out_valid),
        .out_first          (dec_out_first),
        .out_stamp          (dec_out_stamp),
        .out_stream         (dec_out_stream),
        .out_data           (dec_out_data),
        .out_stage          (dec_out_stage),
        .sync_pending       (sync_pending),
        .sync_stamp         (sync_stamp),
        .sync_taken         (sync_taken),
        .overflow_event     (overflow_event),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_pointer_gray),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_record       (write_record),
        .empty              (writer_empty)
    );

    sram_dp_256x32 u_fifo_low (
        .wr_clk    (writer_clk),
        .wr_enable (write_enable),
        .wr_addr   (write_address),
        .wr_data   (write_record[31:0]),
        .rd_clk    (pclk),
        .rd_enable (read_enable),
        .rd_addr   (read_address),
        .rd_data   (head_record[31:0]),
        .scan_en   (scan_en)
    );

    sram_dp_256x32 u_fifo_high (
        .wr_clk    (writer_clk),
        .wr_enable (write_enable),
        .wr_addr   (write_address),
        .wr_data   (write_record[63:32]),
        .rd_clk    (pclk),
        .rd_enable (read_enable),
        .rd_addr   (read_address),
        .rd_data   (head_record[63:32]),
        .scan_en   (scan_en)
    );

    fifo_reader u_reader (
        .clk                (pclk),
        .rst_n              (apb_reset_n),
        .core_hold          (core_hold),
        .write_pointer_gray (write_pointer_gray),
        .pop                (fifo_pop),
        .read_pointer_gray  (read_pointer_gray),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .head_valid         (head_valid),
        .level              (fifo_level)
    );

    // ------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------

    apb_slave #(
        .LANES (LANES)
    ) u_apb (
        .clk             (pclk),
        .rst_n           (apb_reset_n),
        .core_hold       (core_hold),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_word    (request_word),
        .request_wdata   (request_wdata),
        .answer_toggle   (answer_toggle),
        .answer_error    (answer_error),
        .answer_rdata    (answer_rdata),
        .fifo_level      (fifo_level),
        .head_valid      (head_valid),
        .head_record     (head_record),
        .fifo_pop        (fifo_pop),
        .acq_done_toggle (acq_done_toggle),
        .overflow_toggle (overflow_toggle)
    );

endmodule
