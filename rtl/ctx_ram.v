// Context store of one client on the 32x46 two-port register file

module ctx_ram (
  input         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input         rst_n,
  input         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input         wr_en,
  input  [4:0]  wr_addr,
  input  [45:0] wr_data,
  input         rd_en,
  input  [4:0]  rd_addr,
  output [45:0] rd_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
