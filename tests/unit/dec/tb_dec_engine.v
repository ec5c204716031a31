// ----------------------------------------------------------------------
// tb_dec_engine.v       Decimator unit testbench against model files
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dec_engine;

    parameter NSTREAMS = 24;
    parameter FRAMES   = 1100;
    parameter RESET_FRAME = 0;
    parameter GATE_LEVEL  = 0;

    localparam FRAME_CYCLES = 300;

    // ------------------------------------------------------------------
    // Clock, reset and stimulus memories
    // ------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.333 clk = ~clk;

    reg [15:0] coef_image  [0:255];
    reg [47:0] frame_image [0:FRAMES*NSTREAMS-1];
    reg [55:0] stamp_image [0:FRAMES-1];
    reg [3:0]  stage_image [0:FRAMES-1];
    reg [31:0] gap_image   [0:FRAMES-1];

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    reg         frame_valid = 1'b0;
    reg  [55:0] frame_stamp = 56'd0;
    wire [4:0]  in_select;
    reg  [47:0] in_data = 48'd0;
    reg  [1:0]  rec_stage = 2'd0;
    wire        out_valid;
    wire        out_first;
    wire [55:0] out_stamp;
    wire [4:0]  out_stream;
    wire [47:0] out_data;
    reg         coef_req = 1'b0;
    reg         coef_write = 1'b0;
    reg  [7:0]  coef_addr = 8'd0;
    reg  [15:0] coef_wdata = 16'd0;
    wire [15:0] coef_rdata;
    wire        coef_ack;
    wire        overflow;
    wire        empty;

    dec_engine #(.NSTREAMS(NSTREAMS)) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .frame_valid (frame_valid),
        .frame_stamp (frame_stamp),
        .in_select   (in_select),
        .in_data     (in_data),
        .rec_stage   (rec_stage),
        .out_valid   (out_valid),
        .out_first   (out_first),
        .out_stamp   (out_stamp),
        .out_stream  (out_stream),
        .out_data    (out_data),
        .coef_req    (coef_req),
        .coef_write  (coef_write),
        .coef_addr   (coef_addr),
        .coef_wdata  (coef_wdata),
        .coef_rdata  (coef_rdata),
        .coef_ack    (coef_ack),
        .overflow    (overflow),
        .empty       (empty)
    );

    // ------------------------------------------------------------------
    // Stream source, a registered mux as in the top
    // ------------------------------------------------------------------

    integer current_frame = 0;

    always @(posedge clk)
        in_data <= frame_image[current_frame * NSTREAMS + in_select];

    // ------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------

    integer errors = 0;
    integer coef_reads = 0;
    integer coef_writes = 0;
    integer coef_wait_max = 0;
    integer wait_cycles;
    integer tail_cycles;

    task coef_access;
        input       write;
        input [7:0] address;
        begin
            @(posedge clk);
            coef_req   <= 1'b1;
            coef_write <= write;
            coef_addr  <= address;
            coef_wdata <= coef_image[address];
            wait_cycles = 0;
            @(posedge clk);
            while (!coef_ack && wait_cycles < 400) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk);
            end
            coef_req <= 1'b0;
            if (wait_cycles > coef_wait_max)
                coef_wait_max = wait_cycles;
            if (!coef_ack) begin
                errors = errors + 1;
                $display("ERROR coefficient access to %0d not answered", address);
            end else if (!write && coef_rdata !== coef_image[address]) begin
                errors = errors + 1;
                $display("ERROR coefficient %0d read %h, expected %h", address, coef_rdata, coef_image[address]);
            end
            if (write)
                coef_writes = coef_writes + 1;
            else
                coef_reads = coef_reads + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // Output logs
    // ------------------------------------------------------------------

    integer all_log;
    integer rec_log;
    integer empty_log;

    always @(posedge clk) begin
        if (out_valid) begin
            if (out_first)
                $fwrite(rec_log, "%0d %h 1 %h\n", out_stream, out_data, out_stamp);
            else
                $fwrite(rec_log, "%0d %h 0 -\n", out_stream, out_data);
        end
    end

    // ------------------------------------------------------------------
    // Frame timing and overflow
    // ------------------------------------------------------------------

    integer busy_cycles = 0;
    integer busy_max = 0;
    integer overflow_seen = 0;
    integer start_max = 0;
    integer read_max = 0;
    integer drain_frames = 0;
    integer drain_cuts = 0;
    integer drain_returns = 0;
    reg     booted = 1'b0;

    // Internal probes exist only in the RTL, so a netlist run checks records alone.
    generate
        if (GATE_LEVEL == 0) begin : probe
            always @(posedge clk) begin
                if (dut.finished)
                    $fwrite(all_log, "%0d %0d %h %h\n", dut.retire_stage, dut.retire_stream, dut.output_value, dut.set_stamp);
                if (frame_valid)
                    busy_cycles <= 1;
                else if ((dut.frame_busy & ~dut.drain) | dut.frame_pending)
                    busy_cycles <= busy_cycles + 1;
                if (busy_cycles > busy_max)
                    busy_max = busy_cycles;
                if (dut.frame_start && busy_cycles > start_max)
                    start_max = busy_cycles;
                if (dut.a_issue && busy_cycles + 2 > read_max)
                    read_max = busy_cycles + 2;
                if (dut.drain_start)
                    drain_frames = drain_frames + 1;
                if (dut.drain_release)
                    drain_cuts = drain_cuts + 1;
                if (dut.b_unfetch)
                    drain_returns = drain_returns + 1;
            end
        end
    endgenerate

    // Cycles from each frame_valid until empty next rises
    integer quiet = 0;
    integer empty_frame = -1;
    reg     empty_seen = 1'b1;

    always @(posedge clk) begin
        if (frame_valid) begin
            quiet       <= 0;
            empty_frame <= current_frame;
            empty_seen  <= 1'b0;
        end else begin
            quiet <= quiet + 1;
            if (booted && !empty_seen && empty && rst_n) begin
                empty_seen <= 1'b1;
                $fwrite(empty_log, "%0d %0d\n", empty_frame, quiet);
            end
        end
    end

    always @(posedge clk) begin
        if (overflow && overflow_seen == 0) begin
            overflow_seen = 1;
            errors = errors + 1;
            $display("ERROR pending list overflow at %0t", $time);
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    reg     frames_done = 1'b0;
    integer index;
    integer summary;
    integer seed = 7;

    initial begin
        $readmemh("coef.hex", coef_image);
        $readmemh("frames.hex", frame_image);
        $readmemh("stamps.hex", stamp_image);
        $readmemh("rec_stage.hex", stage_image);
        $readmemh("gaps.hex", gap_image);
        all_log = $fopen("seen_all.txt", "w");
        rec_log = $fopen("seen_rec.txt", "w");
        empty_log = $fopen("seen_empty.txt", "w");

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        if (!empty) begin
            errors = errors + 1;
            $display("ERROR not empty after reset");
        end

        for (index = 0; index < 256; index = index + 1)
            coef_access(1'b1, index[7:0]);
        for (index = 0; index < 256; index = index + 17)
            coef_access(1'b0, index[7:0]);
        booted = 1'b1;

        // Reads and same-value writes while frames run
        while (!frames_done) begin
            repeat (200 + ($unsigned($random(seed)) % 700)) @(posedge clk);
            index = $unsigned($random(seed)) % 256;
            coef_access(index[0], index[7:0]);
        end
    end

    initial begin
        wait (booted);
        rec_stage <= stage_image[0][1:0];

        // rec_stage moves on to the next frame's value right after frame_valid,
        // because only the value in the frame_valid cycle may count.
        for (current_frame = 0; current_frame < FRAMES; current_frame = current_frame + 1) begin
            @(posedge clk);
            frame_valid <= 1'b1;
            frame_stamp <= stamp_image[current_frame];
            @(posedge clk);
            frame_valid <= 1'b0;
            if (current_frame + 1 < FRAMES)
                rec_stage <= stage_image[current_frame + 1][1:0];
            if (RESET_FRAME != 0 && current_frame == RESET_FRAME) begin
                repeat (150) @(posedge clk);
                $fwrite(all_log, "reset\n");
                $fwrite(rec_log, "reset\n");
                rst_n <= 1'b0;
                repeat (3) @(posedge clk);
                rst_n <= 1'b1;
                repeat (FRAME_CYCLES - 155) @(posedge clk);
            end else begin
                repeat (FRAME_CYCLES - 2 + gap_image[current_frame]) @(posedge clk);
            end
        end
        current_frame = FRAMES - 1;

        // The lists drain without frames, one drain frame every 300 cycles
        tail_cycles = 0;
        while (!(empty_seen && empty) && tail_cycles < 45 * FRAME_CYCLES) begin
            tail_cycles = tail_cycles + 1;
            @(posedge clk);
        end
        frames_done = 1'b1;
        repeat (1000) @(posedge clk);
        if (!empty) begin
            errors = errors + 1;
            $display("ERROR not empty at the end");
        end

        if (busy_max >= FRAME_CYCLES) begin
            errors = errors + 1;
            $display("ERROR frame work took %0d cycles", busy_max);
        end
        if (coef_reads + coef_writes < 300) begin
            errors = errors + 1;
            $display("ERROR only %0d coefficient accesses", coef_reads + coef_writes);
        end
        $fclose(all_log);
        $fclose(rec_log);
        $fclose(empty_log);
        summary = $fopen("summary.txt", "w");
        $fwrite(summary, "frame_cycles_max %0d\n", busy_max);
        $fwrite(summary, "coef_reads %0d coef_writes %0d coef_wait_max %0d\n", coef_reads, coef_writes, coef_wait_max);
        $fwrite(summary, "frame_start_max %0d stream_read_max %0d\n", start_max, read_max);
        $fwrite(summary, "drain_frames %0d cut %0d entries_returned %0d\n", drain_frames, drain_cuts, drain_returns);
        $fwrite(summary, "overflow %0d errors %0d\n", overflow, errors);
        $fwrite(summary, "%s\n", (errors == 0) ? "PASS" : "FAIL");
        $fclose(summary);
        $display("frame_cycles_max %0d coef_accesses %0d errors %0d", busy_max, coef_reads + coef_writes, errors);
        $finish;
    end

endmodule
