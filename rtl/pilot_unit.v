// ----------------------------------------------------------------------
// pilot_unit.v          Pilot tone phase and frequency correction
// ----------------------------------------------------------------------

module pilot_unit #(
    parameter LANES = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [5:0]           fe_index,
    input  wire                 pair,
    input  wire [5:0]           sample_index,

    input  wire [LANES-1:0]     mon_valid,
    input  wire [LANES-1:0]     mon_chan,
    input  wire [LANES-1:0]     mon_running,
    input  wire [24*LANES-1:0]  mon_residual,
    input  wire [48*LANES-1:0]  mon_freq,

    input  wire [3:0]           pilot_channel,
    input  wire                 pilot_enable,
    input  wire [23:0]          pilot_scale,
    input  wire [47:0]          pilot_nominal,

    output reg  [23:0]          phase_next,
    output reg  [23:0]          freq_next
);

    // Every correction is released to the lanes exactly DELAY enabled
    // cycles after the pilot sample, whatever the gaps in the enable.
    localparam DELAY = 12;
    localparam DEPTH = 8;

    // ------------------------------------------------------------------
    // Monitor index
    // ------------------------------------------------------------------

    // The lane shows a sample on its monitor three cycles after it leaves
    // the enabled-cycle stage, so the index is delayed to match.
    reg [5:0] index_delay1;
    reg [5:0] index_delay2;
    reg [5:0] index_delay3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_delay1 <= 6'd0;
            index_delay2 <= 6'd0;
            index_delay3 <= 6'd0;
        end else begin
            index_delay1 <= fe_index;
            index_delay2 <= index_delay1;
            index_delay3 <= index_delay2;
        end
    end

    // ------------------------------------------------------------------
    // Pilot select
    // ------------------------------------------------------------------

    wire [2:0] pilot_lane = pilot_channel[3:1];

    reg        select_valid;
    reg [23:0] select_residual;
    reg [47:0] select_freq;
    integer    k;

    always @(*) begin
        select_valid    = 1'b0;
        select_residual = 24'd0;
        select_freq     = 48'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (pilot_lane == k[2:0]) begin
                select_valid    = mon_valid[k] & mon_running[k] & (mon_chan[k] == pilot_channel[0]);
                select_residual = mon_residual[24*k +: 24];
                select_freq     = mon_freq[48*k +: 48];
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 1: capture
    // ------------------------------------------------------------------

    reg               s1_valid;
    reg [5:0]         s1_index;
    reg signed [23:0] s1_residual;
    reg [47:0]        s1_freq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid    <= 1'b0;
            s1_index    <= 6'd0;
            s1_residual <= 24'sd0;
            s1_freq     <= 48'd0;
        end else begin
            s1_valid <= select_valid;
            if (select_valid) begin
                s1_index    <= index_delay3;
                s1_residual <= select_residual;
                s1_freq     <= select_freq;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: frequency difference, phase partial products
    // ------------------------------------------------------------------

    wire signed [12:0] scale_low  = {1'b0, pilot_scale[11:0]};
    wire signed [12:0] scale_high = {1'b0, pilot_scale[23:12]};

    reg               s2_valid;
    reg [5:0]         s2_index;
    reg signed [47:0] s2_difference;
    reg signed [36:0] s2_phase_low;
    reg signed [36:0] s2_phase_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid      <= 1'b0;
            s2_index      <= 6'd0;
            s2_difference <= 48'sd0;
            s2_phase_low  <= 37'sd0;
            s2_phase_high <= 37'sd0;
        end else begin
            s2_valid      <= s1_valid;
            s2_index      <= s1_index;
            s2_difference <= s1_freq - pilot_nominal;
            s2_phase_low  <= s1_residual * scale_low;
            s2_phase_high <= s1_residual * scale_high;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: phase product, saturated difference
    // ------------------------------------------------------------------

    wire signed [48:0] phase_product = ({{12{s2_phase_high[36]}}, s2_phase_high} <<< 12)
                                     + {{12{s2_phase_low[36]}}, s2_phase_low};

    wire difference_high = (s2_difference > 48'sh007F_FFFF_FFFF);
    wire difference_low  = (s2_difference < -48'sh0080_0000_0000);

    reg               s3_valid;
    reg [5:0]         s3_index;
    reg signed [48:0] s3_phase_product;
    reg signed [39:0] s3_difference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid         <= 1'b0;
            s3_index         <= 6'd0;
            s3_phase_product <= 49'sd0;
            s3_difference    <= 40'sd0;
        end else begin
            s3_valid         <= s2_valid;
            s3_index         <= s2_index;
            s3_phase_product <= phase_product;
            if (difference_high)
                s3_difference <= 40'sh7F_FFFF_FFFF;
            else if (difference_low)
                s3_difference <= -40'sh80_0000_0000;
            else
                s3_difference <= s2_difference[39:0];
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: phase correction, frequency partial products
    // ------------------------------------------------------------------

    wire signed [32:0] phase_shifted = s3_phase_product[48:16];

    reg               s4_valid;
    reg [5:0]         s4_index;
    reg signed [23:0] s4_phase;
    reg signed [52:0] s4_freq_low;
    reg signed [52:0] s4_freq_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid     <= 1'b0;
            s4_index     <= 6'd0;
            s4_phase     <= 24'sd0;
            s4_freq_low  <= 53'sd0;
            s4_freq_high <= 53'sd0;
        end else begin
            s4_valid     <= s3_valid;
            s4_index     <= s3_index;
            s4_freq_low  <= s3_difference * scale_low;
            s4_freq_high <= s3_difference * scale_high;
            if (phase_shifted > 33'sd8388607)
                s4_phase <= 24'sh7FFFFF;
            else if (phase_shifted < -33'sd8388608)
                s4_phase <= 24'sh800000;
            else
                s4_phase <= phase_shifted[23:0];
        end
    end

    // ------------------------------------------------------------------
    // Stages 5 and 6: frequency product in two halves
    // ------------------------------------------------------------------

    // The product is (high << 12) + low, and the 12 bits below the
    // partial sum are dropped by the shift of 24 that follows.
    wire signed [52:0] low_shifted = s4_freq_low >>> 12;
    wire [26:0]        sum_low     = {1'b0, s4_freq_high[25:0]} + {1'b0, low_shifted[25:0]};

    reg               s5_valid;
    reg [5:0]         s5_index;
    reg signed [23:0] s5_phase;
    reg [25:0]        s5_sum_low;
    reg               s5_carry;
    reg signed [26:0] s5_high_a;
    reg signed [26:0] s5_high_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid   <= 1'b0;
            s5_index   <= 6'd0;
            s5_phase   <= 24'sd0;
            s5_sum_low <= 26'd0;
            s5_carry   <= 1'b0;
            s5_high_a  <= 27'sd0;
            s5_high_b  <= 27'sd0;
        end else begin
            s5_valid   <= s4_valid;
            s5_index   <= s4_index;
            s5_phase   <= s4_phase;
            s5_sum_low <= sum_low[25:0];
            s5_carry   <= sum_low[26];
            s5_high_a  <= s4_freq_high[52:26];
            s5_high_b  <= low_shifted[52:26];
        end
    end

    wire signed [26:0] sum_high = s5_high_a + s5_high_b + {26'd0, s5_carry};

    reg               s6_valid;
    reg [5:0]         s6_index;
    reg signed [23:0] s6_phase;
    reg signed [52:0] s6_freq_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid        <= 1'b0;
            s6_index        <= 6'd0;
            s6_phase        <= 24'sd0;
            s6_freq_product <= 53'sd0;
        end else begin
            s6_valid        <= s5_valid;
            s6_index        <= s5_index;
            s6_phase        <= s5_phase;
            s6_freq_product <= {sum_high, s5_sum_low};
        end
    end

    // ------------------------------------------------------------------
    // Stage 7: frequency correction
    // ------------------------------------------------------------------

    wire signed [40:0] freq_shifted = s6_freq_product[52:12];

    reg               s7_valid;
    reg [5:0]         s7_index;
    reg signed [23:0] s7_phase;
    reg signed [23:0] s7_freq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid <= 1'b0;
            s7_index <= 6'd0;
            s7_phase <= 24'sd0;
            s7_freq  <= 24'sd0;
        end else begin
            s7_valid <= s6_valid;
            s7_index <= s6_index;
            s7_phase <= s6_phase;
            if (freq_shifted > 41'sd8388607)
                s7_freq <= 24'sh7FFFFF;
            else if (freq_shifted < -41'sd8388608)
                s7_freq <= 24'sh800000;
            else
                s7_freq <= freq_shifted[23:0];
        end
    end

    // ------------------------------------------------------------------
    // Release queue
    // ------------------------------------------------------------------

    reg [53:0] queue [0:DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  queue_count;

    wire [53:0] head       = queue[read_pointer];
    wire [5:0]  due_index  = sample_index - DELAY[5:0];
    wire        head_due   = (queue_count != 4'd0) & (head[53:48] == due_index);
    wire        push       = s7_valid;
    wire        pop        = head_due & pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
        end
    end

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < DEPTH; entry = entry + 1)
                queue[entry] <= 54'd0;
        end else if (push) begin
            queue[write_pointer] <= {s7_index, s7_phase, s7_freq};
        end
    end

    // ------------------------------------------------------------------
    // Correction for the next enabled cycle
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_next <= 24'd0;
            freq_next  <= 24'd0;
        end else if (!pilot_enable) begin
            phase_next <= 24'd0;
            freq_next  <= 24'd0;
        end else if (head_due) begin
            phase_next <= head[47:24];
            freq_next  <= head[23:0];
        end
    end

endmodule
