// Level queue bank: one 64x256 macro behind its own clock gate
module mtb_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // The macro draws clock power on every edge, enabled or not, so its clock
    // runs only in the cycles that access it. Its read data holds in between.
    wire macro_clk;

    mtb_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

endmodule
