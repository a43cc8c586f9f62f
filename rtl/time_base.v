// Free-running cycle counter used for stamps and deadlines

module time_base (
  input         clk,
  input         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output [19:0] now
);

  reg [19:0] now_q;

  always @(posedge clk) begin
    if (!rst_n)
      now_q <= 20'd0;
    else
      now_q <= now_q + 20'd1;
  end

  assign now = now_q;

endmodule
