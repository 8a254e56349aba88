// ----------------------------------------------------------------------
// reoc_sram_256x64.v  256x64 single-port SRAM wrapper
// ----------------------------------------------------------------------

module reoc_sram_256x64 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [63:0]  wdata,
    output wire [63:0]  rdata
);

    // Hold the macro idle during scan shift so that no word is written
    wire macro_ce;
    wire macro_we;

    assign macro_ce = ce & ~scan_en;
    assign macro_we = we & ~scan_en;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
