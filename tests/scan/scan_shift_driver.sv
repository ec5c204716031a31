// ----------------------------------------------------------------------
// scan_shift_driver.sv  Shifts random patterns through every scan chain
// ----------------------------------------------------------------------

module scan_shift_driver #(
    parameter CHAINS = 2,
    parameter WINDOW = 256
) (
    output reg               clk,
    output reg [CHAINS-1:0]  scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    localparam real HALF_PERIOD = 20.0;

    int length [CHAINS];
    bit pattern [CHAINS][$];
    int matched [CHAINS];
    int failed [CHAINS];
    int longest;
    int failures;

    initial begin
        clk = 1'b0;
        scan_in = '0;

        // Expected chain lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no length given for chain %0d", chain);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Shift, one new bit a cycle into every chain
        #(HALF_PERIOD);
        for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int age;
                age = cycle - length[chain];
                if (age >= 0 && age < WINDOW) begin
                    if (scan_out[chain] === pattern[chain][age]) begin
                        matched[chain]++;
                    end else begin
                        failed[chain]++;
                        if (failed[chain] <= 4) begin
                            $display("chain %0d: bit %0d left as %b after %0d cycles, expected %b",
                                chain, age, scan_out[chain], cycle, pattern[chain][age]);
                        end
                    end
                end
                pattern[chain].push_back($urandom_range(1, 0));
                scan_in[chain] = pattern[chain][cycle];
            end
            #(HALF_PERIOD) clk = 1'b1;
            #(HALF_PERIOD) clk = 1'b0;
        end

        // Verdict
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, %0d of %0d bits arrived", chain, length[chain], matched[chain], WINDOW);
            if (matched[chain] != WINDOW) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $fatal(1, "FAIL scan shift: %0d of %0d chains broken", failures, CHAINS);
        end
        $display("PASS scan shift: %0d chains", CHAINS);
        $finish;
    end

endmodule
