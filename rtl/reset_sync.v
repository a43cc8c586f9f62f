// Reset synchronizer, asynchronous assertion and synchronous release

module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_en,
  output rst_n_out
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hold the domain out of reset during shift, because the chains pass
  // through these flops and would otherwise reset the logic they feed.
  assign rst_n_out = stage2_q | scan_en;

endmodule
