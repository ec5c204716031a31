// ----------------------------------------------------------------------
// front_end.v           Sample pairing, time stamp and frame counters
// ----------------------------------------------------------------------

module front_end #(
    parameter LANES = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [14*LANES-1:0]   adc_sample,
    input  wire                  adc_valid,
    input  wire                  time_sync,
    input  wire                  sync_taken,
    output wire                  pair,
    output reg  [55:0]           sample_count,
    output reg                   fe_enable,
    output reg                   fe_chan,
    output reg                   fe_frame_start,
    output reg  [5:0]            fe_index,
    output reg  [14*LANES-1:0]   fe_sample,
    output reg  [55:0]           frame_stamp_current,
    output reg  [55:0]           frame_stamp_previous,
    output reg                   sync_pending,
    output reg  [55:0]           sync_stamp
);

    // ------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------

    reg [14*LANES-1:0] pin_sample;
    reg                pin_valid;
    reg                pin_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_sample <= {14*LANES{1'b0}};
            pin_valid  <= 1'b0;
            pin_sync   <= 1'b0;
        end else begin
            pin_sample <= adc_sample;
            pin_valid  <= adc_valid;
            pin_sync   <= time_sync;
        end
    end

    // ------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------

    // An even sample waits one cycle here until the valid of its odd
    // partner is known at the pins, so a lone even sample is dropped.
    reg [14*LANES-1:0] look_sample;
    reg                look_valid;
    reg                odd_next;

    assign pair = odd_next | (look_valid & pin_valid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            look_sample <= {14*LANES{1'b0}};
            look_valid  <= 1'b0;
            odd_next    <= 1'b0;
        end else begin
            look_sample <= pin_sample;
            look_valid  <= pin_valid;
            odd_next    <= ~odd_next & look_valid & pin_valid;
        end
    end

    // ------------------------------------------------------------------
    // Time stamp and frame counters
    // ------------------------------------------------------------------

    reg [8:0] frame_count;

    wire frame_first = (frame_count == 9'd0);
    wire frame_last  = (frame_count == 9'd299);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count         <= 56'd0;
            frame_count          <= 9'd0;
            frame_stamp_current  <= 56'd0;
            frame_stamp_previous <= 56'd0;
        end else if (pair) begin
            sample_count <= sample_count + 56'd1;
            frame_count  <= frame_last ? 9'd0 : frame_count + 9'd1;
            if (frame_first) begin
                frame_stamp_current  <= sample_count;
                frame_stamp_previous <= frame_stamp_current;
            end
        end
    end

    // ------------------------------------------------------------------
    // Enabled-cycle stage
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_enable      <= 1'b0;
            fe_chan        <= 1'b0;
            fe_frame_start <= 1'b0;
            fe_index       <= 6'd0;
            fe_sample      <= {14*LANES{1'b0}};
        end else begin
            fe_enable      <= pair;
            fe_frame_start <= pair & frame_first;
            if (pair) begin
                fe_chan   <= sample_count[0];
                fe_index  <= sample_count[5:0];
                fe_sample <= look_sample;
            end
        end
    end

    // ------------------------------------------------------------------
    // Time sync
    // ------------------------------------------------------------------

    reg sync_delayed;

    wire sync_rise = pin_sync & ~sync_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_delayed <= 1'b0;
            sync_pending <= 1'b0;
            sync_stamp   <= 56'd0;
        end else begin
            sync_delayed <= pin_sync;
            if (sync_rise) begin
                sync_pending <= 1'b1;
                sync_stamp   <= sample_count;
            end else if (sync_taken) begin
                sync_pending <= 1'b0;
            end
        end
    end

endmodule
