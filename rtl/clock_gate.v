// Clock gate on the kit ICG cell

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  reset_n,
  output gated_clk
);

  // Keep the clock running during reset so the synchronous reset reaches
  // every flop behind the gate.
  wire cell_enable;

  assign cell_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
