// Context store of one client on the 32x46 two-port register file

module ctx_ram (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         wr_en,
  input  [4:0]  wr_addr,
  input  [45:0] wr_data,
  input         rd_en,
  input  [4:0]  rd_addr,
  output [45:0] rd_data
);

  // port clocks
  // Each port's clock runs only in a cycle that uses the port. The macro's
  // clock pins draw most of its power, so a free-running clock would draw
  // it in every cycle.
  wire read_clk;
  wire write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
