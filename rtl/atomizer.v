// Request splitting into runs of atoms, address check and context slot free list
//
// A request taken from the skid buffer is checked once: a non-zero offset
// inside the atom, or a last atom at or past the capacity, makes it an
// address error, which is handed to the completion unit and issues nothing.
// Otherwise it is offered to the arbiter as runs, each run being the atoms of
// the request that fall into one aligned 512-byte block, so at most eight.
// The free list keeps one bit per context slot and always offers the lowest
// free slot to the port.

module atomizer #(
  parameter TRACKER_DEPTH = 64
) (
  input         clk,
  input         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [26:0] capacity,

  input         q_valid,
  output        q_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] q_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [4:0]  q_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [6:0]  q_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output        slot_avail,
  output [4:0]  slot_id,
  input         slot_take,
  input         slot_free_valid,
  input  [4:0]  slot_free_id,

  output        run_valid,
  output        run_write,
  output [32:0] run_addr,
  output [3:0]  run_count,
  output        run_last,
  output [4:0]  run_slot,
  input         run_pop,

  output        err_valid,
  output [4:0]  err_slot,
  output [13:0] err_id,
  output [6:0]  err_entry,
  input         err_ack,
  output        idle
);

  localparam INDEX_W = $clog2(TRACKER_DEPTH);

  // Request fields
  wire        req_write;
  wire [13:0] req_id;
  wire [7:0]  req_length;
  wire [32:0] req_atom;

  assign req_write = q_word[63];
  assign req_id = q_word[60:47];
  assign req_length = q_word[46:39];
  assign req_atom = q_word[38:6];

  // Address check
  // The sum is one bit wider than the address, so a request that wraps the
  // address space also fails.
  wire [33:0] last_atom;
  wire        misaligned;
  wire        past_end;
  wire        bad_address;

  assign last_atom = {1'b0, req_atom} + {26'd0, req_length};
  assign misaligned = |q_word[5:0];
  assign past_end = (last_atom >= {1'b0, capacity, 6'd0});
  assign bad_address = misaligned | past_end;

  // First run, up to the end of the 512-byte block
  wire [3:0] block_room;
  wire       first_last;
  wire [3:0] first_count;
  wire [8:0] first_rest;

  assign block_room = 4'd8 - {1'b0, req_atom[2:0]};
  assign first_last = ({1'b0, req_length} < {5'd0, block_room});
  assign first_count = first_last ? (req_length[3:0] + 4'd1) : block_room;
  assign first_rest = {1'b0, req_length} + 9'd1 - {5'd0, first_count};

  // Request state
  reg        busy_q;
  reg        error_q;
  reg        write_q;
  reg [13:0] id_q;
  reg [4:0]  slot_q;
  reg [INDEX_W-1:0] entry_q;
  reg [32:0] addr_q;
  reg [3:0]  count_q;
  reg        last_q;
  reg [8:0]  rest_q;

  wire load;

  assign q_ready = ~busy_q & ~error_q;
  assign load = q_valid & q_ready;

  // Next run, always block-aligned
  wire [32:0] next_addr;
  wire        next_last;
  wire [3:0]  next_count;

  assign next_addr = {addr_q[32:3] + 30'd1, 3'd0};
  assign next_last = (rest_q <= 9'd8);
  assign next_count = next_last ? rest_q[3:0] : 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      error_q <= 1'b0;
    end else if (load) begin
      busy_q <= ~bad_address;
      error_q <= bad_address;
    end else begin
      if (run_pop & last_q)
        busy_q <= 1'b0;
      if (err_ack)
        error_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      write_q <= req_write;
      id_q <= req_id;
      slot_q <= q_slot;
      entry_q <= q_entry[INDEX_W-1:0];
      addr_q <= req_atom;
      count_q <= first_count;
      last_q <= first_last;
      rest_q <= first_rest;
    end else if (run_pop) begin
      addr_q <= next_addr;
      count_q <= next_count;
      last_q <= next_last;
      rest_q <= rest_q - {5'd0, next_count};
    end
  end

  // Slot free list
  // The offered slot is always free and a released slot never is, so a take
  // and a release never name the same slot in one cycle.
  reg  [31:0] free_q;
  reg         avail_q;
  reg  [4:0]  first_q;
  reg  [31:0] free_next;
  reg  [4:0]  first_next;

  always @(*) begin : lowest_free
    integer s;
    free_next = free_q;
    if (slot_take)
      free_next[first_q] = 1'b0;
    if (slot_free_valid)
      free_next[slot_free_id] = 1'b1;
    first_next = 5'd0;
    for (s = 31; s >= 0; s = s - 1) begin
      if (free_next[s])
        first_next = s[4:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 32'hffff_ffff;
      avail_q <= 1'b1;
      first_q <= 5'd0;
    end else begin
      free_q <= free_next;
      avail_q <= |free_next;
      first_q <= first_next;
    end
  end

  assign slot_avail = avail_q;
  assign slot_id = first_q;
  assign run_valid = busy_q;
  assign run_write = write_q;
  assign run_addr = addr_q;
  assign run_count = count_q;
  assign run_last = last_q;
  assign run_slot = slot_q;
  assign err_valid = error_q;
  assign err_slot = slot_q;
  assign err_id = id_q;
  assign err_entry = {{(7 - INDEX_W){1'b0}}, entry_q};
  assign idle = ~busy_q & ~error_q;

endmodule
