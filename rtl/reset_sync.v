// ----------------------------------------------------------------------
// reset_sync.v          Reset with asynchronous assert, synchronous release
// ----------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // In test mode the pin drives the reset tree directly so the tester controls it.
    assign rst_n_out = test_mode ? rst_n : sync;

endmodule
