// ----------------------------------------------------------------------
// tb_tracking_lane.sv   Lane ports against the bit-exact model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_tracking_lane;

    `include "lane_counts.vh"

    localparam integer INPUT_BITS  = 200;
    localparam integer OUTPUT_BITS = 284;

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    reg [INPUT_BITS-1:0]  stimulus [0:INPUT_CYCLES-1];
    reg [OUTPUT_BITS-1:0] expected [0:EXPECTED_CYCLES-1];

    initial begin
        $readmemh("lane_inputs.hex", stimulus);
        $readmemh("lane_expected.hex", expected);
    end

    // ------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------

    reg                   clk_core = 1'b0;
    reg                   core_rst_n = 1'b0;
    reg  [INPUT_BITS-1:0] drive = {INPUT_BITS{1'b0}};

    wire        mon_valid;
    wire        mon_chan;
    wire        mon_frame_start;
    wire [13:0] mon_sample;
    wire [23:0] mon_residual;
    wire [47:0] mon_freq;
    wire [1:0]  lock;
    wire        cic_valid;
    wire [47:0] cic_phase0;
    wire [47:0] cic_freq0;
    wire [47:0] cic_phase1;
    wire [47:0] cic_freq1;
    wire        empty;
    wire [1:0]  scan_out;

    tracking_lane dut (
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (2'b00),
        .scan_out         (scan_out),
        .adc_sample       (drive[192:179]),
        .sample_en        (drive[196]),
        .sample_chan      (drive[195]),
        .frame_start      (drive[194]),
        .run              (drive[193]),
        .gain_kp          (drive[178:155]),
        .gain_ki          (drive[154:131]),
        .lp_shift         (drive[130:127]),
        .err_shift        (drive[126:122]),
        .lock_level       (drive[121:98]),
        .pilot_phase_corr (drive[97:74]),
        .pilot_freq_corr  (drive[73:50]),
        .freq_load        (drive[49]),
        .freq_load_chan   (drive[48]),
        .freq_load_value  (drive[47:0]),
        .mon_valid        (mon_valid),
        .mon_chan         (mon_chan),
        .mon_frame_start  (mon_frame_start),
        .mon_sample       (mon_sample),
        .mon_residual     (mon_residual),
        .mon_freq         (mon_freq),
        .lock             (lock),
        .cic_valid        (cic_valid),
        .cic_phase0       (cic_phase0),
        .cic_freq0        (cic_freq0),
        .cic_phase1       (cic_phase1),
        .cic_freq1        (cic_freq1),
        .empty            (empty)
    );

    wire [OUTPUT_BITS-1:0] observed = {mon_chan, mon_frame_start, mon_sample, mon_residual,
                                       mon_freq, lock, cic_valid, cic_phase0, cic_freq0,
                                       cic_phase1, cic_freq1, empty};

    always #3.333 clk_core = ~clk_core;

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    integer cycle;
    integer compared;
    integer errors;
    integer cic_updates;
    reg     enable_seen [0:1];

    // ------------------------------------------------------------------
    // Start rule
    // ------------------------------------------------------------------

    // Offsets from a start m0 to the first port value that a processed
    // sample may change. The first sample processed is m0 + 1 on channel 1
    // and m0 + 2 on channel 0, and the output timing puts mon_freq 8, lock
    // 14 and mon_residual 16 enabled cycles behind their sample.
    localparam integer FREQ_FIRST0     = 10;
    localparam integer FREQ_FIRST1     = 9;
    localparam integer RESIDUAL_FIRST0 = 18;
    localparam integer RESIDUAL_FIRST1 = 17;
    localparam integer LOCK_FIRST0     = 16;
    localparam integer LOCK_FIRST1     = 15;

    integer     driven;
    reg         lane_running;
    integer     start_at;
    reg         start_load;
    reg         start_lock_zero;
    reg  [47:0] held_freq [0:1];
    reg         lock1_seen;
    integer     starts_checked;
    integer     lock_zero_starts;

    task check_start_rule;
        integer offset;
        begin
            offset = compared - start_at;
            if (start_at >= 0 && offset >= 0 && offset < RESIDUAL_FIRST0) begin
                if (offset == 0)
                    starts_checked = starts_checked + 1;

                // Frequency words keep their values until the first update
                if (offset <= 1)
                    held_freq[mon_chan] = mon_freq;
                else if (!start_load && mon_freq !== held_freq[mon_chan]
                         && offset < (mon_chan ? FREQ_FIRST1 : FREQ_FIRST0)) begin
                    errors = errors + 1;
                    $display("ERROR start at enabled cycle %0d: frequency word of channel %0d changed in cycle m0 + %0d",
                             start_at, mon_chan, offset);
                end

                // No residual or lock bit before the first processed vector
                if (offset >= 1 && mon_residual !== 24'd0
                    && offset < (mon_chan ? RESIDUAL_FIRST1 : RESIDUAL_FIRST0)) begin
                    errors = errors + 1;
                    $display("ERROR start at enabled cycle %0d: residual of channel %0d written by cycle m0 + %0d",
                             start_at, mon_chan, offset);
                end
                if ((lock[0] !== 1'b0 && offset < LOCK_FIRST0) || (lock[1] !== 1'b0 && offset < LOCK_FIRST1)) begin
                    errors = errors + 1;
                    $display("ERROR start at enabled cycle %0d: lock %b in cycle m0 + %0d", start_at, lock, offset);
                end

                // At lock level 0 every vector sets its bit, channel 1's first
                if (start_lock_zero) begin
                    if (offset == 0)
                        lock_zero_starts = lock_zero_starts + 1;
                    if (lock[1] === 1'b1)
                        lock1_seen = 1'b1;
                    if (lock[0] === 1'b1 && !lock1_seen) begin
                        errors = errors + 1;
                        $display("ERROR start at enabled cycle %0d: lock bit 0 rose before bit 1", start_at);
                    end
                    if (offset == RESIDUAL_FIRST0 - 1 && lock !== 2'b11) begin
                        errors = errors + 1;
                        $display("ERROR start at enabled cycle %0d: lock %b at lock level 0", start_at, lock);
                    end
                end
            end
        end
    endtask

    // Starts are found from the driven inputs, as the lane decodes them
    task note_start;
        input [INPUT_BITS-1:0] word;
        begin
            if (word[197])
                lane_running = 1'b0;
            else if (word[196]) begin
                if (word[194] && word[193] && !lane_running) begin
                    start_at        = driven;
                    start_load      = word[49];
                    start_lock_zero = word[121:98] == 24'd0;
                    lock1_seen      = 1'b0;
                end
                if (word[194])
                    lane_running = word[193];
                driven = driven + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Drive and compare
    // ------------------------------------------------------------------

    // Inputs change on the falling edge. The results of the cycle driven
    // at falling edge n stand at the ports from the second rising edge
    // after it, so they are compared at falling edge n + 2.
    initial begin
        errors      = 0;
        compared    = 0;
        cic_updates = 0;
        enable_seen[0] = 1'b0;
        enable_seen[1] = 1'b0;
        driven           = 0;
        lane_running     = 1'b0;
        start_at         = -1;
        start_load       = 1'b0;
        start_lock_zero  = 1'b0;
        lock1_seen       = 1'b0;
        starts_checked   = 0;
        lock_zero_starts = 0;

        for (cycle = 0; cycle < INPUT_CYCLES + 2; cycle = cycle + 1) begin
            @(negedge clk_core);

            if (mon_valid !== enable_seen[1]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d mon_valid %b, expected %b", cycle, mon_valid, enable_seen[1]);
            end

            if (enable_seen[1]) begin
                if (compared >= EXPECTED_CYCLES) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d more enabled cycles than expected", cycle);
                end else begin
                    if (observed !== expected[compared]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("ERROR enabled cycle %0d: got %h, expected %h", compared, observed, expected[compared]);
                    end
                    if (cic_valid === 1'b1)
                        cic_updates = cic_updates + 1;
                    check_start_rule;
                end
                compared = compared + 1;
            end else if (cic_valid !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR cycle %0d cic_valid outside an enabled cycle", cycle);
            end

            enable_seen[1] = enable_seen[0];
            if (cycle < INPUT_CYCLES) begin
                drive = stimulus[cycle];
                note_start(stimulus[cycle]);
                enable_seen[0] = stimulus[cycle][196];
                core_rst_n = (cycle >= 3) && !stimulus[cycle][197];
            end else begin
                drive[196] = 1'b0;
                enable_seen[0] = 1'b0;
            end
        end

        if (compared != EXPECTED_CYCLES) begin
            errors = errors + 1;
            $display("ERROR compared %0d enabled cycles of %0d", compared, EXPECTED_CYCLES);
        end
        if (cic_updates == 0) begin
            errors = errors + 1;
            $display("ERROR no CIC output was checked");
        end
        if (starts_checked < 2 || lock_zero_starts == 0) begin
            errors = errors + 1;
            $display("ERROR start rule checked at %0d starts, %0d of them at lock level 0", starts_checked, lock_zero_starts);
        end

        $display("FIGURE lane_unit_enabled_cycles %0d", compared);
        $display("FIGURE lane_unit_cic_updates %0d", cic_updates);
        $display("FIGURE lane_unit_starts %0d", starts_checked);
        if (errors != 0)
            $fatal(1, "FAIL lane unit test, %0d mismatches", errors);
        $display("PASS lane unit test");
        $finish;
    end

endmodule
