// ----------------------------------------------------------------------
// tb_top_latency.sv     Loop latency of every channel at the top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// PARTINICO_PM12 selects the 12-channel derivative.
`ifdef PARTINICO_PM12
`define LATENCY_TOP            partinico_pm12
`define LATENCY_LANE(copy, k)  copy.u_pm.gen_lane[k].u_lane
`else
`define LATENCY_TOP            partinico_pm
`define LATENCY_LANE(copy, k)  copy.gen_lane[k].u_lane
`endif

module tb_top_latency #(parameter integer LATENCY_MAX = 12);

`ifdef PARTINICO_PM12
    localparam integer LANES = 6;
`else
    localparam integer LANES = 3;
`endif
    localparam integer NCH   = 2 * LANES;
    localparam integer NSCAN = 2 * LANES + 4;

    localparam [11:0] REG_CTRL       = 12'h004;
    localparam [11:0] REG_GAIN_KP    = 12'h020;
    localparam [11:0] REG_GAIN_KI    = 12'h024;
    localparam [11:0] REG_LOOP_SHIFT = 12'h028;
    localparam [11:0] REG_FREQ_LO    = 12'h050;
    localparam [11:0] REG_FREQ_HI    = 12'h054;

    localparam integer FRAME        = 300;
    localparam integer RUN_FRAMES   = 4;
    localparam integer WINDOW       = 200;
    localparam [47:0]  TONE_WORD    = 48'd37529996894754;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg pclk     = 1'b0;

    always #3.333 clk_core = ~clk_core;

    initial begin
        #2.2;
        forever #10.0 pclk = ~pclk;
    end

    reg core_rst_n = 1'b0;
    reg presetn    = 1'b0;

    // ------------------------------------------------------------------
    // Two copies, one of them with a phase step on every channel
    // ------------------------------------------------------------------

    reg  [14*LANES-1:0] sample_reference = {14*LANES{1'b0}};
    reg  [14*LANES-1:0] sample_stepped   = {14*LANES{1'b0}};
    reg                 adc_valid        = 1'b0;
    reg  [11:0]         paddr            = 12'h000;
    reg                 psel             = 1'b0;
    reg                 penable          = 1'b0;
    reg                 pwrite           = 1'b0;
    reg  [31:0]         pwdata           = 32'h0;

    wire                pready_reference;
    wire                pready_stepped;
    wire                pslverr_reference;

    `LATENCY_TOP u_reference (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      (sample_reference),
        .adc_valid       (adc_valid),
        .time_sync       (1'b0),
        .status_lock     (),
        .status_acq_busy (),
        .status_overflow (),
        .status_idle     (),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (),
        .pready          (pready_reference),
        .pslverr         (pslverr_reference),
        .irq             (),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ({NSCAN{1'b0}}),
        .scan_out        ()
    );

    `LATENCY_TOP u_stepped (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      (sample_stepped),
        .adc_valid       (adc_valid),
        .time_sync       (1'b0),
        .status_lock     (),
        .status_acq_busy (),
        .status_overflow (),
        .status_idle     (),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (),
        .pready          (pready_stepped),
        .pslverr         (),
        .irq             (),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ({NSCAN{1'b0}}),
        .scan_out        ()
    );

    // ------------------------------------------------------------------
    // APB writes, the same to both copies
    // ------------------------------------------------------------------

    integer apb_faults = 0;

    task apb_write(input [11:0] address, input [31:0] data);
        integer waits;
        begin
            @(posedge pclk);
            #1;
            paddr   = address;
            pwrite  = 1'b1;
            pwdata  = data;
            psel    = 1'b1;
            penable = 1'b0;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            waits = 0;
            @(negedge pclk);
            while (pready_reference !== 1'b1 && waits < 400) begin
                @(negedge pclk);
                waits = waits + 1;
            end
            if (pready_reference !== 1'b1 || pslverr_reference !== 1'b0 || pready_stepped !== 1'b1) begin
                apb_faults = apb_faults + 1;
                $display("ERROR write of 0x%08h to 0x%03h: pready %b/%b, pslverr %b",
                         data, address, pready_reference, pready_stepped, pslverr_reference);
            end
            @(posedge pclk);
            #1;
            psel    = 1'b0;
            penable = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------

    // Every channel carries the 10 MHz tone that its NCO is loaded with, at
    // a phase of its own. From the step on, the second copy's tones are a
    // quarter cycle later.
    integer cycle   = 0;
    integer enabled = 0;
    reg     step_on = 1'b0;
    reg     parity  = 1'b0;
    integer drive_lane;
    integer drive_channel;
    integer level;
    real    angle;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    always @(negedge clk_core) begin
        if (adc_valid) begin
            for (drive_lane = 0; drive_lane < LANES; drive_lane = drive_lane + 1) begin
                drive_channel = 2 * drive_lane + parity;
                angle = 6.283185307179586 * 10.0e6 / 75.0e6 * (enabled / 2) + 0.4 * drive_channel;
                level = $rtoi(4000.0 * $cos(angle));
                sample_reference[14*drive_lane +: 14] = level[13:0];
                level = $rtoi(4000.0 * $cos(angle + (step_on ? 1.5707963 : 0.0)));
                sample_stepped[14*drive_lane +: 14] = level[13:0];
            end
            parity  = ~parity;
            enabled = enabled + 1;
        end
    end

    // ------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------

    // Count 0 of a channel is the cycle in which its first stepped sample
    // stands in the lane's sample register, and its latency is the count at
    // which its frequency register first differs between the copies.
    integer sample_at [0:NCH-1];
    integer freq_at   [0:NCH-1];
    integer channel;

    initial begin
        for (channel = 0; channel < NCH; channel = channel + 1) begin
            sample_at[channel] = -1;
            freq_at[channel]   = -1;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_probe
            always @(negedge clk_core) begin
                if (`LATENCY_LANE(u_reference, lane).enable_q === 1'b1 &&
                    `LATENCY_LANE(u_reference, lane).sample_q !== `LATENCY_LANE(u_stepped, lane).sample_q) begin
                    if (sample_at[2 * lane + `LATENCY_LANE(u_reference, lane).chan_q] < 0)
                        sample_at[2 * lane + `LATENCY_LANE(u_reference, lane).chan_q] = cycle;
                end
                if (`LATENCY_LANE(u_reference, lane).u_loop.freq0 !== `LATENCY_LANE(u_stepped, lane).u_loop.freq0 &&
                    freq_at[2 * lane] < 0)
                    freq_at[2 * lane] = cycle;
                if (`LATENCY_LANE(u_reference, lane).u_loop.freq1 !== `LATENCY_LANE(u_stepped, lane).u_loop.freq1 &&
                    freq_at[2 * lane + 1] < 0)
                    freq_at[2 * lane + 1] = cycle;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    integer worst;
    integer faults;
    integer latency;
    integer start;

    initial begin
        #400.0;
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        adc_valid = 1'b1;

        // An error shift of 16 keeps the loop error out of saturation for any
        // sample, so the first stepped sample of a channel always changes its
        // frequency word and no channel reads long.
        apb_write(REG_GAIN_KP,    32'd450000);
        apb_write(REG_GAIN_KI,    32'd450);
        apb_write(REG_LOOP_SHIFT, 32'h0000_1000);

        // One frequency load a frame, each at the next frame start of its lane
        for (channel = 0; channel < NCH; channel = channel + 1) begin
            apb_write(REG_FREQ_LO, TONE_WORD[31:0]);
            apb_write(REG_FREQ_HI, {4'd0, channel[3:0], 8'd0, TONE_WORD[47:32]});
            start = enabled;
            while (enabled < start + FRAME)
                @(posedge clk_core);
        end
        apb_write(REG_CTRL, {LANES{1'b1}} | 32'h0001_0000);
        start = enabled;
        while (enabled < start + RUN_FRAMES * FRAME)
            @(posedge clk_core);

        // Both copies agree up to the step
        for (channel = 0; channel < NCH; channel = channel + 1)
            if (sample_at[channel] >= 0 || freq_at[channel] >= 0)
                $fatal(1, "FAIL channel %0d differs between the copies before the step", channel);
        @(negedge clk_core);
        step_on = 1'b1;
        repeat (WINDOW) @(posedge clk_core);

        worst  = -1;
        faults = apb_faults;
        for (channel = 0; channel < NCH; channel = channel + 1) begin
            latency = (sample_at[channel] < 0 || freq_at[channel] < 0) ? -1 : freq_at[channel] - sample_at[channel];
            $display("FIGURE loop_latency_channel %0d %0d", channel, latency);
            if (latency < 0) begin
                $display("ERROR channel %0d: stepped sample at %0d, frequency changed at %0d",
                         channel, sample_at[channel], freq_at[channel]);
                faults = faults + 1;
            end else if (latency > LATENCY_MAX) begin
                $display("ERROR channel %0d: loop latency %0d cycles, limit %0d", channel, latency, LATENCY_MAX);
                faults = faults + 1;
            end
            if (latency > worst)
                worst = latency;
        end
        $display("FIGURE loop_latency_cycles %0d", worst);
        if (faults > 0)
            $fatal(1, "FAIL loop latency, %0d faults", faults);
        $display("PASS loop latency, %0d channels", NCH);
        $finish;
    end

endmodule
