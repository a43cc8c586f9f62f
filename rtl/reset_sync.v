// Reset synchronizer, assertion and release both through two flops

module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_en,
  output rst_n_out
);

  // The flops have no clear of their own, so the assertion reaches the
  // domain from a flop on its own clock and the reset tree is timed like any
  // other path. The clock must run while the reset input is low.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Hold the domain out of reset during shift, because the chains pass
  // through these flops and would otherwise reset the logic they feed.
  assign rst_n_out = stage2_q | scan_en;

endmodule
