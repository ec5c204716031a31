// ----------------------------------------------------------------------
// acq_engine_tb.v       Unit testbench of the acquisition engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module acq_engine_tb;

    localparam CASES        = 10;
    localparam FRAME_TAPS   = 150;
    localparam SEED_FRAMES  = 17;
    localparam SEED_LATENCY = 2;
    localparam FFT_BUDGET   = 3054;
    localparam TOTAL_BUDGET = 8000;

    // ------------------------------------------------------------------
    // Clock, reset and vectors
    // ------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.333 clk = ~clk;

    reg [15:0] samples  [0:CASES*1024-1];
    reg [31:0] twiddles [0:CASES*256-1];
    reg [43:0] expected [0:CASES-1];
    reg [3:0]  gaps     [0:CASES-1];

    reg [1023:0] vector_dir;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            vector_dir = "build/acq/vectors";
        end
        $readmemh({vector_dir, "/samples.hex"}, samples);
        $readmemh({vector_dir, "/twiddles.hex"}, twiddles);
        $readmemh({vector_dir, "/expected.hex"}, expected);
        $readmemh({vector_dir, "/gaps.hex"}, gaps);
    end

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    reg         start = 1'b0;
    reg         tap_valid = 1'b0;
    reg         tap_frame_start = 1'b0;
    reg  [13:0] tap_sample = 14'd0;
    reg         twid_req = 1'b0;
    reg         twid_write = 1'b0;
    reg  [7:0]  twid_addr = 8'd0;
    reg  [31:0] twid_wdata = 32'd0;
    wire        busy;
    wire        armed;
    wire        done;
    wire        seed_valid;
    wire [47:0] seed_value;
    wire [8:0]  result_bin;
    wire [31:0] result_power;
    wire [31:0] twid_rdata;
    wire        twid_ack;
    wire        empty;

    acq_engine dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .channel         (4'd3),
        .tap_valid       (tap_valid),
        .tap_frame_start (tap_frame_start),
        .tap_sample      (tap_sample),
        .busy            (busy),
        .armed           (armed),
        .done            (done),
        .seed_valid      (seed_valid),
        .seed_value      (seed_value),
        .result_bin      (result_bin),
        .result_power    (result_power),
        .twid_req        (twid_req),
        .twid_write      (twid_write),
        .twid_addr       (twid_addr),
        .twid_wdata      (twid_wdata),
        .twid_rdata      (twid_rdata),
        .twid_ack        (twid_ack),
        .empty           (empty)
    );

    // ------------------------------------------------------------------
    // Cycle counter and error count
    // ------------------------------------------------------------------

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // Tap stream
    // ------------------------------------------------------------------

    // One tap every other cycle, as for one channel of a lane. With gaps
    // on, the enable also drops for random stretches. A tap driven at an
    // edge is on the ports in the cycle numbered cycle + 1.
    integer case_index = 0;
    integer tap_count = 0;
    integer start_cycle = -1;
    integer capture_index = -1;
    integer capture_start_cycle = 0;
    integer capture_end_cycle = 0;
    integer frames_seen = 0;
    integer seed_frame_cycle = -1;
    integer pause = 0;
    reg     phase = 1'b0;
    reg     use_gaps = 1'b0;

    always @(posedge clk) begin
        tap_valid       <= 1'b0;
        tap_frame_start <= 1'b0;
        phase           <= ~phase;
        if (pause > 0) begin
            pause <= pause - 1;
        end else if (phase) begin
            if (use_gaps && ($random & 31) == 0) begin
                pause <= 1 + ($random & 63);
            end else begin
                tap_valid       <= 1'b1;
                tap_frame_start <= (tap_count % FRAME_TAPS) == 0;
                tap_sample      <= $random;
                if ((tap_count % FRAME_TAPS) == 0 && capture_index < 0 && start_cycle >= 0 && cycle > start_cycle) begin
                    capture_index       <= 1;
                    capture_start_cycle <= cycle;
                    frames_seen         <= 0;
                    tap_sample          <= samples[case_index*1024][13:0];
                end else if (capture_index > 0 && capture_index < 1024) begin
                    tap_sample    <= samples[case_index*1024 + capture_index][13:0];
                    capture_index <= capture_index + 1;
                    if (capture_index == 1023) begin
                        capture_end_cycle <= cycle;
                    end
                end
                if ((tap_count % FRAME_TAPS) == 0 && capture_index >= 0) begin
                    frames_seen <= frames_seen + 1;
                    if (frames_seen + 1 == SEED_FRAMES) begin
                        seed_frame_cycle <= cycle + 1;
                    end
                end
                tap_count <= tap_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Twiddle access
    // ------------------------------------------------------------------

    task twiddle_access;
        input         write;
        input  [7:0]  addr;
        input  [31:0] data;
        output [31:0] read_data;
        begin
            @(posedge clk);
            twid_req   <= 1'b1;
            twid_write <= write;
            twid_addr  <= addr;
            twid_wdata <= data;
            @(posedge clk);
            while (!twid_ack) @(posedge clk);
            read_data = twid_rdata;
            twid_req <= 1'b0;
        end
    endtask

    task load_twiddles;
        input integer index;
        integer k;
        reg [31:0] read_data;
        begin
            for (k = 0; k < 256; k = k + 1) begin
                twiddle_access(1'b1, k[7:0], twiddles[index*256 + k], read_data);
            end
            for (k = 0; k < 256; k = k + 37) begin
                twiddle_access(1'b0, k[7:0], 32'd0, read_data);
                if (read_data !== twiddles[index*256 + k]) begin
                    $error("twiddle %0d read back %h, expected %h", k, read_data, twiddles[index*256 + k]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // FFT time
    // ------------------------------------------------------------------

    integer fft_end_cycle = 0;
    reg     fft_run_d = 1'b0;

    always @(posedge clk) begin
        fft_run_d <= dut.fft_run;
        if (fft_run_d && !dut.fft_run) begin
            fft_end_cycle <= cycle;
        end
    end

    // ------------------------------------------------------------------
    // One acquisition
    // ------------------------------------------------------------------

    integer worst_fft = 0;
    integer worst_total = 0;

    task acquire;
        input integer index;
        input         restart_while_busy;
        integer seed_cycle;
        integer busy_cycle;
        integer fft_cycles;
        integer total_cycles;
        reg [8:0]  want_bin;
        reg [31:0] want_power;
        begin
            case_index = index;
            want_bin   = expected[index][40:32];
            want_power = expected[index][31:0];
            use_gaps   = gaps[index][0];
            repeat (1 + ($random & 255)) @(posedge clk);
            capture_index    = -1;
            seed_frame_cycle = -1;
            start_cycle      = cycle;
            start           <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            repeat (3) @(posedge clk);
            if (!armed || busy || empty) begin
                $error("case %0d: not armed after start", index);
                errors = errors + 1;
            end
            while (!busy) @(posedge clk);
            busy_cycle = cycle;
            if (restart_while_busy) begin
                repeat (3000) @(posedge clk);
                start <= 1'b1;
                @(posedge clk);
                start <= 1'b0;
                repeat (3) @(posedge clk);
                if (armed) begin
                    $error("case %0d: start while busy was taken", index);
                    errors = errors + 1;
                end
            end
            while (!seed_valid) begin
                @(posedge clk);
                if (done !== seed_valid) begin
                    $error("case %0d: done and seed_valid differ", index);
                    errors = errors + 1;
                end
            end
            seed_cycle = cycle;
            start_cycle = -1;
            fft_cycles   = fft_end_cycle - capture_end_cycle;
            total_cycles = fft_end_cycle - capture_start_cycle;
            if (fft_cycles > worst_fft) worst_fft = fft_cycles;
            if (total_cycles > worst_total) worst_total = total_cycles;
            $display("case %0d: bin %0d power %0d, FFT %0d cycles after capture end, %0d from capture start, busy %0d cycles",
                     index, result_bin, result_power, fft_cycles, total_cycles, seed_cycle - busy_cycle);
            if (result_bin !== want_bin || result_power !== want_power) begin
                $error("case %0d: result bin %0d power %0d, model bin %0d power %0d",
                       index, result_bin, result_power, want_bin, want_power);
                errors = errors + 1;
            end
            if (seed_value !== {1'b0, want_bin, 38'd0}) begin
                $error("case %0d: seed value %h", index, seed_value);
                errors = errors + 1;
            end
            if (seed_cycle - seed_frame_cycle != SEED_LATENCY) begin
                $error("case %0d: seed %0d cycles after the frame start, expected %0d",
                       index, seed_cycle - seed_frame_cycle, SEED_LATENCY);
                errors = errors + 1;
            end
            if (!use_gaps && seed_cycle - busy_cycle != SEED_FRAMES * FRAME_TAPS * 2) begin
                $error("case %0d: busy for %0d cycles", index, seed_cycle - busy_cycle);
                errors = errors + 1;
            end
            if (fft_cycles > FFT_BUDGET || total_cycles > TOTAL_BUDGET) begin
                $error("case %0d: over the cycle budget", index);
                errors = errors + 1;
            end
            @(posedge clk);
            if (busy || seed_valid || !empty) begin
                $error("case %0d: not idle after the seed", index);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reset during the FFT
    // ------------------------------------------------------------------

    // The table must survive the reset, and an access in the first cycle
    // after it must be served.
    task reset_during_fft;
        input integer index;
        reg [31:0] read_data;
        begin
            case_index = index;
            use_gaps   = 1'b0;
            capture_index = -1;
            start_cycle   = cycle;
            start        <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            while (!dut.fft_run) @(posedge clk);
            repeat (1 + ($random & 1023)) @(posedge clk);
            rst_n <= 1'b0;
            repeat (3) @(posedge clk);
            rst_n       <= 1'b1;
            start_cycle  = -1;
            twid_req    <= 1'b1;
            twid_write  <= 1'b0;
            twid_addr   <= 8'd37;
            @(posedge clk);
            while (!twid_ack) @(posedge clk);
            read_data = twid_rdata;
            twid_req <= 1'b0;
            if (read_data !== twiddles[index*256 + 37]) begin
                $error("twiddle word lost or access refused after reset: %h", read_data);
                errors = errors + 1;
            end
            @(posedge clk);
            if (busy !== 1'b0 || armed !== 1'b0 || empty !== 1'b1 || result_bin !== 9'd0 || result_power !== 32'd0) begin
                $error("engine not cleared by reset");
                errors = errors + 1;
            end
            $display("reset during the FFT: engine cleared, table kept");
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    integer index;

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        if (empty !== 1'b1 || busy !== 1'b0 || armed !== 1'b0 || done !== 1'b0 || seed_valid !== 1'b0 ||
            twid_ack !== 1'b0 || ^{seed_value, result_bin, result_power, twid_rdata} === 1'bx) begin
            $error("engine not idle or outputs unknown after reset");
            errors = errors + 1;
        end
        for (index = 0; index < CASES; index = index + 1) begin
            if (index == 0 || twiddles[index*256 + 1] !== twiddles[(index-1)*256 + 1]) begin
                load_twiddles(index);
            end
            if (index == 5) begin
                reset_during_fft(index);
            end
            acquire(index, index == 2);
        end
        $display("FIGURE acq_fft_cycles_after_capture %0d", worst_fft);
        $display("FIGURE acq_capture_to_result_cycles %0d", worst_total);
        if (errors == 0) begin
            $display("ACQ UNIT PASS");
        end else begin
            $display("ACQ UNIT FAIL (%0d errors)", errors);
            $fatal(1, "acquisition unit test failed");
        end
        $finish;
    end

    initial begin
        #(CASES * 80000.0 * 6.666);
        $fatal(1, "watchdog expired");
    end

endmodule
