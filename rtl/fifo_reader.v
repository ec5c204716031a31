// ----------------------------------------------------------------------
// fifo_reader.v         Record FIFO read side with head prefetch
// ----------------------------------------------------------------------

module fifo_reader (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_hold,
    input  wire [8:0] write_pointer_gray,
    input  wire       pop,
    output reg  [8:0] read_pointer_gray,
    output wire       read_enable,
    output wire [7:0] read_address,
    output reg        head_valid,
    output wire [8:0] level
);

    // ------------------------------------------------------------------
    // Write pointer synchronizer
    // ------------------------------------------------------------------

    wire [8:0] write_meta;
    reg  [8:0] write_sync;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : gen_sync
            sync_bit u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_pointer_gray[bit_index]),
                .q     (write_meta[bit_index])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_sync <= 9'd0;
        else
            write_sync <= write_meta;
    end

    reg [8:0] write_binary;
    integer   k;

    always @(*) begin
        write_binary[8] = write_sync[8];
        for (k = 7; k >= 0; k = k - 1)
            write_binary[k] = write_binary[k+1] ^ write_sync[k];
    end

    // ------------------------------------------------------------------
    // Read pointer and prefetch
    // ------------------------------------------------------------------

    reg [8:0] read_binary;
    reg       fetching;

    // A pop fetches the next record at once, so a read that follows a
    // pop finds its head record ready.
    wire fetch_next = pop & (level > 9'd1);
    wire fetch_cold = ~head_valid & ~fetching & (level != 9'd0);

    assign level        = core_hold ? 9'd0 : write_binary - read_binary;
    assign read_enable  = fetch_cold | fetch_next;
    assign read_address = fetch_next ? read_binary[7:0] + 8'd1 : read_binary[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary       <= 9'd0;
            read_pointer_gray <= 9'd0;
            head_valid        <= 1'b0;
            fetching          <= 1'b0;
        end else if (core_hold) begin
            read_binary       <= 9'd0;
            read_pointer_gray <= 9'd0;
            head_valid        <= 1'b0;
            fetching          <= 1'b0;
        end else begin
            fetching <= fetch_cold;
            if (fetching)
                head_valid <= 1'b1;
            else if (pop & ~fetch_next)
                head_valid <= 1'b0;
            if (pop)
                read_binary <= read_binary + 9'd1;
            read_pointer_gray <= read_binary ^ (read_binary >> 1);
        end
    end

endmodule
