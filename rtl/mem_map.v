// Atom address to bank, row and column

module mem_map (
  // bits above 8 GiB are outside the map
  /* verilator lint_off UNUSEDSIGNAL */
  input  [32:0] atom_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]  bank,
  output [16:0] row,
  output [5:0]  col
);

  // bank group {pair[0], select}, bank address {pair[2], pair[1]}
  assign bank = {atom_addr[3], atom_addr[0], atom_addr[5], atom_addr[4]};
  assign row  = atom_addr[26:10];
  assign col  = {atom_addr[9:6], atom_addr[2:1]};

endmodule
