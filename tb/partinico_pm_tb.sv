// ----------------------------------------------------------------------
// partinico_pm_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module partinico_pm_tb;

    // ------------------------------------------------------------------
    // Sizes and register offsets
    // ------------------------------------------------------------------

    // PARTINICO_PM12 selects the 12-channel derivative, with its own top
    // module and vectors.
`ifdef PARTINICO_PM12
    localparam int    LANES         = 6;
    localparam string DEFAULT_CASES = "tests/cases_pm12";
`else
    localparam int    LANES         = 3;
    localparam string DEFAULT_CASES = "tests/cases";
`endif
    localparam int    NCH           = 2 * LANES;
    localparam int    NSTREAMS      = 4 * LANES;
    localparam int    NSCAN         = 2 * LANES + 4;

    localparam bit [11:0] REG_ID          = 12'h000;
    localparam bit [11:0] REG_FIFO_LEVEL  = 12'h010;
    localparam bit [11:0] REG_IRQ_ENABLE  = 12'h014;
    localparam bit [11:0] REG_IRQ_STATUS  = 12'h018;
    localparam bit [11:0] REG_COEF_ADDR   = 12'h060;
    localparam bit [11:0] REG_COEF_DATA   = 12'h064;
    localparam bit [11:0] REG_REC_LOW     = 12'h070;
    localparam bit [11:0] REG_REC_HIGH    = 12'h074;

    // Program operations, written by the vector generator
    localparam bit [7:0] OP_END       = 8'h00;
    localparam bit [7:0] OP_STREAM    = 8'h01;
    localparam bit [7:0] OP_TONE      = 8'h02;
    localparam bit [7:0] OP_NOISE     = 8'h03;
    localparam bit [7:0] OP_DRAIN     = 8'h04;
    localparam bit [7:0] OP_AT        = 8'h05;
    localparam bit [7:0] OP_WRITE     = 8'h06;
    localparam bit [7:0] OP_READ      = 8'h07;
    localparam bit [7:0] OP_CYCLES    = 8'h08;
    localparam bit [7:0] OP_RECORDS   = 8'h09;
    localparam bit [7:0] OP_READER    = 8'h0A;
    localparam bit [7:0] OP_RESET     = 8'h0B;
    localparam bit [7:0] OP_RESYNC    = 8'h0C;
    localparam bit [7:0] OP_EXPECT    = 8'h0D;
    localparam bit [7:0] OP_LOCK      = 8'h0E;
    localparam bit [7:0] OP_MARK      = 8'h0F;
    localparam bit [7:0] OP_ACQ_WAIT  = 8'h10;
    localparam bit [7:0] OP_IDLE_WAIT = 8'h11;
    localparam bit [7:0] OP_HANDSHAKE = 8'h12;
    localparam bit [7:0] OP_FIRST     = 8'h13;
    localparam bit [7:0] OP_PCYCLES   = 8'h14;
    localparam bit [7:0] OP_APPROX    = 8'h15;
    localparam bit [7:0] OP_IRQ       = 8'h16;
    localparam bit [7:0] OP_LATENCY   = 8'h17;

    localparam int PROGRAM_WORDS = 16384;
    localparam int RECORD_WORDS  = 16384;
    localparam int QUEUE_WORDS   = 4096;

    // ------------------------------------------------------------------
    // Run selection and timing
    // ------------------------------------------------------------------

    string test_name;
    real   core_period;
    real   apb_period;
    int    seed;
    real   watchdog_us;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 6.666;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("watchdog_us=%f", watchdog_us))
            watchdog_us = 3000.0;
        apb_period = 20.0;
    end

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic                  clk_core;
    logic                  core_rst_n;
    logic                  pclk;
    logic                  presetn;
    logic [14*LANES-1:0]   adc_sample;
    logic                  adc_valid;
    logic                  time_sync;
    wire  [2*LANES-1:0]    status_lock;
    wire                   status_acq_busy;
    wire                   status_overflow;
    wire                   status_idle;
    logic [11:0]           paddr;
    logic                  psel;
    logic                  penable;
    logic                  pwrite;
    logic [31:0]           pwdata;
    wire  [31:0]           prdata;
    wire                   pready;
    wire                   pslverr;
    wire                   irq;
    logic                  scan_en;
    logic                  test_mode;
    logic [NSCAN-1:0]      scan_in;
    wire  [NSCAN-1:0]      scan_out;

`ifdef PARTINICO_PM12
    partinico_pm12 dut (
`else
    partinico_pm dut (
`endif
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      (adc_sample),
        .adc_valid       (adc_valid),
        .time_sync       (time_sync),
        .status_lock     (status_lock),
        .status_acq_busy (status_acq_busy),
        .status_overflow (status_overflow),
        .status_idle     (status_idle),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks and watchdog
    // ------------------------------------------------------------------

    initial begin
        clk_core = 1'b0;
        #1;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    // The APB clock starts at a phase drawn from the seed, so every run meets the
    // handshakes at another alignment of the two clocks.
    initial begin
        pclk = 1'b0;
        #(1.0 + (seed % 17) * 1.13);
        forever #(apb_period / 2.0) pclk = ~pclk;
    end

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    end

    // ------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------

    int  program_counter;

    // The first failure ends the run, unless +keep_going asks for a list of them.
    int  failures;
    bit  keep_going;
    initial keep_going = $test$plusargs("keep_going");

    task automatic fail(input string reason);
        failures++;
        $display("ERROR: %s (run %s, step %0d, %0t)", reason, test_name, program_counter, $time);
        if (!keep_going || failures >= 40) begin
            $display("BENCH FAIL %s", reason);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------

    logic [127:0] program_words [0:PROGRAM_WORDS-1];
    logic [63:0]  expected      [0:RECORD_WORDS-1];
    logic [15:0]  sine_table    [0:4095];
    int           expected_count;
    string        cases;

    initial begin
        for (int i = 0; i < PROGRAM_WORDS; i++)
            program_words[i] = '0;
        for (int i = 0; i < RECORD_WORDS; i++)
            expected[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        if (!$value$plusargs("cases=%s", cases))
            cases = DEFAULT_CASES;
        $readmemh({cases, "/sine.hex"}, sine_table);
        $readmemh({cases, "/", test_name, ".prog.hex"}, program_words);
        $readmemh({cases, "/", test_name, ".records.hex"}, expected);
        expected_count = 0;
        while (expected_count < RECORD_WORDS && expected[expected_count] !== 64'hFFFF_FFFF_FFFF_FFFF)
            expected_count++;
    end

    // ------------------------------------------------------------------
    // Sample stimulus
    // ------------------------------------------------------------------

    // Segments and tone settings reach the driver through one queue, so the
    // stimulus stream is exactly the one that the generator computes.
    logic [127:0] drive_queue [0:QUEUE_WORDS-1];
    int           queue_head;
    int           queue_tail;

    logic [31:0]  tone_phase [0:NCH-1];
    logic [31:0]  tone_step  [0:NCH-1];
    logic [31:0]  tone_ramp  [0:NCH-1];
    logic [13:0]  tone_amp   [0:NCH-1];
    logic [31:0]  noise_state;
    logic [31:0]  garbage;

    int           segment_left;
    bit           segment_valid;
    bit           segment_sync;
    bit           sample_chan;
    longint       enabled_count;
    longint       core_cycles;
    longint       latency_sample;
    longint       latency_pin_cycle;
    bit           driver_idle;

    function automatic logic [31:0] xorshift(input logic [31:0] x);
        logic [31:0] y;
        y = x ^ (x << 13);
        y = y ^ (y >> 17);
        y = y ^ (y << 5);
        return y;
    endfunction

    function automatic logic [13:0] tone_sample(input int channel, input logic [2:0] noise);
        logic signed [15:0] sine;
        logic signed [31:0] product;
        logic signed [31:0] value;
        sine    = sine_table[tone_phase[channel][31:20]];
        product = sine * $signed({18'd0, tone_amp[channel]});
        value   = (product >>> 15) + $signed({{29{1'b0}}, noise}) - 4;
        if (value > 8191)
            value = 8191;
        if (value < -8192)
            value = -8192;
        return value[13:0];
    endfunction

    // Noise on every lane while adc_valid is low
    function automatic logic [14*LANES-1:0] garbage_word();
        logic [14*LANES-1:0] word;
        for (int lane = 0; lane < LANES; lane++) begin
            garbage = xorshift(garbage);
            word[14*lane +: 14] = garbage[27:14];
        end
        return word;
    endfunction

    task automatic queue_push(input logic [127:0] word);
        if (queue_tail - queue_head >= QUEUE_WORDS)
            fail("stimulus queue overflow");
        drive_queue[queue_tail % QUEUE_WORDS] = word;
        queue_tail++;
    endtask

    initial begin
        queue_head    = 0;
        queue_tail    = 0;
        segment_left  = 0;
        segment_valid = 1'b0;
        segment_sync  = 1'b0;
        sample_chan   = 1'b0;
        enabled_count = 0;
        core_cycles   = 0;
        latency_sample    = -1;
        latency_pin_cycle = -1;
        driver_idle   = 1'b1;
        noise_state   = 32'h1;
        garbage       = 32'h2545_F491 ^ seed;
        for (int c = 0; c < NCH; c++) begin
            tone_phase[c] = '0;
            tone_step[c]  = '0;
            tone_ramp[c]  = '0;
            tone_amp[c]   = '0;
        end
        adc_valid  = 1'b0;
        adc_sample = '0;
        time_sync  = 1'b0;
    end

    always @(posedge clk_core) begin
        #(DRIVE_DELAY / 2.0);
        core_cycles = core_cycles + 1;

        // Next segment
        while (segment_left == 0 && queue_head != queue_tail) begin
            logic [127:0] word;
            int           channel;
            word = drive_queue[queue_head % QUEUE_WORDS];
            queue_head++;
            channel = word[119:112];
            case (word[127:120])
                OP_STREAM: begin
                    segment_left  = word[31:0];
                    segment_valid = word[112];
                    segment_sync  = word[113];
                end
                OP_TONE: begin
                    tone_step[channel] = word[95:64];
                    tone_amp[channel]  = word[13:0];
                    tone_ramp[channel] = word[63:32];
                    if (word[16])
                        tone_phase[channel] = '0;
                end
                OP_NOISE: begin
                    noise_state = word[31:0];
                end
                default: fail("bad stimulus word");
            endcase
        end

        // Drive one cycle
        if (segment_left > 0) begin
            segment_left = segment_left - 1;
            driver_idle = 1'b0;
            adc_valid   = segment_valid;
            time_sync   = segment_sync;
            if (segment_valid) begin
                logic [14*LANES-1:0] word;
                for (int lane = 0; lane < LANES; lane++) begin
                    int channel;
                    channel     = 2 * lane + sample_chan;
                    noise_state = xorshift(noise_state);
                    word[14*lane +: 14] = tone_sample(channel, noise_state[31:29]);
                    tone_phase[channel] = tone_phase[channel] + tone_step[channel];
                    tone_step[channel]  = tone_step[channel] + tone_ramp[channel];
                end
                adc_sample = word;
                if (!sample_chan && enabled_count == latency_sample)
                    latency_pin_cycle = core_cycles;
                if (sample_chan)
                    enabled_count = enabled_count + 2;
                sample_chan = ~sample_chan;
            end else begin
                adc_sample  = garbage_word();
                sample_chan = 1'b0;
            end
        end else begin
            adc_valid   = 1'b0;
            time_sync   = 1'b0;
            adc_sample  = garbage_word();
            sample_chan = 1'b0;
            driver_idle = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    bit     apb_lock;
    int     apb_timeout;
    logic [2:0] irq_enable_shadow;

    initial begin
        psel              = 1'b0;
        penable           = 1'b0;
        pwrite            = 1'b0;
        paddr             = '0;
        pwdata            = '0;
        apb_lock          = 1'b0;
        apb_timeout       = 4000;
        irq_enable_shadow = '0;
        scan_en           = 1'b0;
        test_mode         = 1'b0;
        scan_in           = '0;
    end

    function automatic bit is_pclk_register(input logic [11:0] address);
        return address == REG_ID || address == REG_FIFO_LEVEL || address == REG_IRQ_ENABLE ||
               address == REG_IRQ_STATUS || address == REG_REC_LOW || address == REG_REC_HIGH;
    endfunction

    // Inputs change shortly after the clock edge, so no flip-flop of the design
    // can take a new value in the edge that set it.
    localparam real DRIVE_DELAY = 1.0;

    // One transfer. The access phase is checked at the falling edge, where the
    // slave outputs are settled, and ends at the next rising edge. An APB reset
    // ends the transfer without a response, as the master is reset too.
    bit apb_aborted;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output int waits);
        while (apb_lock)
            @(posedge pclk);
        apb_lock = 1'b1;
        apb_aborted = 1'b0;
        @(posedge pclk);
        #(DRIVE_DELAY);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(posedge pclk);
        #(DRIVE_DELAY);
        penable = 1'b1;
        waits = 0;
        forever begin
            @(negedge pclk);
            if (presetn !== 1'b1) begin
                apb_aborted = 1'b1;
                break;
            end
            if (pready === 1'b1)
                break;
            if (pready !== 1'b0)
                fail($sformatf("pready is %b in an access to 0x%03h", pready, address));
            waits++;
            if (waits > apb_timeout)
                fail($sformatf("APB access to 0x%03h never completed", address));
        end
        read_data = prdata;
        error     = pslverr;
        if (apb_aborted) begin
            read_data = '0;
            error     = 1'b1;
            psel    = 1'b0;
            penable = 1'b0;
            while (presetn !== 1'b1)
                @(posedge pclk);
            apb_lock = 1'b0;
            return;
        end
        if ($isunknown(error))
            fail($sformatf("pslverr unknown at the end of an access to 0x%03h", address));
        if (!write && $isunknown(read_data))
            fail($sformatf("read data of 0x%03h unknown", address));
        if (error && !write && read_data !== 32'h0)
            fail($sformatf("refused read of 0x%03h returned 0x%08h, not 0", address, read_data));
        if (is_pclk_register(address) && waits != 1)
            fail($sformatf("pclk register 0x%03h took %0d wait states, not 1", address, waits));
        if (!is_pclk_register(address) && !error && waits < 2)
            fail($sformatf("core register 0x%03h answered after %0d wait states", address, waits));
        @(posedge pclk);
        #(DRIVE_DELAY);
        psel    = 1'b0;
        penable = 1'b0;
        apb_lock = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int expect_error);
        logic [31:0] ignored;
        bit          error;
        int          waits;
        apb_transfer(1'b1, address, data, ignored, error, waits);
        if (expect_error != 2 && error != expect_error[0])
            fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error, expect_error));
        if (address == REG_IRQ_ENABLE && !error)
            irq_enable_shadow = data[2:0];
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
        int waits;
        apb_transfer(1'b0, address, 32'h0, data, error, waits);
    endtask

    // ------------------------------------------------------------------
    // Record reader and checker
    // ------------------------------------------------------------------

    bit     reader_on;
    bit     reader_busy;
    int     record_index;
    int     records_read;
    bit     resync;
    bit     use_irq;

    initial begin
        reader_on    = 1'b0;
        reader_busy  = 1'b0;
        record_index = 0;
        records_read = 0;
        resync       = 1'b0;
        use_irq      = 1'b0;
    end

    function automatic string describe(input logic [63:0] record);
        if (record[63:56] == 8'h80)
            return $sformatf("stamp %0d", record[55:0]);
        if (record[63:56] == 8'h81)
            return $sformatf("sync %0d", record[55:0]);
        return $sformatf("stage %0d stream %0d value %0d", record[62:61], record[60:56],
                         $signed(record[55:0]));
    endfunction

    // Physical bounds on chosen records, besides the exact comparison
    longint approx_value [int];
    longint approx_limit [int];

    task automatic check_bounds(input int index, input logic [63:0] record);
        longint value;
        longint error;
        if (!approx_value.exists(index))
            return;
        value = longint'({{8{record[55]}}, record[55:0]});
        error = value - approx_value[index];
        if (error < 0)
            error = -error;
        if (error > approx_limit[index])
            fail($sformatf("record %0d (%s) is %0d away from %0d, more than %0d", index, describe(record),
                           error, approx_value[index], approx_limit[index]));
    endtask

    task automatic check_record(input logic [63:0] record);
        records_read++;
        if (resync) begin
            // After a reset with traffic the writer may have lost sets, so the
            // first whole set decides where the expected list goes on.
            if (record[63:56] != 8'h80 && record[63:56] != 8'h81)
                return;
            // At most the set in writing and the next one may be lost.
            for (int j = record_index; j < expected_count && j <= record_index + 2 * (NSTREAMS + 2); j++) begin
                if (expected[j] === record) begin
                    record_index = j + 1;
                    resync = 1'b0;
                    return;
                end
            end
            fail($sformatf("record %016h (%s) after a reset is not expected", record, describe(record)));
        end
        if (record_index >= expected_count)
            fail($sformatf("unexpected record %016h (%s), all %0d expected were read", record,
                           describe(record), expected_count));
        if (record !== expected[record_index])
            fail($sformatf("record %0d is %016h (%s), expected %016h (%s)", record_index, record,
                           describe(record), expected[record_index], describe(expected[record_index])));
        check_bounds(record_index, record);
        record_index++;
    endtask

    initial begin : reader
        logic [31:0] level;
        logic [31:0] low;
        logic [31:0] high;
        bit          error;
        forever begin
            while (!reader_on) begin
                reader_busy = 1'b0;
                @(posedge pclk);
            end
            reader_busy = 1'b1;
            if (use_irq) begin
                repeat (4) @(posedge pclk);
                if (irq !== 1'b1)
                    continue;
            end
            apb_read(REG_FIFO_LEVEL, level, error);
            if (apb_aborted) begin
                resync = 1'b1;
                continue;
            end
            if (error)
                fail("FIFO_LEVEL read refused");
            if (level > 256)
                fail($sformatf("FIFO_LEVEL reads %0d", level));
            if (use_irq && irq_enable_shadow == 3'b001 && level == 0)
                fail("irq high with records waiting enabled, but FIFO_LEVEL is 0");
            if (level == 0) begin
                repeat (6) @(posedge pclk);
                continue;
            end
            for (int i = 0; i < level && reader_on; i++) begin
                apb_read(REG_REC_LOW, low, error);
                if (apb_aborted || (error && resync))
                    break;
                if (error)
                    fail($sformatf("REC_LOW refused with FIFO_LEVEL %0d", level));
                apb_read(REG_REC_HIGH, high, error);
                if (apb_aborted || (error && resync))
                    break;
                if (error)
                    fail($sformatf("REC_HIGH refused with FIFO_LEVEL %0d", level));
                check_record({high, low});
            end
        end
    end

    task automatic reader_stop();
        reader_on = 1'b0;
        while (reader_busy)
            @(posedge pclk);
    endtask

    // ------------------------------------------------------------------
    // Status checks, every cycle
    // ------------------------------------------------------------------

    // Expected values: 0 or 1 are checked in every cycle, 2 is not checked
    int           expect_overflow;
    int           expect_busy;
    int           expect_idle;
    int           expect_lock_mode;
    int           expect_irq;
    logic [NCH-1:0] expect_lock;
    bit           checks_on;
    bit           apb_checks_on;

    longint       busy_cycles;
    longint       busy_enabled;
    longint       busy_start_enabled;
    longint       acquisition_max;
    int           acquisitions;
    bit           busy_seen;
    bit           idle_seen;

    initial begin
        expect_overflow  = 2;
        expect_busy      = 2;
        expect_idle      = 2;
        expect_lock_mode = 0;
        expect_irq       = 2;
        expect_lock      = '0;
        checks_on        = 1'b0;
        apb_checks_on    = 1'b0;
        busy_cycles      = 0;
        acquisition_max  = 0;
        acquisitions     = 0;
        busy_seen        = 1'b0;
        idle_seen        = 1'b0;
    end

    always @(negedge clk_core) begin
        if (checks_on) begin
            if ($isunknown({status_lock, status_acq_busy, status_overflow, status_idle}))
                fail("a status output is unknown");
            if (expect_overflow != 2 && status_overflow !== expect_overflow[0])
                fail($sformatf("status_overflow is %b, expected %0d", status_overflow, expect_overflow));
            if (expect_busy != 2 && status_acq_busy !== expect_busy[0])
                fail($sformatf("status_acq_busy is %b, expected %0d", status_acq_busy, expect_busy));
            if (expect_idle != 2 && status_idle !== expect_idle[0])
                fail($sformatf("status_idle is %b, expected %0d", status_idle, expect_idle));
            if (expect_lock_mode == 1 && status_lock !== expect_lock)
                fail($sformatf("status_lock is %03h, expected %03h", status_lock, expect_lock));
        end

        // Acquisition time, capture start to seed
        if (checks_on && status_acq_busy === 1'b1) begin
            if (!busy_seen)
                busy_start_enabled = enabled_count;
            busy_seen   = 1'b1;
            busy_cycles = busy_cycles + 1;
        end else if (busy_seen) begin
            busy_seen    = 1'b0;
            busy_enabled = enabled_count - busy_start_enabled;
            acquisitions++;
            if (busy_cycles > acquisition_max)
                acquisition_max = busy_cycles;
            $display("acquisition %0d: busy for %0d cycles, %0d enabled cycles", acquisitions, busy_cycles, busy_enabled);
            busy_cycles = 0;
        end

        if (checks_on && status_idle === 1'b1)
            idle_seen = 1'b1;
    end

    bit trace_apb;
    initial trace_apb = $test$plusargs("trace_apb");

    always @(negedge pclk) begin
        if (trace_apb && (psel || pready))
            $display("%0t apb psel %b penable %b paddr %03h pready %b pslverr %b prdata %08h", $time, psel, penable, paddr, pready, pslverr, prdata);
        if (apb_checks_on) begin
            if ($isunknown({irq, pready}))
                fail("irq or pready is unknown");
            if (irq_enable_shadow == 3'b000 && irq !== 1'b0)
                fail("irq is high with every interrupt disabled");
            if (expect_irq != 2 && irq !== expect_irq[0])
                fail($sformatf("irq is %b, expected %0d", irq, expect_irq));
        end
    end

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    localparam int CORE_RESET_CYCLES = 30;
    localparam int APB_RESET_CYCLES  = 10;

    // Each reset is held for its minimum length in both clocks, whichever is longer.
    task automatic apply_reset(input bit core, input bit apb);
        real length;
        length = CORE_RESET_CYCLES * core_period;
        if (APB_RESET_CYCLES * apb_period > length)
            length = APB_RESET_CYCLES * apb_period;
        if (core)
            core_rst_n = 1'b0;
        if (apb) begin
            presetn = 1'b0;
            irq_enable_shadow = 3'b000;
            if (expect_irq == 1)
                expect_irq = 0;
        end
        if (core || apb)
            resync = 1'b1;
        #(length);
        if (core)
            core_rst_n = 1'b1;
        if (apb)
            presetn = 1'b1;
    endtask

    // Both resets start high and fall once the clocks run. The simulator acts on
    // an asynchronous reset only at its edge, and a lane whose clock is gated off
    // would otherwise keep its random start when its reset net is low from time 0.
    localparam int POWER_UP_CYCLES = 12;

    initial begin
        core_rst_n = 1'b1;
        presetn    = 1'b1;
    end

    // ------------------------------------------------------------------
    // Program interpreter
    // ------------------------------------------------------------------

    task automatic wait_core(input longint cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_drained();
        longint start;
        start = core_cycles;
        while (queue_head != queue_tail || segment_left != 0 || !driver_idle) begin
            @(posedge clk_core);
            if (core_cycles - start > 2000000)
                fail("stimulus never drained");
        end
    endtask

    task automatic wait_records(input int count, input longint limit);
        longint start;
        start = core_cycles;
        while (record_index < count) begin
            @(posedge clk_core);
            if (core_cycles - start > limit)
                fail($sformatf("only %0d of %0d records arrived", record_index, count));
        end
    endtask

    longint mark_ns [0:7];
    longint mark_enabled [0:7];
    longint mark_cycles [0:7];

    task automatic run_program();
        logic [127:0] word;
        logic [7:0]   op;
        logic [7:0]   a;
        logic [31:0]  b;
        logic [63:0]  c;
        logic [31:0]  data;
        bit           error;
        program_counter = 0;
        forever begin
            word = program_words[program_counter];
            op = word[127:120];
            a  = word[119:112];
            b  = word[95:64];
            c  = word[63:0];
            case (op)
                OP_END: return;
                OP_STREAM, OP_TONE, OP_NOISE: queue_push(word);
                OP_DRAIN: begin
                    wait_drained();
                    wait_core(c);
                end
                OP_AT: begin
                    longint start;
                    start = core_cycles;
                    while (enabled_count < c) begin
                        @(posedge clk_core);
                        if (core_cycles - start > 2000000)
                            fail($sformatf("enabled cycle %0d never came", c));
                    end
                end
                OP_WRITE: apb_write(b[11:0], c[31:0], a);
                OP_READ: begin
                    apb_read(b[11:0], data, error);
                    if (a != 2 && error != a[0])
                        fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", b[11:0], error, a));
                    if ((data & c[63:32]) !== (c[31:0] & c[63:32]))
                        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                       b[11:0], data, c[31:0], c[63:32]));
                end
                OP_CYCLES: wait_core(c);
                OP_PCYCLES: repeat (c) @(posedge pclk);
                OP_RECORDS: wait_records(c[31:0], b == 0 ? 400000 : b);
                OP_READER: begin
                    if (a[0]) begin
                        use_irq   = a[1];
                        reader_on = 1'b1;
                    end else begin
                        reader_stop();
                    end
                end
                OP_RESET: apply_reset(a[0], a[1]);
                OP_RESYNC: begin
                    if (a[0]) begin
                        resync       = 1'b0;
                        record_index = c[31:0];
                    end else begin
                        resync = 1'b1;
                        if (c[31:0] > record_index)
                            record_index = c[31:0];
                    end
                end
                OP_EXPECT: begin
                    case (b[3:0])
                        0: expect_overflow = c;
                        1: expect_busy     = c;
                        2: expect_idle     = c;
                        3: checks_on       = c[0];
                        4: apb_checks_on   = c[0];
                        5: expect_irq      = c;
                        default: fail("bad expectation");
                    endcase
                end
                OP_LOCK: begin
                    expect_lock      = c[NCH-1:0];
                    expect_lock_mode = a;
                end
                OP_MARK: begin
                    mark_ns[a]      = longint'($realtime);
                    mark_enabled[a] = enabled_count;
                    mark_cycles[a]  = core_cycles;
                end
                OP_ACQ_WAIT: acquisition_wait(c);
                OP_IDLE_WAIT: idle_wait(c, b);
                OP_HANDSHAKE: handshake_reset(a, b, c);
                OP_FIRST: first_access(a, b, c);
                OP_IRQ: begin
                    repeat (4) @(negedge pclk);
                    if (irq !== a[0])
                        fail($sformatf("irq is %b, expected %0d", irq, a[0]));
                end
                OP_LATENCY: set_latency(a, b, c);
                OP_APPROX: begin
                    approx_value[b] = longint'({{8{c[55]}}, c[55:0]});
                    approx_limit[b] = longint'(1) << c[61:56];
                end
                default: fail($sformatf("bad program operation %02h", op));
            endcase
            program_counter++;
        end
    endtask

    // ------------------------------------------------------------------
    // Acquisition and idle waits
    // ------------------------------------------------------------------

    // Busy covers capture start to the seed, 18 frames of enabled cycles.
    task automatic acquisition_wait(input longint limit);
        longint start;
        int     finished;
        finished = acquisitions;
        start  = core_cycles;
        while (acquisitions == finished) begin
            @(posedge clk_core);
            if (core_cycles - start > limit)
                fail("the acquisition did not finish");
        end
        if (busy_enabled < 5400 - 4 || busy_enabled > 5400 + 4)
            fail($sformatf("busy lasted %0d enabled cycles, expected 18 frames (5400)", busy_enabled));
    endtask

    task automatic idle_wait(input longint limit, input longint hold);
        longint start;
        start = core_cycles;
        while (status_idle !== 1'b1) begin
            @(posedge clk_core);
            if (core_cycles - start > limit) begin
                fail("status_idle never rose");
                return;
            end
        end
        repeat (hold) begin
            @(negedge clk_core);
            if (status_idle !== 1'b1) begin
                fail("status_idle fell while idle");
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Record set latency
    // ------------------------------------------------------------------

    // The first record of a set raises irq (records waiting) in an empty FIFO.
    // Its delay from the frame-start sample that ends the frame is taken once
    // as the reference, and later sets may exceed it by at most extra cycles.
    longint latency_reference;

    task automatic set_latency(input logic [7:0] kind, input logic [31:0] extra, input logic [63:0] sample);
        longint start;
        longint latency;
        latency_pin_cycle = -1;
        latency_sample    = sample;
        start = core_cycles;
        while (latency_pin_cycle < 0) begin
            @(posedge clk_core);
            if (core_cycles - start > 400000) begin
                fail($sformatf("enabled sample %0d never came", sample));
                return;
            end
        end
        @(negedge pclk);
        if (irq !== 1'b0) begin
            fail($sformatf("irq is %b at the frame start of sample %0d, so the set latency cannot be taken", irq, sample));
            return;
        end
        while (irq !== 1'b1) begin
            @(negedge pclk);
            if (core_cycles - latency_pin_cycle > 3000) begin
                fail($sformatf("no record within 3000 cycles of sample %0d", sample));
                return;
            end
        end
        latency = core_cycles - latency_pin_cycle;
        latency_sample = -1;
        $display("set latency after sample %0d: %0d cycles", sample, latency);
        if (kind == 0)
            latency_reference = latency;
        else if (latency > latency_reference + extra)
            fail($sformatf("set after sample %0d came %0d cycles after its frame start, more than %0d + %0d",
                           sample, latency, latency_reference, extra));
    endtask

    // ------------------------------------------------------------------
    // Resets across a register handshake
    // ------------------------------------------------------------------

    // A coefficient write is started and one reset cuts it after delay clk_core
    // cycles. COEF_ADDR then tells whether the write was done once, never or
    // twice, because every done access increments it.
    task automatic handshake_reset(input logic [7:0] kind, input logic [31:0] delay, input logic [63:0] base);
        logic [31:0] data;
        logic [31:0] address;
        bit          error;
        bit          core;
        bit          apb;
        core = kind[0];
        apb  = kind[1];
        apb_write(REG_COEF_ADDR, base[7:0], 0);
        fork
            begin
                logic [31:0] ignored;
                bit          refused;
                int          waits;
                apb_transfer(1'b1, REG_COEF_DATA, 32'h0000_5A5A ^ delay, ignored, refused, waits);
            end
            begin
                repeat (delay) @(posedge clk_core);
                #(core_period * 0.3);
                apply_reset(core, apb);
            end
        join
        wait_core(8);
        read_core_register(REG_COEF_ADDR, address);
        if (core) begin
            if (address[7:0] !== 8'h00)
                fail($sformatf("COEF_ADDR is %0d after a core reset cut a write at %0d, expected 0", address[7:0], delay));
        end else begin
            if (address[7:0] !== base[7:0] && address[7:0] !== base[7:0] + 8'd1)
                fail($sformatf("COEF_ADDR moved from %0d to %0d across an APB reset at %0d", base[7:0], address[7:0], delay));
        end
    endtask

    // A core register read that retries while the pclk side waits for the core.
    task automatic read_core_register(input logic [11:0] address, output logic [31:0] data);
        bit error;
        for (int attempt = 0; attempt < 20; attempt++) begin
            apb_read(address, data, error);
            if (!error)
                return;
        end
        fail($sformatf("core register 0x%03h stayed refused after a reset", address));
    endtask

    // An access in the first pclk cycle after a reset ends. A refused write must
    // leave the register as it was and an accepted one must change it.
    task automatic first_access(input logic [7:0] kind, input logic [31:0] value, input logic [63:0] previous);
        logic [31:0] data;
        logic [31:0] read_back;
        bit          error;
        bit          refused;
        int          waits;
        apply_reset(kind[0], kind[1]);
        apb_transfer(1'b1, REG_COEF_ADDR, value, data, refused, waits);
        apb_transfer(1'b0, REG_ID, 32'h0, data, error, waits);
        if (error || data !== {16'h504D, 8'h01, 8'(LANES)})
            fail($sformatf("ID read after a reset gave 0x%08h, error %0d", data, error));
        read_core_register(REG_COEF_ADDR, read_back);
        if (refused && read_back[7:0] !== previous[7:0])
            fail($sformatf("COEF_ADDR is %0d after a refused first write, expected %0d", read_back[7:0], previous[7:0]));
        if (!refused && read_back[7:0] !== value[7:0])
            fail($sformatf("COEF_ADDR is %0d after the first access wrote %0d", read_back[7:0], value[7:0]));
    endtask

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------

    initial begin : main
        logic [31:0] data;
        bit          error;
        program_counter = 0;
        #2;
        if (expected_count == 0 && program_words[0] === 128'h0)
            fail($sformatf("no vectors for run %s in %s", test_name, cases));
        repeat (POWER_UP_CYCLES) @(posedge pclk);
        apply_reset(1'b1, 1'b1);
        resync = 1'b0;
        wait_core(8);
        checks_on     = 1'b1;
        apb_checks_on = 1'b1;

        run_program();

        // Every expected record read, none left over
        wait_drained();
        wait_records(expected_count, 400000);
        repeat (40) @(posedge pclk);
        reader_stop();
        apb_read(REG_FIFO_LEVEL, data, error);
        if (data != 0)
            fail($sformatf("%0d records left in the FIFO at the end", data));
        if (record_index != expected_count)
            fail($sformatf("%0d of %0d records checked", record_index, expected_count));

        // Figures
        $display("records checked: %0d", record_index);
        if (acquisitions > 0)
            $display("FIGURE acquisition_cycles %0d", acquisition_max);
        if (mark_ns[1] > mark_ns[0]) begin
            real rate;
            rate = real'(mark_enabled[1] - mark_enabled[0]) / real'(mark_cycles[1] - mark_cycles[0]);
            $display("FIGURE lane_samples_per_cycle %0.4f", rate);
            $display("FIGURE full_start_ns %0d", mark_ns[0]);
            $display("FIGURE full_end_ns %0d", mark_ns[1]);
        end
        if (mark_ns[3] > mark_ns[2]) begin
            $display("FIGURE idle_start_ns %0d", mark_ns[2]);
            $display("FIGURE idle_end_ns %0d", mark_ns[3]);
        end
        if (failures > 0)
            $display("BENCH FAIL %0d checks failed", failures);
        else
            $display("BENCH PASS");
        $finish;
    end

    initial begin
        for (int i = 0; i < 8; i++) begin
            mark_ns[i]      = 0;
            mark_enabled[i] = 0;
            mark_cycles[i]  = 0;
        end
    end

endmodule
