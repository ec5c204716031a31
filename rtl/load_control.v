// ----------------------------------------------------------------------
// load_control.v        Frequency loads held until a frame start
// ----------------------------------------------------------------------

module load_control #(
    parameter LANES = 6
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              fe_enable,
    input  wire              fe_frame_start,

    input  wire              host_load,
    input  wire [3:0]        host_load_channel,
    input  wire [47:0]       host_load_value,

    input  wire              seed_valid,
    input  wire [3:0]        seed_load_channel,
    input  wire [47:0]       seed_load_value,

    output wire [LANES-1:0]  load_request,
    output wire [LANES-1:0]  load_from_seed,
    output wire [LANES-1:0]  load_pending,
    output wire              seed_waiting,
    output wire              seed_delivered,
    output reg               seed_chan,
    output reg  [47:0]       seed_value,
    output reg               host_chan,
    output reg  [47:0]       host_value
);

    reg       seed_pending;
    reg [2:0] seed_lane;
    reg       host_pending;
    reg [2:0] host_lane;

    wire frame_edge = fe_enable & fe_frame_start;

    // ------------------------------------------------------------------
    // Per-lane requests
    // ------------------------------------------------------------------

    // A seed wins over a host load for the same lane, which then waits
    // for the following frame start.
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_request
            wire seed_here = seed_pending & (seed_lane == lane);
            wire host_here = host_pending & (host_lane == lane);
            assign load_request[lane]   = seed_here | host_here;
            assign load_from_seed[lane] = seed_here;
            assign load_pending[lane]   = seed_here | host_here;
        end
    endgenerate

    wire host_blocked = seed_pending & (seed_lane == host_lane);

    assign seed_waiting   = seed_pending;
    assign seed_delivered = seed_pending & frame_edge;

    // ------------------------------------------------------------------
    // Pending loads
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_pending <= 1'b0;
            seed_lane    <= 3'd0;
            seed_chan    <= 1'b0;
            seed_value   <= 48'd0;
        end else if (seed_valid) begin
            seed_pending <= 1'b1;
            seed_lane    <= seed_load_channel[3:1];
            seed_chan    <= seed_load_channel[0];
            seed_value   <= seed_load_value;
        end else if (frame_edge) begin
            seed_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
            host_lane    <= 3'd0;
            host_chan    <= 1'b0;
            host_value   <= 48'd0;
        end else if (host_load) begin
            host_pending <= 1'b1;
            host_lane    <= host_load_channel[3:1];
            host_chan    <= host_load_channel[0];
            host_value   <= host_load_value;
        end else if (frame_edge & ~host_blocked) begin
            host_pending <= 1'b0;
        end
    end

endmodule
