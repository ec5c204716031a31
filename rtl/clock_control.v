// ----------------------------------------------------------------------
// clock_control.v       Root clock gates and the idle flag
// ----------------------------------------------------------------------

module clock_control #(
    parameter LANES = 6
) (
    input  wire              clk,
    input  wire              control_clk,
    input  wire              rst_n,
    input  wire              acq_rst_n,
    input  wire              dec_rst_n,
    input  wire              scan_en,
    input  wire [LANES-1:0]  lane_request,
    input  wire              acq_request,
    input  wire              dec_request,
    input  wire              writer_request,
    output wire [LANES-1:0]  lane_clk,
    output wire              acq_clk,
    output wire              dec_clk,
    output wire              writer_clk,
    output wire              lane_open_any,
    output reg               idle
);

    // ------------------------------------------------------------------
    // Enable stretch
    // ------------------------------------------------------------------

    // Each gate stays open three cycles after its request drops, so a
    // unit's registered empty flag and one-cycle outputs settle first.
    reg [3*LANES-1:0] lane_stretch;
    reg [2:0]         acq_stretch;
    reg [2:0]         dec_stretch;
    reg [2:0]         writer_stretch;
    integer           k;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_stretch   <= {3*LANES{1'b0}};
            writer_stretch <= 3'd0;
        end else begin
            for (k = 0; k < LANES; k = k + 1)
                lane_stretch[3*k +: 3] <= {lane_stretch[3*k +: 2], lane_request[k]};
            writer_stretch <= {writer_stretch[1:0], writer_request};
        end
    end

    // The gates of the two units with memories that keep their contents
    // through a reset take the units' resets, which are asserted on a
    // clock edge. A request that a core reset drops between two edges is
    // then still held by its stretch, so the gate never cuts an edge
    // short, and the gate stays open while the unit is in reset, so the
    // registers on the memory ports are cleared on clock edges.
    always @(posedge control_clk or negedge acq_rst_n) begin
        if (!acq_rst_n)
            acq_stretch <= 3'd0;
        else
            acq_stretch <= {acq_stretch[1:0], acq_request};
    end

    always @(posedge control_clk or negedge dec_rst_n) begin
        if (!dec_rst_n)
            dec_stretch <= 3'd0;
        else
            dec_stretch <= {dec_stretch[1:0], dec_request};
    end

    wire [LANES-1:0] lane_enable;
    wire             acq_enable    = acq_request | (|acq_stretch) | ~acq_rst_n;
    wire             dec_enable    = dec_request | (|dec_stretch) | ~dec_rst_n;
    wire             writer_enable = writer_request | (|writer_stretch);

    // ------------------------------------------------------------------
    // Root gates
    // ------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane_gate
            assign lane_enable[lane] = lane_request[lane] | (|lane_stretch[3*lane +: 3]);

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (lane_enable[lane]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[lane])
            );
        end
    endgenerate

    clock_gate u_acq_gate (
        .clk         (clk),
        .enable      (acq_enable),
        .test_enable (scan_en),
        .gated_clk   (acq_clk)
    );

    clock_gate u_dec_gate (
        .clk         (clk),
        .enable      (dec_enable),
        .test_enable (scan_en),
        .gated_clk   (dec_clk)
    );

    clock_gate u_writer_gate (
        .clk         (clk),
        .enable      (writer_enable),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    assign lane_open_any = |lane_enable;

    // ------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            idle <= 1'b0;
        else
            idle <= ~(lane_open_any | acq_enable | dec_enable | writer_enable);
    end

endmodule
