// ----------------------------------------------------------------------
// tb_record_reset.sv    Record writer cleared in the middle of a set
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_record_reset;

    parameter NSTREAMS  = 12;
    parameter PER_FRAME = 3;
    parameter FRAME     = 300;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    reg clk = 1'b0;

    always #3.333 clk = ~clk;

    reg core_rst_n = 1'b0;
    reg presetn    = 1'b0;

    wire core_reset_n;
    wire preset_in_core;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    sync_bit u_preset_into_core (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (presetn),
        .q     (preset_in_core)
    );

    // ------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------

    reg         out_valid  = 1'b0;
    reg         out_first  = 1'b0;
    reg  [55:0] out_stamp  = 56'd0;
    reg  [4:0]  out_stream = 5'd0;
    reg  [47:0] out_data   = 48'd0;

    wire        sync_taken;
    wire        overflow_event;
    wire [8:0]  write_pointer_gray;
    wire        write_enable;
    wire [7:0]  write_address;
    wire [63:0] write_record;
    wire        empty;

    // Nothing reads the FIFO, and every case fits in its 256 entries.
    record_writer #(
        .NSTREAMS (NSTREAMS)
    ) dut (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .preset_hold        (~preset_in_core),
        .out_valid          (out_valid),
        .out_first          (out_first),
        .out_stamp          (out_stamp),
        .out_stream         (out_stream),
        .out_data           (out_data),
        .out_stage          (2'd2),
        .sync_pending       (1'b0),
        .sync_stamp         (56'd0),
        .sync_taken         (sync_taken),
        .overflow_event     (overflow_event),
        .read_pointer_gray  (9'd0),
        .write_pointer_gray (write_pointer_gray),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_record       (write_record),
        .empty              (empty)
    );

    // ------------------------------------------------------------------
    // Expected writes
    // ------------------------------------------------------------------

    reg [71:0] expected [0:255];
    integer    expected_count = 0;
    integer    written        = 0;
    integer    errors         = 0;
    integer    next_address   = 0;
    integer    written_index;

    function [47:0] data_of(input [55:0] stamp, input [4:0] stream);
        data_of = {stamp[15:0], 27'd0, stream} ^ 48'h8000_0000_0000;
    endfunction

    task expect_header(input [55:0] stamp);
        begin
            expected[expected_count] = {next_address[7:0], 8'h80, stamp};
            expected_count = expected_count + 1;
            next_address   = next_address + 1;
        end
    endtask

    task expect_stream(input [55:0] stamp, input [4:0] stream);
        reg [47:0] data;
        begin
            data = data_of(stamp, stream);
            expected[expected_count] = {next_address[7:0], 1'b0, 2'd2, stream, {8{data[47]}}, data};
            expected_count = expected_count + 1;
            next_address   = next_address + 1;
        end
    endtask

    always @(posedge clk) begin
        if (write_enable === 1'b1) begin
            if (written >= expected_count) begin
                $display("ERROR: extra write %016x at %0d", write_record, write_address);
                errors = errors + 1;
            end else if ({write_address, write_record} !== expected[written]) begin
                $display("ERROR: write %0d is %016x at %0d, expected %016x at %0d", written,
                         write_record, write_address, expected[written][63:0], expected[written][71:64]);
                errors = errors + 1;
            end
            written = written + 1;
        end
        if (overflow_event === 1'b1) begin
            $display("ERROR: overflow event");
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // One frame of a set spread over frames, PER_FRAME records a frame.
    task send_frame(input [55:0] stamp, input integer frame);
        integer stream;
        begin
            for (stream = frame * PER_FRAME; stream < (frame + 1) * PER_FRAME; stream = stream + 1) begin
                out_valid  <= 1'b1;
                out_first  <= (stream == 0);
                out_stamp  <= (stream == 0) ? stamp : 56'hx;
                out_stream <= stream;
                out_data   <= data_of(stamp, stream);
                @(posedge clk);
            end
            out_valid <= 1'b0;
            out_first <= 1'b0;
            repeat (FRAME - PER_FRAME) @(posedge clk);
        end
    endtask

    task send_set(input [55:0] stamp);
        integer frame;
        begin
            expect_header(stamp);
            for (frame = 0; frame < NSTREAMS / PER_FRAME; frame = frame + 1) begin
                for (written_index = frame * PER_FRAME; written_index < (frame + 1) * PER_FRAME;
                     written_index = written_index + 1)
                    expect_stream(stamp, written_index);
                send_frame(stamp, frame);
            end
        end
    endtask

    // Frame 0 is written, the clear falls in frame 1 before its records,
    // and frames 1 to the end must leave nothing in the FIFO.
    task send_cut_set(input [55:0] stamp, input apb_side);
        integer frame;
        begin
            expect_header(stamp);
            for (written_index = 0; written_index < PER_FRAME; written_index = written_index + 1)
                expect_stream(stamp, written_index);
            send_frame(stamp, 0);
            if (apb_side) begin
                presetn = 1'b0;
                repeat (30) @(posedge clk);
                presetn = 1'b1;
            end else begin
                core_rst_n = 1'b0;
                repeat (30) @(posedge clk);
                core_rst_n = 1'b1;
            end
            repeat (10) @(posedge clk);
            if (written != expected_count) begin
                $display("ERROR: %0d writes before the clear, expected %0d", written, expected_count);
                errors = errors + 1;
            end
            next_address = 0;
            for (frame = 1; frame < NSTREAMS / PER_FRAME; frame = frame + 1)
                send_frame(stamp, frame);
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        repeat (10) @(posedge clk);

        send_set(56'h100);
        send_cut_set(56'h200, 1'b1);
        send_set(56'h300);
        send_cut_set(56'h400, 1'b0);
        send_set(56'h500);

        repeat (20) @(posedge clk);
        if (written != expected_count) begin
            $display("ERROR: %0d writes, expected %0d", written, expected_count);
            errors = errors + 1;
        end
        if (empty !== 1'b1) begin
            $display("ERROR: writer not empty at the end");
            errors = errors + 1;
        end
        $display("FIGURE record_reset_writes %0d", written);
        $display("FIGURE record_reset_dropped %0d", 2 * (NSTREAMS - PER_FRAME));
        if (errors == 0)
            $display("PASS tb_record_reset");
        else
            $fatal(1, "FAIL tb_record_reset with %0d errors", errors);
        $finish;
    end

endmodule
