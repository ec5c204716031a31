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
    localparam DELAY = 16;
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
    // Stage 2: low half of the difference, phase partial products
    // ------------------------------------------------------------------

    // The scale is taken in three 8-bit digits and every wide sum is split
    // in halves, so no stage holds more than a 33-bit carry chain.
    wire signed [8:0] digit0 = {1'b0, pilot_scale[7:0]};
    wire signed [8:0] digit1 = {1'b0, pilot_scale[15:8]};
    wire signed [8:0] digit2 = {1'b0, pilot_scale[23:16]};

    wire [24:0] difference_low = {1'b0, s1_freq[23:0]} - {1'b0, pilot_nominal[23:0]};

    reg               s2_valid;
    reg [5:0]         s2_index;
    reg [23:0]        s2_difference_low;
    reg               s2_borrow;
    reg [23:0]        s2_freq_high;
    reg signed [32:0] s2_phase0;
    reg signed [32:0] s2_phase1;
    reg signed [32:0] s2_phase2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid          <= 1'b0;
            s2_index          <= 6'd0;
            s2_difference_low <= 24'd0;
            s2_borrow         <= 1'b0;
            s2_freq_high      <= 24'd0;
            s2_phase0         <= 33'sd0;
            s2_phase1         <= 33'sd0;
            s2_phase2         <= 33'sd0;
        end else begin
            s2_valid          <= s1_valid;
            s2_index          <= s1_index;
            s2_difference_low <= difference_low[23:0];
            s2_borrow         <= difference_low[24];
            s2_freq_high      <= s1_freq[47:24];
            s2_phase0         <= s1_residual * digit0;
            s2_phase1         <= s1_residual * digit1;
            s2_phase2         <= s1_residual * digit2;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: high half of the difference, first phase sum
    // ------------------------------------------------------------------

    wire [23:0] difference_high = s2_freq_high - pilot_nominal[47:24] - {23'd0, s2_borrow};

    reg               s3_valid;
    reg [5:0]         s3_index;
    reg signed [47:0] s3_difference;
    reg signed [33:0] s3_phase_sum;
    reg signed [32:0] s3_phase2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid      <= 1'b0;
            s3_index      <= 6'd0;
            s3_difference <= 48'sd0;
            s3_phase_sum  <= 34'sd0;
            s3_phase2     <= 33'sd0;
        end else begin
            s3_valid      <= s2_valid;
            s3_index      <= s2_index;
            s3_difference <= {difference_high, s2_difference_low};
            s3_phase_sum  <= (s2_phase0 >>> 8) + s2_phase1;
            s3_phase2     <= s2_phase2;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: saturated difference, phase product >>> 16
    // ------------------------------------------------------------------

    wire difference_high_limit = (s3_difference > 48'sh007F_FFFF_FFFF);
    wire difference_low_limit  = (s3_difference < -48'sh0080_0000_0000);

    reg               s4_valid;
    reg [5:0]         s4_index;
    reg signed [39:0] s4_difference;
    reg signed [34:0] s4_phase_shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid         <= 1'b0;
            s4_index         <= 6'd0;
            s4_difference    <= 40'sd0;
            s4_phase_shifted <= 35'sd0;
        end else begin
            s4_valid         <= s3_valid;
            s4_index         <= s3_index;
            s4_phase_shifted <= (s3_phase_sum >>> 8) + s3_phase2;
            if (difference_high_limit)
                s4_difference <= 40'sh7F_FFFF_FFFF;
            else if (difference_low_limit)
                s4_difference <= -40'sh80_0000_0000;
            else
                s4_difference <= s3_difference[39:0];
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: phase correction, frequency digit products in halves
    // ------------------------------------------------------------------

    wire signed [20:0] difference_lower = {1'b0, s4_difference[19:0]};
    wire signed [19:0] difference_upper = s4_difference[39:20];

    reg               s5_valid;
    reg [5:0]         s5_index;
    reg signed [23:0] s5_phase;
    reg signed [29:0] s5_lower0;
    reg signed [29:0] s5_lower1;
    reg signed [29:0] s5_lower2;
    reg signed [28:0] s5_upper0;
    reg signed [28:0] s5_upper1;
    reg signed [28:0] s5_upper2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid  <= 1'b0;
            s5_index  <= 6'd0;
            s5_phase  <= 24'sd0;
            s5_lower0 <= 30'sd0;
            s5_lower1 <= 30'sd0;
            s5_lower2 <= 30'sd0;
            s5_upper0 <= 29'sd0;
            s5_upper1 <= 29'sd0;
            s5_upper2 <= 29'sd0;
        end else begin
            s5_valid  <= s4_valid;
            s5_index  <= s4_index;
            s5_lower0 <= difference_lower * digit0;
            s5_lower1 <= difference_lower * digit1;
            s5_lower2 <= difference_lower * digit2;
            s5_upper0 <= difference_upper * digit0;
            s5_upper1 <= difference_upper * digit1;
            s5_upper2 <= difference_upper * digit2;
            if (s4_phase_shifted > 35'sd8388607)
                s5_phase <= 24'sh7FFFFF;
            else if (s4_phase_shifted < -35'sd8388608)
                s5_phase <= 24'sh800000;
            else
                s5_phase <= s4_phase_shifted[23:0];
        end
    end

    // ------------------------------------------------------------------
    // Stage 6: digit products
    // ------------------------------------------------------------------

    // Each product is {upper + (lower >> 20), lower[19:0]}, so only the
    // upper part needs an adder.
    wire [28:0] upper_sum0 = s5_upper0 + (s5_lower0 >>> 20);
    wire [28:0] upper_sum1 = s5_upper1 + (s5_lower1 >>> 20);
    wire [28:0] upper_sum2 = s5_upper2 + (s5_lower2 >>> 20);

    reg               s6_valid;
    reg [5:0]         s6_index;
    reg signed [23:0] s6_phase;
    reg signed [48:0] s6_product0;
    reg signed [48:0] s6_product1;
    reg signed [48:0] s6_product2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid    <= 1'b0;
            s6_index    <= 6'd0;
            s6_phase    <= 24'sd0;
            s6_product0 <= 49'sd0;
            s6_product1 <= 49'sd0;
            s6_product2 <= 49'sd0;
        end else begin
            s6_valid    <= s5_valid;
            s6_index    <= s5_index;
            s6_phase    <= s5_phase;
            s6_product0 <= {upper_sum0, s5_lower0[19:0]};
            s6_product1 <= {upper_sum1, s5_lower1[19:0]};
            s6_product2 <= {upper_sum2, s5_lower2[19:0]};
        end
    end

    // ------------------------------------------------------------------
    // Stages 7 and 8: first frequency sum in halves
    // ------------------------------------------------------------------

    wire signed [48:0] first_a  = s6_product0 >>> 8;
    wire [24:0]        first_lo = {1'b0, first_a[23:0]} + {1'b0, s6_product1[23:0]};

    reg               s7_valid;
    reg [5:0]         s7_index;
    reg signed [23:0] s7_phase;
    reg [23:0]        s7_sum_low;
    reg               s7_carry;
    reg signed [24:0] s7_high_a;
    reg signed [24:0] s7_high_b;
    reg signed [48:0] s7_product2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid    <= 1'b0;
            s7_index    <= 6'd0;
            s7_phase    <= 24'sd0;
            s7_sum_low  <= 24'd0;
            s7_carry    <= 1'b0;
            s7_high_a   <= 25'sd0;
            s7_high_b   <= 25'sd0;
            s7_product2 <= 49'sd0;
        end else begin
            s7_valid    <= s6_valid;
            s7_index    <= s6_index;
            s7_phase    <= s6_phase;
            s7_sum_low  <= first_lo[23:0];
            s7_carry    <= first_lo[24];
            s7_high_a   <= first_a[48:24];
            s7_high_b   <= s6_product1[48:24];
            s7_product2 <= s6_product2;
        end
    end

    wire [24:0] first_high = s7_high_a + s7_high_b + {24'd0, s7_carry};

    reg               s8_valid;
    reg [5:0]         s8_index;
    reg signed [23:0] s8_phase;
    reg signed [48:0] s8_sum;
    reg signed [48:0] s8_product2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_valid    <= 1'b0;
            s8_index    <= 6'd0;
            s8_phase    <= 24'sd0;
            s8_sum      <= 49'sd0;
            s8_product2 <= 49'sd0;
        end else begin
            s8_valid    <= s7_valid;
            s8_index    <= s7_index;
            s8_phase    <= s7_phase;
            s8_sum      <= {first_high, s7_sum_low};
            s8_product2 <= s7_product2;
        end
    end

    // ------------------------------------------------------------------
    // Stages 9 and 10: second frequency sum in halves
    // ------------------------------------------------------------------

    wire signed [48:0] second_a  = s8_sum >>> 8;
    wire [24:0]        second_lo = {1'b0, second_a[23:0]} + {1'b0, s8_product2[23:0]};

    reg               s9_valid;
    reg [5:0]         s9_index;
    reg signed [23:0] s9_phase;
    reg [23:0]        s9_sum_low;
    reg               s9_carry;
    reg signed [24:0] s9_high_a;
    reg signed [24:0] s9_high_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_valid   <= 1'b0;
            s9_index   <= 6'd0;
            s9_phase   <= 24'sd0;
            s9_sum_low <= 24'd0;
            s9_carry   <= 1'b0;
            s9_high_a  <= 25'sd0;
            s9_high_b  <= 25'sd0;
        end else begin
            s9_valid   <= s8_valid;
            s9_index   <= s8_index;
            s9_phase   <= s8_phase;
            s9_sum_low <= second_lo[23:0];
            s9_carry   <= second_lo[24];
            s9_high_a  <= second_a[48:24];
            s9_high_b  <= s8_product2[48:24];
        end
    end

    wire [24:0] second_high = s9_high_a + s9_high_b + {24'd0, s9_carry};

    reg               s10_valid;
    reg [5:0]         s10_index;
    reg signed [23:0] s10_phase;
    reg signed [48:0] s10_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s10_valid <= 1'b0;
            s10_index <= 6'd0;
            s10_phase <= 24'sd0;
            s10_sum   <= 49'sd0;
        end else begin
            s10_valid <= s9_valid;
            s10_index <= s9_index;
            s10_phase <= s9_phase;
            s10_sum   <= {second_high, s9_sum_low};
        end
    end

    // ------------------------------------------------------------------
    // Stage 11: frequency correction
    // ------------------------------------------------------------------

    wire signed [40:0] freq_shifted = s10_sum[48:8];

    reg               s11_valid;
    reg [5:0]         s11_index;
    reg signed [23:0] s11_phase;
    reg signed [23:0] s11_freq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s11_valid <= 1'b0;
            s11_index <= 6'd0;
            s11_phase <= 24'sd0;
            s11_freq  <= 24'sd0;
        end else begin
            s11_valid <= s10_valid;
            s11_index <= s10_index;
            s11_phase <= s10_phase;
            if (freq_shifted > 41'sd8388607)
                s11_freq <= 24'sh7FFFFF;
            else if (freq_shifted < -41'sd8388608)
                s11_freq <= 24'sh800000;
            else
                s11_freq <= freq_shifted[23:0];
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
    wire        push       = s11_valid;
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
            queue[write_pointer] <= {s11_index, s11_phase, s11_freq};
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
