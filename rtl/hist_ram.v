// Latency histogram store on the 256x32 SRAM macro

module hist_ram (
  input         clk,
  input         rst_n,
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

  // The clock runs only in a cycle that enables the macro, whose clock pin
  // draws most of its power.
  wire macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .reset_n     (rst_n),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
