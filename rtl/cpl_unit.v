// Completion pipeline: context read, status, return, slot release and statistics
//
// A last completion that matched its tracker entry reads the client's
// context word in the cycle after capture. One cycle later the word is
// checked for parity, the status is formed, and the return to the client and
// the slot release are registered. Address errors from the atomizers need no
// context, so they are taken round-robin into that same register in cycles
// when no completion is in the context stage. Latency is registered one
// stage later for the statistics unit.

module cpl_unit #(
  parameter TRACKER_DEPTH = 64
) (
  input          clk,
  input          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input          rel_valid,
  input          rel_hit,
  input          rel_last,
  input  [2:0]   rel_client,
  input  [4:0]   rel_slot,
  input          rel_late,
  input          rel_error,
  input  [19:0]  rel_now,

  output [7:0]   ctx_rd_en,
  output [4:0]   ctx_rd_addr,
  input  [367:0] ctx_rd_data,

  input  [7:0]   err_valid,
  input  [39:0]  err_slot,
  input  [111:0] err_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [55:0]  err_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   err_ack,
  output         err_rel_valid,
  output [6:0]   err_rel_entry,

  output [7:0]   ret_valid,
  output [15:0]  ret_data,
  output [7:0]   slot_free_valid,
  output [4:0]   slot_free_id,

  output         stat_valid,
  output [2:0]   stat_client,
  output         stat_write,
  output [19:0]  stat_latency,

  output [2:0]   fault_out,
  output         idle
);

  localparam INDEX_W = $clog2(TRACKER_DEPTH);

  localparam STATUS_OK = 2'b00;
  localparam STATUS_LATE = 2'b01;
  localparam STATUS_ADDRESS = 2'b10;
  localparam STATUS_DATA = 2'b11;

  // Context read
  wire read_ctx;

  assign read_ctx = rel_valid & rel_hit & rel_last;
  assign ctx_rd_en = {8{read_ctx}} & (8'd1 << rel_client);
  assign ctx_rd_addr = rel_slot;

  // Context stage
  reg        ctx_valid_q;
  reg [2:0]  ctx_client_q;
  reg [4:0]  ctx_slot_q;
  reg        ctx_late_q;
  reg        ctx_error_q;
  reg [19:0] ctx_now_q;
  reg        unknown_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q <= 1'b0;
      unknown_q <= 1'b0;
    end else begin
      ctx_valid_q <= read_ctx;
      unknown_q <= rel_valid & ~rel_hit;
    end
  end

  always @(posedge clk) begin
    if (read_ctx) begin
      ctx_client_q <= rel_client;
      ctx_slot_q <= rel_slot;
      ctx_late_q <= rel_late;
      ctx_error_q <= rel_error;
      ctx_now_q <= rel_now;
    end
  end

  // Context word {stamp, id, length, class, write, parity}
  wire [45:0] ctx_word;
  wire        parity_bad;
  wire [1:0]  status;

  assign ctx_word = ctx_rd_data[46*ctx_client_q +: 46];
  assign parity_bad = ^ctx_word;
  assign status = (ctx_error_q | parity_bad) ? STATUS_DATA : ctx_late_q ? STATUS_LATE : STATUS_OK;

  // Address-error pick
  // The atomizer drops its request one cycle after the acknowledge, so the
  // client acknowledged last cycle is masked here.
  reg  [7:0] ack_q;
  reg  [2:0] err_last_q;
  reg  [2:0] err_pick;
  reg        err_any;
  wire [7:0] err_pending;
  wire       err_take;

  assign err_pending = err_valid & ~ack_q;

  always @(*) begin : round_robin
    integer   i;
    reg [2:0] candidate;
    err_pick = 3'd0;
    err_any = 1'b0;
    for (i = 8; i > 0; i = i - 1) begin
      candidate = err_last_q + i[2:0];
      if (err_pending[candidate]) begin
        err_pick = candidate;
        err_any = 1'b1;
      end
    end
  end

  assign err_take = err_any & ~ctx_valid_q;

  // Return stage
  reg [7:0]  ret_valid_q;
  reg [15:0] ret_data_q;
  reg [4:0]  free_id_q;
  reg        drop_q;
  reg [INDEX_W-1:0] drop_entry_q;
  reg        parity_fault_q;
  reg        bin_q;
  reg [2:0]  bin_client_q;
  reg        bin_write_q;
  reg [19:0] bin_now_q;
  reg [19:0] bin_stamp_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 8'd0;
      ack_q <= 8'd0;
      err_last_q <= 3'd7;
      drop_q <= 1'b0;
      parity_fault_q <= 1'b0;
      bin_q <= 1'b0;
    end else begin
      if (ctx_valid_q)
        ret_valid_q <= 8'd1 << ctx_client_q;
      else if (err_take)
        ret_valid_q <= 8'd1 << err_pick;
      else
        ret_valid_q <= 8'd0;
      ack_q <= {8{err_take}} & (8'd1 << err_pick);
      if (err_take)
        err_last_q <= err_pick;
      drop_q <= err_take;
      parity_fault_q <= ctx_valid_q & parity_bad;
      bin_q <= ctx_valid_q & ~parity_bad;
    end
  end

  always @(posedge clk) begin
    if (ctx_valid_q) begin
      ret_data_q <= {status, ctx_word[25:12]};
      free_id_q <= ctx_slot_q;
      bin_client_q <= ctx_client_q;
      bin_write_q <= ctx_word[1];
      bin_now_q <= ctx_now_q;
      bin_stamp_q <= ctx_word[45:26];
    end else if (err_take) begin
      ret_data_q <= {STATUS_ADDRESS, err_id[14*err_pick +: 14]};
      free_id_q <= err_slot[5*err_pick +: 5];
    end
  end

  always @(posedge clk) begin
    if (err_take)
      drop_entry_q <= err_entry[7*err_pick +: INDEX_W];
  end

  // Statistics record
  reg        stat_valid_q;
  reg [2:0]  stat_client_q;
  reg        stat_write_q;
  reg [19:0] stat_latency_q;

  always @(posedge clk) begin
    if (!rst_n)
      stat_valid_q <= 1'b0;
    else
      stat_valid_q <= bin_q;
  end

  always @(posedge clk) begin
    if (bin_q) begin
      stat_client_q <= bin_client_q;
      stat_write_q <= bin_write_q;
      stat_latency_q <= bin_now_q - bin_stamp_q;
    end
  end

  assign err_ack = ack_q;
  assign err_rel_valid = drop_q;
  assign err_rel_entry = {{(7 - INDEX_W){1'b0}}, drop_entry_q};
  assign ret_valid = ret_valid_q;
  assign ret_data = ret_data_q;
  assign slot_free_valid = ret_valid_q;
  assign slot_free_id = free_id_q;
  assign stat_valid = stat_valid_q;
  assign stat_client = stat_client_q;
  assign stat_write = stat_write_q;
  assign stat_latency = stat_latency_q;
  assign fault_out = {1'b0, parity_fault_q, unknown_q};
  assign idle = ~rel_valid & ~ctx_valid_q & ~(|ret_valid_q) & ~bin_q & ~stat_valid_q;

endmodule
