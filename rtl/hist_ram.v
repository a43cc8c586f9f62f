// Latency histogram store on the 256x32 SRAM macro

module hist_ram (
  input         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input         scan_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  // Keep the macro idle during scan shift, when its controls carry chain data
  wire macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
