// ----------------------------------------------------------------------
// tap_select.v          Acquisition tap from one lane monitor
// ----------------------------------------------------------------------

module tap_select #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [3:0]           channel,
    input  wire [LANES-1:0]     mon_valid,
    input  wire [LANES-1:0]     mon_chan,
    input  wire [LANES-1:0]     mon_frame_start,
    input  wire [LANES-1:0]     mon_running,
    input  wire [14*LANES-1:0]  mon_sample,
    output reg                  tap_valid,
    output reg                  tap_frame_start,
    output reg  [13:0]          tap_sample
);

    reg        lane_valid;
    reg        lane_chan;
    reg        lane_frame_start;
    reg [13:0] lane_sample;
    integer    k;

    always @(*) begin
        lane_valid       = 1'b0;
        lane_chan        = 1'b0;
        lane_frame_start = 1'b0;
        lane_sample      = 14'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (channel[3:1] == k[2:0]) begin
                lane_valid       = mon_valid[k] & mon_running[k];
                lane_chan        = mon_chan[k];
                lane_frame_start = mon_frame_start[k];
                lane_sample      = mon_sample[14*k +: 14];
            end
        end
    end

    // An odd channel gets its frame start with the first odd sample of
    // the frame, which follows the even frame-start sample.
    reg odd_start_pending;

    wire hit = lane_valid & (lane_chan == channel[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_start_pending <= 1'b0;
            tap_valid         <= 1'b0;
            tap_frame_start   <= 1'b0;
            tap_sample        <= 14'd0;
        end else begin
            if (lane_valid & ~lane_chan)
                odd_start_pending <= lane_frame_start;
            tap_valid <= hit;
            if (channel[0])
                tap_frame_start <= hit & odd_start_pending;
            else
                tap_frame_start <= hit & lane_frame_start;
            if (hit)
                tap_sample <= lane_sample;
        end
    end

endmodule
