// One deadline entry of the latency tracker

module tracker_entry (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [19:0] now,

  input         grant,

  input         admit,
  input         admit_cancel,
  input  [19:0] admit_expiry,
  input  [4:0]  admit_slot,
  input  [2:0]  admit_client,
  input         admit_late,

  input         arm_valid,
  input  [7:0]  arm_key,

  input         cpl_valid,
  input  [7:0]  cpl_key,
  input         cpl_last,
  input         error_set,
  input         drop,

  output        free,
  output        valid,
  output [2:0]  client,
  output        late,
  output        was_late,
  output        error,
  output        match
);

  reg        held_q;
  reg        valid_q;
  reg [2:0]  client_q;
  reg        late_q;
  reg        error_q;
  reg [19:0] expiry_q;
  reg [4:0]  slot_q;
  reg        armed_q;

  // Deadline compare
  // The entry holds deadline + 1 and tests it for equality with the time
  // base. The entry stays valid from admission on, so the equality fires in
  // the first cycle past the deadline, and the late flop keeps it. Bounds
  // are at most 16 bits, so this matches the wrap-safe difference compare
  // except that a late entry stays late after 2^19 cycles. The lane loads
  // the flop with the record's late bit and the compare of its last cycle.
  wire expired;

  assign expired = (now == expiry_q);
  assign late = valid_q & (late_q | expired);

  // Completion match
  assign match = valid_q & cpl_valid & ~drop & ({client_q, slot_q} == cpl_key);

  // Last atom issued
  // A last completion releases the entry only once the request's last atom
  // has been on DFI. The arm compare uses registered values only, so it
  // stays off the path from the completion pins.
  wire arm;
  wire release_ok;

  assign arm = arm_valid & valid_q & ({client_q, slot_q} == arm_key);
  assign release_ok = armed_q | arm;

  // State
  // A record that was cancelled on its way to the entry frees the entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      valid_q <= 1'b0;
    end else if (grant) begin
      held_q <= 1'b1;
    end else if (admit) begin
      held_q <= 1'b0;
      valid_q <= ~admit_cancel;
    end else if (drop | (match & cpl_last & release_ok)) begin
      valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | grant)
      armed_q <= 1'b0;
    else if (arm)
      armed_q <= 1'b1;
  end

  // Late and error flags
  always @(posedge clk) begin
    if (admit) begin
      late_q <= admit_late;
      error_q <= 1'b0;
    end else begin
      late_q <= late;
      error_q <= error_q | error_set;
    end
  end

  // Deadline, slot and owner, written at admission only
  wire admit_clk;

  clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (admit_clk)
  );

  always @(posedge admit_clk) begin
    expiry_q <= admit_expiry;
    slot_q <= admit_slot;
    client_q <= admit_client;
  end

  assign free = ~held_q & ~valid_q;
  assign valid = valid_q;
  assign client = client_q;
  assign was_late = late_q;
  assign error = error_q;

endmodule
