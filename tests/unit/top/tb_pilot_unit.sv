// ----------------------------------------------------------------------
// tb_pilot_unit.sv      Pilot correction arithmetic against the model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_pilot_unit;

    parameter COUNT      = 2000;
    parameter VECTOR_DIR = "build/top/pilot";

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #3.333 clk = ~clk;

    reg [191:0] vectors [0:COUNT-1];

    reg         valid    = 1'b0;
    reg [23:0]  residual = 24'd0;
    reg [47:0]  freq     = 48'd0;
    reg [23:0]  scale    = 24'd0;
    reg [47:0]  nominal  = 48'd0;

    wire [23:0] phase_next;
    wire [23:0] freq_next;

    pilot_unit #(
        .LANES (3)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .fe_index      (6'd0),
        .pair          (1'b0),
        .sample_index  (6'd0),
        .mon_valid     ({2'b00, valid}),
        .mon_chan      (3'b000),
        .mon_running   (3'b111),
        .mon_residual  ({48'd0, residual}),
        .mon_freq      ({96'd0, freq}),
        .pilot_channel (4'd0),
        .pilot_enable  (1'b1),
        .pilot_scale   (scale),
        .pilot_nominal (nominal),
        .phase_next    (phase_next),
        .freq_next     (freq_next)
    );

    integer errors = 0;
    integer sent   = 0;
    integer seen   = 0;

    // The scale and nominal frequency are held for the whole pipeline,
    // so each case is applied alone and checked at the last stage.
    initial begin
        $readmemh({VECTOR_DIR, "/pilot.hex"}, vectors);
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        for (sent = 0; sent < COUNT; sent = sent + 1) begin
            @(posedge clk);
            {residual, freq, scale, nominal} <= vectors[sent][191:48];
            valid <= 1'b1;
            @(posedge clk);
            valid <= 1'b0;
            while (dut.s11_valid !== 1'b1)
                @(posedge clk);
            if ({dut.s11_phase, dut.s11_freq} !== vectors[sent][47:0]) begin
                if (errors < 10)
                    $display("ERROR: case %0d gave %06x %06x, expected %012x", sent,
                             dut.s11_phase, dut.s11_freq, vectors[sent][47:0]);
                errors = errors + 1;
            end
            seen = seen + 1;
        end
        $display("FIGURE pilot_cases %0d", seen);
        if (errors == 0)
            $display("PASS tb_pilot_unit");
        else
            $fatal(1, "FAIL tb_pilot_unit with %0d errors", errors);
        $finish;
    end

endmodule
