// ----------------------------------------------------------------------
// record_writer.v       Record sets into the FIFO with reservation
// ----------------------------------------------------------------------

module record_writer #(
    parameter NSTREAMS = 24
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        preset_hold,

    input  wire        out_valid,
    input  wire        out_first,
    input  wire [55:0] out_stamp,
    input  wire [4:0]  out_stream,
    input  wire [47:0] out_data,
    input  wire [1:0]  out_stage,

    input  wire        sync_pending,
    input  wire [55:0] sync_stamp,
    output wire        sync_taken,
    output reg         overflow_event,

    input  wire [8:0]  read_pointer_gray,
    output reg  [8:0]  write_pointer_gray,
    output reg         write_enable,
    output reg  [7:0]  write_address,
    output reg  [63:0] write_record,
    output wire        empty
);

    localparam QUEUE_DEPTH = 4;

    // ------------------------------------------------------------------
    // Read pointer synchronizer
    // ------------------------------------------------------------------

    wire [8:0] read_meta;
    reg  [8:0] read_sync;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : gen_sync
            sync_bit u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (read_pointer_gray[bit_index]),
                .q     (read_meta[bit_index])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_sync <= 9'd0;
        else
            read_sync <= read_meta;
    end

    reg [8:0] read_binary;
    integer   k;

    always @(*) begin
        read_binary[8] = read_sync[8];
        for (k = 7; k >= 0; k = k - 1)
            read_binary[k] = read_binary[k+1] ^ read_sync[k];
    end

    // ------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------

    // The decimator can deliver a record every cycle, while a set also
    // needs its header records, so a short queue absorbs the difference.
    reg [53:0] queue [0:QUEUE_DEPTH-1];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;
    reg [55:0] set_stamp;
    reg [1:0]  set_stage;

    wire [53:0] head       = queue[queue_read];
    wire        head_first = head[53];
    wire        queue_busy = (queue_count != 3'd0);

    reg  queue_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            set_stamp   <= 56'd0;
            set_stage   <= 2'd0;
        end else if (preset_hold) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (out_valid)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, out_valid} - {2'd0, queue_pop};
            if (out_valid & out_first) begin
                set_stamp <= out_stamp;
                set_stage <= out_stage;
            end
        end
    end

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1)
                queue[entry] <= 54'd0;
        end else if (out_valid) begin
            queue[queue_write] <= {out_first, out_stream, out_data};
        end
    end

    // ------------------------------------------------------------------
    // Set sequencing
    // ------------------------------------------------------------------

    reg [8:0] write_binary;
    reg       header_active;
    reg       stamp_next;
    reg       accepting;

    wire [8:0] used      = write_binary - read_binary;
    wire [8:0] free      = 9'd256 - used;
    wire [8:0] set_size  = NSTREAMS + 1 + {8'd0, sync_pending};
    wire       room      = (free >= set_size);
    wire       new_set   = queue_busy & head_first & ~header_active;

    reg        write_now;
    reg [63:0] record_now;

    // The pending flag clears in the cycle its record is written, so a
    // sync edge in that cycle stays pending for the next set.
    assign sync_taken = new_set & room & sync_pending & ~preset_hold;

    always @(*) begin
        write_now  = 1'b0;
        record_now = {1'b0, set_stage, head[52:48], {8{head[47]}}, head[47:0]};
        queue_pop  = 1'b0;
        if (new_set) begin
            if (room) begin
                write_now  = 1'b1;
                record_now = sync_pending ? {8'h81, sync_stamp} : {8'h80, set_stamp};
            end else begin
                queue_pop = 1'b1;
            end
        end else if (header_active & stamp_next) begin
            write_now  = 1'b1;
            record_now = {8'h80, set_stamp};
        end else if (queue_busy) begin
            write_now = accepting | header_active;
            queue_pop = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_binary   <= 9'd0;
            header_active  <= 1'b0;
            stamp_next     <= 1'b0;
            accepting      <= 1'b0;
            overflow_event <= 1'b0;
        end else if (preset_hold) begin
            // A clear ends the set being written. The rest of its stream
            // records are dropped until the next first record, because
            // they would reach the host without their time stamp.
            write_binary   <= 9'd0;
            header_active  <= 1'b0;
            stamp_next     <= 1'b0;
            accepting      <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            overflow_event <= new_set & ~room;
            if (write_now)
                write_binary <= write_binary + 9'd1;
            if (new_set) begin
                header_active <= room;
                stamp_next    <= room & sync_pending;
                accepting     <= room;
            end else if (header_active & stamp_next) begin
                stamp_next <= 1'b0;
            end else if (queue_busy) begin
                header_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------

    // The pointer is published with the same edge that writes the macro.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable       <= 1'b0;
            write_address      <= 8'd0;
            write_record       <= 64'd0;
            write_pointer_gray <= 9'd0;
        end else if (preset_hold) begin
            write_enable       <= 1'b0;
            write_pointer_gray <= 9'd0;
        end else begin
            write_enable       <= write_now;
            write_pointer_gray <= write_binary ^ (write_binary >> 1);
            if (write_now) begin
                write_address <= write_binary[7:0];
                write_record  <= record_now;
            end
        end
    end

    assign empty = ~queue_busy & ~header_active & ~write_enable & ~overflow_event;

endmodule
