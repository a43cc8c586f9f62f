// Latency tracker, entry allocation and escalation
//
// Every admitted request gets its deadline added in front of a two-record
// queue of its client, and one lane takes a record per cycle, round-robin
// over the clients, and writes it into the entry that the port held for it.
// Every record, whether queued, in the lane or in its entry, is compared with
// the time base in every cycle, and the late ones are reduced to one miss flop
// per client that throttles the port and sets its sticky escalation flag. A
// completion on the pins is matched against {client, slot} of the valid
// entries in the cycle it is captured, and entries are handed to the ports
// ahead of need from a reserved share per client and a capped common pool.

module lat_tracker #(
  parameter TRACKER_DEPTH = 64
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [19:0]  now,

  input  [7:0]   entry_req,
  output [7:0]   entry_grant,
  output [6:0]   entry_id,

  input  [7:0]   adm_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [55:0]  adm_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [39:0]  adm_slot,
  input  [15:0]  adm_class,
  input  [159:0] adm_stamp,

  input          cpl_valid_pin,
  input  [8:0]   cpl_tag_pin,
  input          cpl_error_pin,
  input          cpl_enable,
  input          atom_valid,
  input  [8:0]   atom_tag,
  output         rel_valid,
  output         rel_hit,
  output         rel_last,
  output [2:0]   rel_client,
  output [4:0]   rel_slot,
  output         rel_late,
  output         rel_error,
  output [19:0]  rel_now,

  input          err_rel_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [6:0]   err_rel_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output [7:0]   throttle_req,
  output [7:0]   esc_miss,
  output         esc_fault,
  input  [2:0]   fault_in,
  output         empty,

  input          cfg_wr,
  input          cfg_rd,
  input  [9:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]  cfg_rdata
);

  // Each client keeps the two entries its port holds ahead of need, so a
  // port can always accept, and one client alone can still reach 32.
  localparam RESERVED = 2;
  localparam POOL = TRACKER_DEPTH - 16;

  // Entry indexes are carried at 7 bits between the units, but only the low
  // INDEX_W bits are used, so no constant bit is wired across the strip.
  localparam INDEX_W = $clog2(TRACKER_DEPTH);

  genvar e;
  genvar k;

  // Configuration access, registered before the decode
  // cfg_regs sits at the east end of the strip, so we take the strobe,
  // address and write data into local flops and decode only those. cfg_regs
  // waits the extra cycle before it collects the read data.
  reg        cfg_wr_q;
  reg        cfg_rd_q;
  reg [9:0]  cfg_addr_q;
  reg [15:0] cfg_wdata_q;
  wire       access_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
    end else begin
      cfg_wr_q <= cfg_wr;
      cfg_rd_q <= cfg_rd;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cfg_wr | cfg_rd),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  // Register decode (word addresses)
  wire esc_clear_wr;
  wire cap_wr;
  wire bound_wr;

  assign esc_clear_wr = cfg_wr_q & (cfg_addr_q == 10'h004);
  assign cap_wr = cfg_wr_q & (cfg_addr_q[9:3] == 7'h04);
  assign bound_wr = cfg_wr_q & (cfg_addr_q[9:5] == 5'h02);

  // Bounds, one gated register per client and class
  wire [15:0] bound [0:31];

  generate
    for (k = 0; k < 32; k = k + 1) begin : u_bound
      wire        bound_clk;
      reg  [15:0] bound_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bound_wr & (cfg_addr_q[4:0] == k)),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (bound_clk)
      );

      always @(posedge bound_clk) begin
        if (!rst_n)
          bound_q <= 16'hffff;
        else
          bound_q <= cfg_wdata_q;
      end

      assign bound[k] = bound_q;
    end
  endgenerate

  // Pool caps
  reg [6:0] cap_q [0:7];

  always @(posedge clk) begin : cap_write
    integer c;
    for (c = 0; c < 8; c = c + 1) begin
      if (!rst_n)
        cap_q[c] <= POOL[6:0];
      else if (cap_wr & (cfg_addr_q[2:0] == c[2:0]))
        cap_q[c] <= cfg_wdata_q[6:0];
    end
  end

  // Deadline stage and admission queue, two records per client
  // The deadline is added on the way into the queue, so a record is queued
  // when the time base reads stamp + 2. A bound of 1 is caught there by the
  // equality compare, and a bound of 0 has already passed, so its record
  // starts late. Every move loads the late and cancel bits together with
  // this cycle's compare, which is true in one cycle only.
  wire [7:0]         lane_take;
  wire [7:0]         head_valid;
  wire [INDEX_W-1:0] head_index [0:7];
  wire [19:0]        head_expiry [0:7];
  wire [4:0]         head_slot [0:7];
  wire [7:0]         head_late;
  wire [7:0]         head_cancel;
  wire [7:0]         queue_late;

  generate
    for (k = 0; k < 8; k = k + 1) begin : u_queue
      localparam [2:0] CLIENT = k;

      wire [15:0]        adm_bound;
      wire [19:0]        new_expiry;
      wire               new_late;
      wire               push;
      wire               pop;

      reg                head_valid_q;
      reg                head_late_q;
      reg                head_cancel_q;
      reg [INDEX_W-1:0]  head_index_q;
      reg [19:0]         head_expiry_q;
      reg [4:0]          head_slot_q;
      reg                tail_valid_q;
      reg                tail_late_q;
      reg                tail_cancel_q;
      reg [INDEX_W-1:0]  tail_index_q;
      reg [19:0]         tail_expiry_q;
      reg [4:0]          tail_slot_q;

      assign adm_bound = bound[{CLIENT, adm_class[2*k +: 2]}];
      assign new_expiry = adm_stamp[20*k +: 20] + {4'd0, adm_bound} + 20'd1;
      assign new_late = (adm_bound == 16'd0);
      assign push = adm_valid[k];
      assign pop = lane_take[k];

      // Compare and release by index, per record
      wire head_late_now;
      wire tail_late_now;
      wire head_cancel_now;
      wire tail_cancel_now;

      assign head_late_now = head_late_q | (now == head_expiry_q);
      assign tail_late_now = tail_late_q | (now == tail_expiry_q);
      assign head_cancel_now = head_cancel_q | (err_rel_valid & (err_rel_entry[INDEX_W-1:0] == head_index_q));
      assign tail_cancel_now = tail_cancel_q | (err_rel_valid & (err_rel_entry[INDEX_W-1:0] == tail_index_q));

      // Moves
      // The tail moves up when the lane takes the head. A new record goes
      // to the head when the head is free or leaves without a tail behind
      // it, and to the tail otherwise.
      wire shift;
      wire head_load;
      wire tail_load;

      assign shift = pop & tail_valid_q;
      assign head_load = shift | (push & (pop | ~head_valid_q));
      assign tail_load = push & (shift | (head_valid_q & ~pop));

      always @(posedge clk) begin
        if (!rst_n) begin
          head_valid_q <= 1'b0;
          tail_valid_q <= 1'b0;
        end else begin
          head_valid_q <= (head_valid_q & ~pop) | tail_valid_q | push;
          tail_valid_q <= (tail_valid_q & ~pop) | tail_load;
        end
      end

      always @(posedge clk) begin
        if (shift) begin
          head_late_q <= tail_late_now;
          head_cancel_q <= tail_cancel_now;
        end else if (head_load) begin
          head_late_q <= new_late;
          head_cancel_q <= 1'b0;
        end else begin
          head_late_q <= head_late_now;
          head_cancel_q <= head_cancel_now;
        end

        if (tail_load) begin
          tail_late_q <= new_late;
          tail_cancel_q <= 1'b0;
        end else begin
          tail_late_q <= tail_late_now;
          tail_cancel_q <= tail_cancel_now;
        end
      end

      // Record fields, written only when a record arrives
      wire head_clk;
      wire tail_clk;

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (head_clk)
      );

      clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (tail_clk)
      );

      always @(posedge head_clk) begin
        if (shift) begin
          head_index_q <= tail_index_q;
          head_expiry_q <= tail_expiry_q;
          head_slot_q <= tail_slot_q;
        end else begin
          head_index_q <= adm_entry[7*k +: INDEX_W];
          head_expiry_q <= new_expiry;
          head_slot_q <= adm_slot[5*k +: 5];
        end
      end

      always @(posedge tail_clk) begin
        tail_index_q <= adm_entry[7*k +: INDEX_W];
        tail_expiry_q <= new_expiry;
        tail_slot_q <= adm_slot[5*k +: 5];
      end

      // A record counts as late until the cycle after its release by index,
      // like a valid entry that is dropped.
      assign queue_late[k] = (head_valid_q & head_late_now & ~head_cancel_q) | (tail_valid_q & tail_late_now & ~tail_cancel_q);

      assign head_valid[k] = head_valid_q;
      assign head_index[k] = head_index_q;
      assign head_expiry[k] = head_expiry_q;
      assign head_slot[k] = head_slot_q;
      assign head_late[k] = head_late_now;
      assign head_cancel[k] = head_cancel_now;
    end
  endgenerate

  // Admission lane
  // Round robin over the clients with a queued record, after the client
  // taken last. The lane holds the record for one cycle and the next edge
  // writes it into its entry, as a free entry if it was cancelled.
  reg [2:0] lane_last_q;
  reg [2:0] lane_pick;
  reg       lane_pick_any;

  always @(*) begin : lane_round_robin
    integer   i;
    reg [2:0] candidate;
    lane_pick = 3'd0;
    lane_pick_any = 1'b0;
    for (i = 8; i > 0; i = i - 1) begin
      candidate = lane_last_q + i[2:0];
      if (head_valid[candidate]) begin
        lane_pick = candidate;
        lane_pick_any = 1'b1;
      end
    end
  end

  assign lane_take = {8{lane_pick_any}} & (8'd1 << lane_pick);

  reg                lane_valid_q;
  reg [2:0]          lane_client_q;
  reg [INDEX_W-1:0]  lane_index_q;
  reg [19:0]         lane_expiry_q;
  reg [4:0]          lane_slot_q;
  reg                lane_late_q;
  reg                lane_cancel_q;
  wire               lane_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_last_q <= 3'd7;
    end else begin
      lane_valid_q <= lane_pick_any;
      if (lane_pick_any)
        lane_last_q <= lane_pick;
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_pick_any),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_client_q <= lane_pick;
    lane_index_q <= head_index[lane_pick];
    lane_expiry_q <= head_expiry[lane_pick];
    lane_slot_q <= head_slot[lane_pick];
    lane_late_q <= head_late[lane_pick];
    lane_cancel_q <= head_cancel[lane_pick];
  end

  wire lane_late_now;
  wire lane_cancel_now;
  wire lane_admit;

  assign lane_late_now = lane_late_q | (now == lane_expiry_q);
  assign lane_cancel_now = lane_cancel_q | (err_rel_valid & (err_rel_entry[INDEX_W-1:0] == lane_index_q));
  assign lane_admit = lane_valid_q & ~lane_cancel_now;

  // Completion from the pins
  // The error pin goes into a flop and sets the matching entry's error flop
  // one cycle after capture, to keep it off the release path. The release
  // reduction ORs in the captured error, and at one completion per cycle the
  // entry's flop is always current for the next atom of the same request.
  // The drain enable gates only the capture flop. No entry is valid before
  // the drain ends, so the match needs no gate, and the enable from the east
  // end of the strip does not reach the entries.
  wire [7:0]              cpl_key;
  reg                     capture_q;
  reg [TRACKER_DEPTH-1:0] hit_q;
  wire [TRACKER_DEPTH-1:0] hit_taken;
  reg [8:0]               capture_tag_q;
  reg                     capture_error_q;
  reg [19:0]              capture_now_q;
  wire                    capture_hit;

  assign cpl_key = cpl_tag_pin[7:0];

  // Last atom on DFI
  // The column command of a request's last atom arms its entry for the last
  // completion, which comes one cycle later at the earliest.
  reg       arm_valid_q;
  reg [7:0] arm_key_q;

  always @(posedge clk) begin
    if (!rst_n)
      arm_valid_q <= 1'b0;
    else
      arm_valid_q <= atom_valid & atom_tag[8];
  end

  always @(posedge clk) begin
    arm_key_q <= atom_tag[7:0];
  end

  // Address-error release by index
  wire [TRACKER_DEPTH-1:0] drop;

  generate
    for (e = 0; e < TRACKER_DEPTH; e = e + 1) begin : u_drop
      localparam [INDEX_W-1:0] INDEX = e;

      assign drop[e] = err_rel_valid & (err_rel_entry[INDEX_W-1:0] == INDEX);
    end
  endgenerate

  // Grant of a free entry to a port
  wire [TRACKER_DEPTH-1:0] entry_free;
  wire [TRACKER_DEPTH-1:0] free_first;
  wire [7:0]               grant_hot;
  wire                     grant_any;
  wire                     grant_pooled;

  // Lowest free entry, found in groups of eight to keep the carry chains short
  localparam GROUPS = TRACKER_DEPTH / 8;

  wire [GROUPS-1:0] group_free;
  wire [GROUPS-1:0] group_first;

  generate
    for (k = 0; k < GROUPS; k = k + 1) begin : u_free_group
      wire [7:0] member_first;

      assign group_free[k] = |entry_free[8*k +: 8];
      assign member_first = entry_free[8*k +: 8] & ~(entry_free[8*k +: 8] - 8'd1);
      assign free_first[8*k +: 8] = {8{group_first[k]}} & member_first;
    end
  endgenerate

  assign group_first = group_free & ~(group_free - {{(GROUPS-1){1'b0}}, 1'b1});

  // Entries
  wire [TRACKER_DEPTH-1:0] entry_valid;
  wire [TRACKER_DEPTH-1:0] entry_late;
  wire [TRACKER_DEPTH-1:0] entry_was_late;
  wire [TRACKER_DEPTH-1:0] entry_error;
  wire [TRACKER_DEPTH-1:0] entry_match;
  wire [2:0]               entry_client [0:TRACKER_DEPTH-1];

  generate
    for (e = 0; e < TRACKER_DEPTH; e = e + 1) begin : u_entry
      localparam [INDEX_W-1:0] INDEX = e;

      wire admit;

      assign admit = lane_valid_q & (lane_index_q == INDEX);

      tracker_entry u_entry (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .now          (now),
        .grant        (grant_any & free_first[e]),
        .admit        (admit),
        .admit_cancel (lane_cancel_now),
        .admit_expiry (lane_expiry_q),
        .admit_slot   (lane_slot_q),
        .admit_client (lane_client_q),
        .admit_late   (lane_late_now),
        .arm_valid    (arm_valid_q),
        .arm_key      (arm_key_q),
        .cpl_valid    (cpl_valid_pin),
        .cpl_key      (cpl_key),
        .cpl_last     (cpl_tag_pin[8]),
        .error_set    (hit_taken[e] & capture_error_q),
        .drop         (drop[e]),
        .free         (entry_free[e]),
        .valid        (entry_valid[e]),
        .client       (entry_client[e]),
        .late         (entry_late[e]),
        .was_late     (entry_was_late[e]),
        .error        (entry_error[e]),
        .match        (entry_match[e])
      );
    end
  endgenerate

  // Miss reduction
  reg [7:0] miss;

  always @(*) begin : miss_reduce
    integer c;
    integer i;
    for (c = 0; c < 8; c = c + 1) begin
      miss[c] = queue_late[c] | (lane_valid_q & lane_late_now & ~lane_cancel_q & (lane_client_q == c[2:0]));
      for (i = 0; i < TRACKER_DEPTH; i = i + 1)
        miss[c] = miss[c] | (entry_late[i] & (entry_client[i] == c[2:0]));
    end
  end

  reg [7:0] miss_q;

  always @(posedge clk) begin
    if (!rst_n)
      miss_q <= 8'd0;
    else
      miss_q <= miss;
  end

  // Completion capture
  // Only the release itself happens in the capture cycle, because the pins
  // arrive late in it. The hit vector is registered, and the late and error
  // flags are reduced from the entries one cycle later. A released entry
  // keeps those flags until it is admitted again, which is several cycles
  // away.
  always @(posedge clk) begin
    if (!rst_n)
      capture_q <= 1'b0;
    else
      capture_q <= cpl_valid_pin & cpl_enable;
  end

  always @(posedge clk) begin
    hit_q <= entry_match;
    capture_tag_q <= cpl_tag_pin;
    capture_error_q <= cpl_error_pin;
    capture_now_q <= now;
  end

  // A last completion that an entry refused leaves the entry valid, so the
  // hit vector is qualified one cycle later, away from the pins.
  assign hit_taken = hit_q & ~({TRACKER_DEPTH{capture_tag_q[8]}} & entry_valid);
  assign capture_hit = |hit_taken;

  reg        rel_valid_q;
  reg        rel_hit_q;
  reg        rel_last_q;
  reg [2:0]  rel_client_q;
  reg [4:0]  rel_slot_q;
  reg        rel_late_q;
  reg        rel_error_q;
  reg [19:0] rel_now_q;

  always @(posedge clk) begin
    if (!rst_n)
      rel_valid_q <= 1'b0;
    else
      rel_valid_q <= capture_q;
  end

  always @(posedge clk) begin
    rel_hit_q <= capture_hit;
    rel_last_q <= capture_tag_q[8];
    rel_client_q <= capture_tag_q[7:5];
    rel_slot_q <= capture_tag_q[4:0];
    rel_late_q <= |(hit_taken & entry_was_late);
    rel_error_q <= (|(hit_taken & entry_error)) | (capture_hit & capture_error_q);
    rel_now_q <= capture_now_q;
  end

  // Address-error release, counted one cycle later like a completion
  reg       drop_done_q;
  reg [2:0] drop_client_q;

  always @(posedge clk) begin
    if (!rst_n)
      drop_done_q <= 1'b0;
    else
      drop_done_q <= |(drop & entry_valid);
  end

  reg [2:0] drop_client;

  always @(*) begin : drop_owner
    integer i;
    drop_client = 3'd0;
    for (i = 0; i < TRACKER_DEPTH; i = i + 1)
      drop_client = drop_client | ({3{drop[i]}} & entry_client[i]);
  end

  always @(posedge clk) begin
    drop_client_q <= drop_client;
  end

  // Cancelled record, counted one cycle after the lane has freed its entry
  reg       cancel_done_q;
  reg [2:0] cancel_client_q;

  always @(posedge clk) begin
    if (!rst_n)
      cancel_done_q <= 1'b0;
    else
      cancel_done_q <= lane_valid_q & lane_cancel_now;
  end

  always @(posedge clk) begin
    cancel_client_q <= lane_client_q;
  end

  // Per-client occupancy
  // A client's count covers its entries held and valid. It rises one cycle
  // after a grant and falls one or two cycles after a release. The pending
  // count covers the entries granted and not yet written by the lane, and
  // it keeps the client's queue within two records. The client granted last
  // cycle sits out one cycle and the pool check allows for a grant in
  // flight, so a grant never relies on a stale count. Because the reserved
  // shares and the pool add up to the depth, every grant finds a free entry.
  wire rel_done;

  assign rel_done = rel_valid_q & rel_hit_q & rel_last_q;

  reg [6:0] count_q [0:7];
  reg [1:0] held_q [0:7];
  reg [6:0] pool_used_q;
  reg [7:0] grant_q;
  reg       grant_pooled_q;

  wire      pool_room;

  assign pool_room = grant_pooled_q ? (pool_used_q < POOL[6:0] - 7'd1) : (pool_used_q < POOL[6:0]);

  reg [7:0] eligible;
  reg [7:0] rel_hot;
  reg [7:0] drop_hot;
  reg [7:0] cancel_hot;
  reg [7:0] lane_hot;
  reg [7:0] cap_limit [0:7];

  always @(*) begin : eligibility
    integer c;
    for (c = 0; c < 8; c = c + 1) begin
      cap_limit[c] = {1'b0, cap_q[c]} + RESERVED[7:0];
      eligible[c] = entry_req[c] & ~grant_q[c] & (held_q[c] != 2'd2) & ((count_q[c] < RESERVED[6:0]) | (pool_room & ({1'b0, count_q[c]} < cap_limit[c])));
      rel_hot[c] = rel_done & (rel_client_q == c[2:0]);
      drop_hot[c] = drop_done_q & (drop_client_q == c[2:0]);
      cancel_hot[c] = cancel_done_q & (cancel_client_q == c[2:0]);
      lane_hot[c] = lane_valid_q & (lane_client_q == c[2:0]);
    end
  end

  // Pool share changes
  // Only the count is kept per client, and the part above the reserved
  // share is what the client takes from the pool. A release thus leaves the
  // pool first and a grant fills the reserved share first, so a port that
  // goes idle never keeps pool entries parked while its reserved share has
  // room.
  reg       pool_in;
  reg [1:0] pool_out;

  always @(*) begin : pool_change
    integer   c;
    reg [1:0] leave;
    reg [6:0] remain;
    reg [6:0] above;
    pool_in = 1'b0;
    pool_out = 2'd0;
    for (c = 0; c < 8; c = c + 1) begin
      leave = {1'b0, rel_hot[c]} + {1'b0, drop_hot[c]} + {1'b0, cancel_hot[c]};
      remain = count_q[c] - {5'd0, leave};
      above = (count_q[c] > RESERVED[6:0]) ? count_q[c] - RESERVED[6:0] : 7'd0;
      if (grant_q[c] & (remain >= RESERVED[6:0]))
        pool_in = 1'b1;
      if (above < {5'd0, leave})
        pool_out = pool_out + above[1:0];
      else
        pool_out = pool_out + leave;
    end
  end

  // Round-robin pick after the last client granted
  reg [2:0] last_q;
  reg [2:0] pick;
  reg       pick_any;

  always @(*) begin : round_robin
    integer   i;
    reg [2:0] candidate;
    pick = 3'd0;
    pick_any = 1'b0;
    for (i = 8; i > 0; i = i - 1) begin
      candidate = last_q + i[2:0];
      if (eligible[candidate]) begin
        pick = candidate;
        pick_any = 1'b1;
      end
    end
  end

  assign grant_any = pick_any;
  assign grant_pooled = (count_q[pick] >= RESERVED[6:0]);
  assign grant_hot = {8{grant_any}} & (8'd1 << pick);

  always @(posedge clk) begin : occupancy
    integer c;
    if (!rst_n) begin
      last_q <= 3'd7;
      pool_used_q <= 7'd0;
      for (c = 0; c < 8; c = c + 1) begin
        count_q[c] <= 7'd0;
        held_q[c] <= 2'd0;
      end
    end else begin
      if (grant_any)
        last_q <= pick;
      pool_used_q <= pool_used_q + {6'd0, pool_in} - {5'd0, pool_out};
      for (c = 0; c < 8; c = c + 1) begin
        count_q[c] <= count_q[c] + {6'd0, grant_q[c]} - {6'd0, rel_hot[c]} - {6'd0, drop_hot[c]} - {6'd0, cancel_hot[c]};
        held_q[c] <= held_q[c] + {1'b0, grant_q[c]} - {1'b0, lane_hot[c]};
      end
    end
  end

  // Grant to the port, registered
  reg [INDEX_W-1:0] grant_id_q;
  reg [INDEX_W-1:0] free_index;

  always @(*) begin : free_encode
    integer i;
    free_index = {INDEX_W{1'b0}};
    for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
      if (free_first[i])
        free_index = free_index | i[INDEX_W-1:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 8'd0;
      grant_pooled_q <= 1'b0;
    end else begin
      grant_q <= grant_hot;
      grant_pooled_q <= grant_any & grant_pooled;
    end
  end

  always @(posedge clk) begin
    grant_id_q <= free_index;
  end

  // Valid entry count for the status register
  reg [6:0] valid_count_q;

  always @(posedge clk) begin
    if (!rst_n)
      valid_count_q <= 7'd0;
    else
      valid_count_q <= valid_count_q + {6'd0, lane_admit} - {6'd0, rel_done} - {6'd0, drop_done_q};
  end

  // Escalation flags
  // Set wins over clear, so the flag of a client that still holds a late
  // entry comes straight back after ESC_CLEAR.
  reg [7:0] esc_q;
  reg       fault_q;
  reg [2:0] cause_q;
  wire      fault_clear;

  assign fault_clear = esc_clear_wr & cfg_wdata_q[8];

  always @(posedge clk) begin
    if (!rst_n) begin
      esc_q <= 8'd0;
      fault_q <= 1'b0;
      cause_q <= 3'd0;
    end else begin
      esc_q <= (esc_q & ~({8{esc_clear_wr}} & cfg_wdata_q[7:0])) | miss_q;
      fault_q <= (fault_q & ~fault_clear) | (|fault_in);
      cause_q <= (cause_q & ~{3{fault_clear}}) | fault_in;
    end
  end

  // Register read
  reg [31:0] rdata_q;
  reg [31:0] rdata;

  always @(*) begin
    rdata = 32'd0;
    if (cfg_addr_q == 10'h003)
      rdata = {20'd0, cause_q, fault_q, esc_q};
    if (cfg_addr_q == 10'h007)
      rdata = {8'd0, 1'b0, valid_count_q, RESERVED[7:0], TRACKER_DEPTH[7:0]};
    if (cfg_addr_q[9:3] == 7'h04)
      rdata = {25'd0, cap_q[cfg_addr_q[2:0]]};
    if (cfg_addr_q[9:5] == 5'h02)
      rdata = {16'd0, bound[cfg_addr_q[4:0]]};
  end

  always @(posedge clk) begin
    if (!rst_n)
      rdata_q <= 32'd0;
    else if (cfg_rd_q)
      rdata_q <= rdata;
    else
      rdata_q <= 32'd0;
  end

  assign entry_grant = grant_q;
  assign entry_id = {{(7 - INDEX_W){1'b0}}, grant_id_q};
  assign rel_valid = rel_valid_q;
  assign rel_hit = rel_hit_q;
  assign rel_last = rel_last_q;
  assign rel_client = rel_client_q;
  assign rel_slot = rel_slot_q;
  assign rel_late = rel_late_q;
  assign rel_error = rel_error_q;
  assign rel_now = rel_now_q;
  assign throttle_req = miss_q | esc_q;
  assign esc_miss = esc_q;
  assign esc_fault = fault_q;
  assign empty = ~|entry_valid & ~|head_valid & ~lane_valid_q;
  assign cfg_rdata = rdata_q;

endmodule
