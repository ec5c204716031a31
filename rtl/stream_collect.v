// ----------------------------------------------------------------------
// stream_collect.v      Lane CIC outputs to the decimator input
// ----------------------------------------------------------------------

module stream_collect #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [LANES-1:0]     cic_valid,
    input  wire [48*LANES-1:0]  cic_phase0,
    input  wire [48*LANES-1:0]  cic_freq0,
    input  wire [48*LANES-1:0]  cic_phase1,
    input  wire [48*LANES-1:0]  cic_freq1,
    input  wire [55:0]          frame_stamp_previous,
    input  wire [4:0]           in_select,
    output reg                  frame_valid,
    output reg  [55:0]          frame_stamp,
    output reg  [47:0]          in_data
);

    // ------------------------------------------------------------------
    // Frame event
    // ------------------------------------------------------------------

    // Lanes deliver their CIC outputs in the same cycle. A lane that
    // delivered nothing for this frame is stopped and reads as zero.
    reg [LANES-1:0] live;

    wire any_valid = |cic_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live        <= {LANES{1'b0}};
            frame_valid <= 1'b0;
            frame_stamp <= 56'd0;
        end else begin
            frame_valid <= any_valid;
            if (any_valid) begin
                live        <= cic_valid;
                frame_stamp <= frame_stamp_previous;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stream select
    // ------------------------------------------------------------------

    reg [47:0] selected;
    integer    k;

    always @(*) begin
        selected = 48'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (in_select[4:2] == k[2:0] && live[k]) begin
                case (in_select[1:0])
                    2'd0:    selected = cic_phase0[48*k +: 48];
                    2'd1:    selected = cic_freq0[48*k +: 48];
                    2'd2:    selected = cic_phase1[48*k +: 48];
                    default: selected = cic_freq1[48*k +: 48];
                endcase
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_data <= 48'd0;
        else
            in_data <= selected;
    end

endmodule
