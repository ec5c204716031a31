// ----------------------------------------------------------------------
// partinico_pm12.v      Product top of the 12-channel derivative
// ----------------------------------------------------------------------

// The derivative is the phasemeter core at six tracking lanes (twelve
// channels, 24 decimated streams). The core's RTL is used unchanged:
// this module only fixes its lane count and gives the derivative a
// top-level name of its own, so that its layout and views cannot be
// taken for those of the 6-channel block. Ports are those of the core.

module partinico_pm12 (
    input  wire          clk_core,
    input  wire          core_rst_n,
    input  wire          pclk,
    input  wire          presetn,

    input  wire [83:0]   adc_sample,
    input  wire          adc_valid,
    input  wire          time_sync,

    output wire [11:0]   status_lock,
    output wire          status_acq_busy,
    output wire          status_overflow,
    output wire          status_idle,

    input  wire [11:0]   paddr,
    input  wire          psel,
    input  wire          penable,
    input  wire          pwrite,
    input  wire [31:0]   pwdata,
    output wire [31:0]   prdata,
    output wire          pready,
    output wire          pslverr,
    output wire          irq,

    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    partinico_pm #(
        .LANES (6)
    ) u_pm (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .adc_sample      (adc_sample),
        .adc_valid       (adc_valid),
        .time_sync       (time_sync),
        .status_lock     (status_lock),
        .status_acq_busy (status_acq_busy),
        .status_overflow (status_overflow),
        .status_idle     (status_idle),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

endmodule
