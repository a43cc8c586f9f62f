// Pattern-based command generator for one LPDDR5 channel.
// Granted runs wait in a six-entry queue. A row stage activates the two banks
// of each run in grant order while a column stage issues the reads or writes
// of the oldest run, with auto-precharge on each bank's last atom. Row
// commands and refresh use the odd cycles and column commands the even ones,
// per-bank and global counters keep every command legal whatever the pattern
// delays say, and the refresh timer drains the queue before PREab and REFab.
// The device is not reset with the block, so every reset is followed by a
// full tRFCab wait and a PREab and REFab before the first activate.

module cmd_gen (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         grant_valid,
  input  [2:0]  grant_client,
  input  [4:0]  grant_slot,
  input         grant_write,
  // bits above 8 GiB are outside the map
  /* verilator lint_off UNUSEDSIGNAL */
  input  [32:0] grant_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [3:0]  grant_count,
  input         grant_last,
  output        cg_ready,
  output [15:0] bank_busy,
  output        refresh_pending,
  output        dfi_cs,
  output [13:0] dfi_address,
  output        dfi_atom_valid,
  output [8:0]  dfi_atom_tag,
  output        idle,
  input         cfg_wr,
  input         cfg_rd,
  input  [9:0]  cfg_addr,
  // no register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] cfg_rdata
);

  localparam DEPTH = 6;

  localparam CMD_ACT1  = 3'b001;
  localparam CMD_ACT2  = 3'b010;
  localparam CMD_READ  = 3'b011;
  localparam CMD_WRITE = 3'b100;
  localparam CMD_PREAB = 3'b110;
  localparam CMD_REFAB = 3'b111;

  localparam REFRESH_NONE  = 2'd0;
  localparam REFRESH_PREAB = 2'd1;
  localparam REFRESH_REFAB = 2'd2;

  localparam [9:0] RESET_RFCAB = 10'd224;

  integer i;

  // configuration access, registered before the decode
  // The bus comes across the strip from cfg_regs, so only these local flops
  // are decoded. cfg_regs waits the extra cycle.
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

  // configuration decode
  wire hit_interval;
  wire hit_pattern;
  wire hit_timing;
  wire schedule_write;
  wire config_clk;

  assign hit_interval   = (cfg_addr_q == 10'h005);
  assign hit_pattern    = (cfg_addr_q[9:6] == 4'b0100) | (cfg_addr_q[9:4] == 6'b010100);
  assign hit_timing     = (cfg_addr_q[9:5] == 5'b01100);
  assign schedule_write = cfg_wr_q & (hit_pattern | hit_timing);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (schedule_write),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (config_clk)
  );

  // pattern registers
  reg [5:0] read_delay  [0:9];
  reg [5:0] write_delay [0:9];
  reg [5:0] read_to_write;
  reg [5:0] write_to_read;
  reg [9:0] refresh_delay [0:2];

  // timing registers
  reg [5:0] t_rcd;
  reg [5:0] t_rp;
  reg [5:0] t_rpab;
  reg [5:0] t_ras;
  reg [5:0] t_rc;
  reg [5:0] t_rrd;
  reg [5:0] t_faw;
  reg [5:0] t_ccd_s;
  reg [5:0] t_ccd_l;
  reg [5:0] t_rtw;
  reg [5:0] t_wtr;
  reg [5:0] t_rdpre;
  reg [5:0] t_wrpre;
  reg [9:0] t_rfcab;

  wire [2:0] pattern_index;
  wire [3:0] slot_index;

  assign pattern_index = cfg_addr_q[6:4];
  assign slot_index    = cfg_addr_q[3:0];

  // reset values are the LPDDR5-6400 setting
  always @(posedge config_clk) begin
    if (!rst_n) begin
      for (i = 0; i < 10; i = i + 1) begin
        read_delay[i]  <= (i < 2) ? 6'd4 : 6'd2;
        write_delay[i] <= (i < 2) ? 6'd4 : 6'd2;
      end
      read_to_write    <= 6'd12;
      write_to_read    <= 6'd21;
      refresh_delay[0] <= 10'd0;
      refresh_delay[1] <= 10'd17;
      refresh_delay[2] <= 10'd224;
      t_rcd   <= 6'd15;
      t_rp    <= 6'd15;
      t_rpab  <= 6'd17;
      t_ras   <= 6'd34;
      t_rc    <= 6'd48;
      t_rrd   <= 6'd4;
      t_faw   <= 6'd16;
      t_ccd_s <= 6'd2;
      t_ccd_l <= 6'd4;
      t_rtw   <= 6'd12;
      t_wtr   <= 6'd21;
      t_rdpre <= 6'd8;
      t_wrpre <= 6'd40;
      t_rfcab <= RESET_RFCAB;
    end else if (schedule_write & hit_pattern) begin
      if (pattern_index == 3'd0 && slot_index < 4'd10)
        read_delay[slot_index] <= cfg_wdata_q[5:0];
      if (pattern_index == 3'd1 && slot_index < 4'd10)
        write_delay[slot_index] <= cfg_wdata_q[5:0];
      if (pattern_index == 3'd2 && slot_index == 4'd0)
        read_to_write <= cfg_wdata_q[5:0];
      if (pattern_index == 3'd3 && slot_index == 4'd0)
        write_to_read <= cfg_wdata_q[5:0];
      if (pattern_index == 3'd4 && slot_index < 4'd3)
        refresh_delay[slot_index[1:0]] <= cfg_wdata_q[9:0];
    end else if (schedule_write) begin
      case (cfg_addr_q[4:0])
        5'd0:  t_rcd   <= cfg_wdata_q[5:0];
        5'd1:  t_rp    <= cfg_wdata_q[5:0];
        5'd2:  t_rpab  <= cfg_wdata_q[5:0];
        5'd3:  t_ras   <= cfg_wdata_q[5:0];
        5'd4:  t_rc    <= cfg_wdata_q[5:0];
        5'd5:  t_rrd   <= cfg_wdata_q[5:0];
        5'd6:  t_faw   <= cfg_wdata_q[5:0];
        5'd7:  t_ccd_s <= cfg_wdata_q[5:0];
        5'd8:  t_ccd_l <= cfg_wdata_q[5:0];
        5'd9:  t_rtw   <= cfg_wdata_q[5:0];
        5'd10: t_wtr   <= cfg_wdata_q[5:0];
        5'd11: t_rdpre <= cfg_wdata_q[5:0];
        5'd12: t_wrpre <= cfg_wdata_q[5:0];
        5'd13: t_rfcab <= cfg_wdata_q[9:0];
        default: ;
      endcase
    end
  end

  // refresh interval, written at any time and applied at the next expiry
  reg [15:0] interval_shadow;

  always @(posedge clk) begin
    if (!rst_n)
      interval_shadow <= 16'd3124;
    else if (cfg_wr_q & hit_interval)
      interval_shadow <= cfg_wdata_q[15:0];
  end

  // register read
  reg [31:0] read_data;
  reg [31:0] read_q;

  always @(*) begin
    read_data = 32'd0;
    if (hit_interval)
      read_data = {16'd0, interval_shadow};
    if (hit_pattern) begin
      if (pattern_index == 3'd0 && slot_index < 4'd10)
        read_data = {26'd0, read_delay[slot_index]};
      if (pattern_index == 3'd1 && slot_index < 4'd10)
        read_data = {26'd0, write_delay[slot_index]};
      if (pattern_index == 3'd2 && slot_index == 4'd0)
        read_data = {26'd0, read_to_write};
      if (pattern_index == 3'd3 && slot_index == 4'd0)
        read_data = {26'd0, write_to_read};
      if (pattern_index == 3'd4 && slot_index < 4'd3)
        read_data = {22'd0, refresh_delay[slot_index[1:0]]};
    end
    if (hit_timing) begin
      case (cfg_addr_q[4:0])
        5'd0:  read_data = {26'd0, t_rcd};
        5'd1:  read_data = {26'd0, t_rp};
        5'd2:  read_data = {26'd0, t_rpab};
        5'd3:  read_data = {26'd0, t_ras};
        5'd4:  read_data = {26'd0, t_rc};
        5'd5:  read_data = {26'd0, t_rrd};
        5'd6:  read_data = {26'd0, t_faw};
        5'd7:  read_data = {26'd0, t_ccd_s};
        5'd8:  read_data = {26'd0, t_ccd_l};
        5'd9:  read_data = {26'd0, t_rtw};
        5'd10: read_data = {26'd0, t_wtr};
        5'd11: read_data = {26'd0, t_rdpre};
        5'd12: read_data = {26'd0, t_wrpre};
        5'd13: read_data = {22'd0, t_rfcab};
        default: read_data = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_q <= 32'd0;
    else if (cfg_rd_q)
      read_q <= read_data;
    else
      read_q <= 32'd0;
  end

  assign cfg_rdata = read_q;

  // counter step: a value V loaded in the issue cycle is V - 1 after the edge
  function [5:0] after;
    input [5:0] count;
    input [5:0] value;
    reg   [5:0] down;
    reg   [5:0] load;
    begin
      down = (count == 6'd0) ? 6'd0 : count - 6'd1;
      load = (value == 6'd0) ? 6'd0 : value - 6'd1;
      after = (load > down) ? load : down;
    end
  endfunction

  function [9:0] after_long;
    input [9:0] count;
    input [9:0] value;
    reg   [9:0] down;
    reg   [9:0] load;
    begin
      down = (count == 10'd0) ? 10'd0 : count - 10'd1;
      load = (value == 10'd0) ? 10'd0 : value - 10'd1;
      after_long = (load > down) ? load : down;
    end
  endfunction

  // run queue
  wire [40:0] entry [0:DEPTH-1];
  reg [2:0]  tail;
  reg [2:0]  head;
  reg [2:0]  row_pointer;
  reg [2:0]  fill;
  reg [2:0]  row_done;
  reg        row_step;
  reg [2:0]  column_atom;
  reg        free_one;
  reg        free_two;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : queue_entry
      wire entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (grant_valid & (tail == e)),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (entry_clk)
      );

      reg [40:0] word;

      always @(posedge entry_clk) begin
        if (grant_valid && tail == e)
          word <= {grant_client, grant_slot, grant_write, grant_last, grant_count, grant_addr[26:0]};
      end

      assign entry[e] = word;
    end
  endgenerate

  function [2:0] next_index;
    input [2:0] index;
    begin
      next_index = (index == DEPTH - 1) ? 3'd0 : index + 3'd1;
    end
  endfunction

  // row stage target, one cycle behind the pointers
  wire        row_write;
  wire [3:0]  row_count;
  wire [26:0] row_addr;
  wire [32:0] row_atom;
  wire [3:0]  row_bank_map;
  wire [16:0] row_row_map;
  wire [5:0]  row_col_unused;

  assign row_write = entry[row_pointer][32];
  assign row_count = entry[row_pointer][30:27];
  assign row_addr  = entry[row_pointer][26:0];
  assign row_atom  = {6'd0, row_addr[26:1], row_addr[0] ^ row_step};

  mem_map u_row_map (
    .atom_addr (row_atom),
    .bank      (row_bank_map),
    .row       (row_row_map),
    .col       (row_col_unused)
  );

  reg        row_valid;
  reg [3:0]  row_bank;
  reg [16:0] row_row;
  reg [5:0]  row_delay;

  always @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= (row_done < fill);
  end

  always @(posedge clk) begin
    row_bank  <= row_bank_map;
    row_row   <= row_row_map;
    row_delay <= row_write ? write_delay[{3'd0, row_step}] : read_delay[{3'd0, row_step}];
  end

  // column stage target, one cycle behind the pointers
  wire [40:0] column_entry;
  wire [2:0]  column_client;
  wire [4:0]  column_slot;
  wire        column_write;
  wire        column_last_request;
  wire [3:0]  column_count;
  wire [26:0] column_addr;
  wire [2:0]  column_low;
  wire [32:0] column_atom_addr;
  wire [3:0]  column_bank_map;
  wire [16:0] column_row_unused;
  wire [5:0]  column_col_map;
  wire [3:0]  column_index;
  wire [5:0]  column_slot_delay;
  wire [5:0]  column_turn_delay;
  wire        direction_change;

  assign column_entry        = entry[head];
  assign column_client       = column_entry[40:38];
  assign column_slot         = column_entry[37:33];
  assign column_write        = column_entry[32];
  assign column_last_request = column_entry[31];
  assign column_count        = column_entry[30:27];
  assign column_addr         = column_entry[26:0];
  assign column_low          = column_addr[2:0] + column_atom;
  assign column_atom_addr    = {6'd0, column_addr[26:3], column_low};
  assign column_index        = {1'b0, column_atom} + 4'd2;
  assign column_slot_delay   = column_write ? write_delay[column_index] : read_delay[column_index];

  mem_map u_column_map (
    .atom_addr (column_atom_addr),
    .bank      (column_bank_map),
    .row       (column_row_unused),
    .col       (column_col_map)
  );

  reg        any_column;
  reg        last_write;

  assign direction_change  = any_column & (last_write != column_write);
  assign column_turn_delay = column_write ? read_to_write : write_to_read;

  reg        column_valid;
  reg [3:0]  column_bank;
  reg [5:0]  column_col;
  reg        column_auto;
  reg        column_done;
  reg        column_is_write;
  reg [8:0]  column_tag;
  reg [5:0]  column_delay;

  always @(posedge clk) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= (fill != 3'd0);
  end

  // every bank's last atom of the run carries auto-precharge
  always @(posedge clk) begin
    column_bank     <= column_bank_map;
    column_col      <= column_col_map;
    column_auto     <= ({1'b0, column_atom} + 4'd2 >= column_count);
    column_done     <= ({1'b0, column_atom} + 4'd1 == column_count);
    column_is_write <= column_write;
    column_tag      <= {column_last_request & ({1'b0, column_atom} + 4'd1 == column_count), column_client, column_slot};
    column_delay    <= (direction_change && column_turn_delay > column_slot_delay) ? column_turn_delay : column_slot_delay;
  end

  // bank timers
  wire [15:0] act_ok;
  wire [15:0] col_ok;
  wire [15:0] bank_idle;
  wire [15:0] bank_held;
  wire [15:0] grant_claim;

  reg         issue_act1;
  reg         issue_act2;
  reg         issue_column;
  reg         issue_preab;
  reg         issue_refab;
  reg  [3:0]  act2_bank;
  reg         running;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : bank
      bank_timer u_timer (
        .clk          (clk),
        .rst_n        (rst_n),
        .act1         (issue_act1 & (row_bank == b)),
        .act2         (issue_act2 & running & (act2_bank == b)),
        .column       (issue_column & (column_bank == b)),
        .column_write (column_is_write),
        .column_auto  (column_auto),
        .preab        (issue_preab),
        .claim        (grant_claim[b]),
        .t_rcd        (t_rcd),
        .t_rp         (t_rp),
        .t_rpab       (t_rpab),
        .t_ras        (t_ras),
        .t_rc         (t_rc),
        .t_rdpre      (t_rdpre),
        .t_wrpre      (t_wrpre),
        .act_ok       (act_ok[b]),
        .col_ok       (col_ok[b]),
        .idle         (bank_idle[b]),
        .busy         (bank_held[b])
      );
    end
  endgenerate

  // Banks of the grant presented in this cycle, both banks of the pair unless
  // the run has one atom. The bank bits are those of mem_map.
  wire [3:0]  grant_bank;
  wire        grant_single;

  assign grant_bank   = {grant_addr[3], grant_addr[0], grant_addr[5], grant_addr[4]};
  assign grant_single = (grant_count == 4'd1);

  generate
    for (b = 0; b < 16; b = b + 1) begin : claim
      assign grant_claim[b] = grant_valid & ((grant_bank == b) | (~grant_single & ((grant_bank ^ 4'b0100) == b)));
    end
  endgenerate

  assign bank_busy = bank_held | grant_claim;

  // global counters
  reg [5:0] rrd_count;
  reg [5:0] faw_count [0:3];
  reg [1:0] faw_pointer;
  reg [5:0] ccd_s_count;
  reg [5:0] ccd_l_count [0:3];
  reg [5:0] read_count;
  reg [5:0] write_count;
  reg [9:0] rfc_count;
  reg       rrd_zero;
  reg       faw_zero;
  reg       ccd_s_zero;
  reg [3:0] ccd_l_zero;
  reg       read_zero;
  reg       write_zero;
  reg       rfc_zero;

  // pattern delay counters, cycles since the stage's previous command
  reg [5:0] row_since;
  reg [5:0] column_since;
  reg [9:0] refresh_since;

  // refresh state
  reg [15:0] interval_active;
  reg [15:0] interval_count;
  reg        pending;
  reg        pending_before;
  reg [1:0]  refresh_state;
  reg        reset_refresh;

  // phase: column commands on even cycles, row commands on odd ones
  reg        row_phase;
  reg        act2_due;
  reg [9:0]  act2_row;
  reg        act2_kept;
  wire       act2_hold;

  // decision
  wire       all_idle;
  wire       all_act_ok;
  wire       column_direction_ok;
  wire       act1_allowed;
  wire       column_allowed;
  wire       start_refresh;

  assign all_idle   = &bank_idle;
  assign all_act_ok = &act_ok;

  assign column_direction_ok = column_is_write ? write_zero : read_zero;

  assign act1_allowed = row_valid & (refresh_state == REFRESH_NONE) & act_ok[row_bank]
                      & rrd_zero & faw_zero & rfc_zero
                      & (row_since >= row_delay) & (refresh_since >= refresh_delay[2]);

  assign column_allowed = column_valid & col_ok[column_bank] & ccd_s_zero & ccd_l_zero[column_bank[3:2]]
                        & column_direction_ok & (column_since >= column_delay);

  assign start_refresh = pending & pending_before & (refresh_state == REFRESH_NONE)
                       & (fill == 3'd0) & ~grant_valid & ~act2_due;

  // rfc_zero holds PREab and REFab as well as ACT-1, because an interval
  // shorter than a queue drain can start the next refresh inside tRFCab
  always @(*) begin
    issue_act1   = 1'b0;
    issue_act2   = 1'b0;
    issue_column = 1'b0;
    issue_preab  = 1'b0;
    issue_refab  = 1'b0;
    if (row_phase) begin
      if (act2_due)
        issue_act2 = 1'b1;
      else if (refresh_state == REFRESH_PREAB)
        issue_preab = all_idle & rfc_zero & (refresh_since >= refresh_delay[0]);
      else if (refresh_state == REFRESH_REFAB)
        issue_refab = all_act_ok & rfc_zero & (refresh_since >= refresh_delay[1]);
      else
        issue_act1 = act1_allowed;
    end else begin
      issue_column = column_allowed;
    end
  end

  // queue pointers
  reg [2:0] fill_next;

  always @(*) begin
    fill_next = fill;
    if (grant_valid)
      fill_next = fill_next + 3'd1;
    if (issue_column & column_done)
      fill_next = fill_next - 3'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tail        <= 3'd0;
      head        <= 3'd0;
      row_pointer <= 3'd0;
      fill        <= 3'd0;
      row_done    <= 3'd0;
      row_step    <= 1'b0;
      column_atom <= 3'd0;
      free_one    <= 1'b1;
      free_two    <= 1'b1;
    end else begin
      if (grant_valid)
        tail <= next_index(tail);
      fill     <= fill_next;
      free_one <= (fill_next <= DEPTH - 1);
      free_two <= (fill_next <= DEPTH - 2);

      // row stage: a run of one atom has one activate
      if (issue_act1) begin
        if (!row_step && row_count != 4'd1) begin
          row_step <= 1'b1;
        end else begin
          row_step    <= 1'b0;
          row_pointer <= next_index(row_pointer);
        end
      end

      if (issue_act1 && (row_step || row_count == 4'd1)) begin
        if (!(issue_column & column_done))
          row_done <= row_done + 3'd1;
      end else if (issue_column & column_done) begin
        row_done <= row_done - 3'd1;
      end

      // column stage
      if (issue_column) begin
        if (column_done) begin
          column_atom <= 3'd0;
          head        <= next_index(head);
        end else begin
          column_atom <= column_atom + 3'd1;
        end
      end
    end
  end

  assign cg_ready = grant_valid ? free_two : free_one;

  // global counter updates
  reg [5:0] faw_next [0:3];
  reg [1:0] faw_pointer_next;
  reg [5:0] ccd_l_next [0:3];
  reg [5:0] rrd_next;
  reg [5:0] ccd_s_next;
  reg [5:0] read_next;
  reg [5:0] write_next;
  reg [9:0] rfc_next;

  always @(*) begin
    rrd_next         = after(rrd_count, 6'd0);
    faw_pointer_next = faw_pointer;
    for (i = 0; i < 4; i = i + 1) begin
      faw_next[i]   = after(faw_count[i], 6'd0);
      ccd_l_next[i] = after(ccd_l_count[i], 6'd0);
    end
    ccd_s_next = after(ccd_s_count, 6'd0);
    read_next  = after(read_count, 6'd0);
    write_next = after(write_count, 6'd0);
    rfc_next   = after_long(rfc_count, 10'd0);

    if (issue_act1) begin
      rrd_next              = after(rrd_count, t_rrd);
      faw_next[faw_pointer] = after(faw_count[faw_pointer], t_faw);
      faw_pointer_next      = faw_pointer + 2'd1;
    end

    if (issue_column) begin
      ccd_s_next                    = after(ccd_s_count, t_ccd_s);
      ccd_l_next[column_bank[3:2]]  = after(ccd_l_count[column_bank[3:2]], t_ccd_l);
      if (column_is_write)
        read_next = after(read_count, t_wtr);
      else
        write_next = after(write_count, t_rtw);
    end

    if (issue_refab)
      rfc_next = after_long(rfc_count, t_rfcab);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rrd_count   <= 6'd0;
      faw_pointer <= 2'd0;
      ccd_s_count <= 6'd0;
      read_count  <= 6'd0;
      write_count <= 6'd0;
      rfc_count   <= RESET_RFCAB - 10'd1;
      for (i = 0; i < 4; i = i + 1) begin
        faw_count[i]   <= 6'd0;
        ccd_l_count[i] <= 6'd0;
      end
      rrd_zero   <= 1'b1;
      faw_zero   <= 1'b1;
      ccd_s_zero <= 1'b1;
      ccd_l_zero <= 4'hf;
      read_zero  <= 1'b1;
      write_zero <= 1'b1;
      rfc_zero   <= 1'b0;
    end else begin
      rrd_count   <= rrd_next;
      faw_pointer <= faw_pointer_next;
      ccd_s_count <= ccd_s_next;
      read_count  <= read_next;
      write_count <= write_next;
      rfc_count   <= rfc_next;
      for (i = 0; i < 4; i = i + 1) begin
        faw_count[i]   <= faw_next[i];
        ccd_l_count[i] <= ccd_l_next[i];
        ccd_l_zero[i]  <= (ccd_l_next[i] == 6'd0);
      end
      rrd_zero   <= (rrd_next == 6'd0);
      faw_zero   <= (faw_next[faw_pointer_next] == 6'd0);
      ccd_s_zero <= (ccd_s_next == 6'd0);
      read_zero  <= (read_next == 6'd0);
      write_zero <= (write_next == 6'd0);
      rfc_zero   <= (rfc_next == 10'd0);
    end
  end

  // pattern delay counters start at one in the cycle after their command
  always @(posedge clk) begin
    if (!rst_n) begin
      row_since     <= 6'h3f;
      column_since  <= 6'h3f;
      refresh_since <= 10'h3ff;
    end else begin
      if (issue_act1)
        row_since <= 6'd1;
      else if (row_since != 6'h3f)
        row_since <= row_since + 6'd1;

      if (issue_column)
        column_since <= 6'd1;
      else if (column_since != 6'h3f)
        column_since <= column_since + 6'd1;

      if (start_refresh | issue_preab | issue_refab)
        refresh_since <= (start_refresh ? 10'd0 : 10'd1);
      else if (refresh_since != 10'h3ff)
        refresh_since <= refresh_since + 10'd1;
    end
  end

  // direction of the last column command
  always @(posedge clk) begin
    if (!rst_n) begin
      any_column <= 1'b0;
      last_write <= 1'b0;
    end else if (issue_column) begin
      any_column <= 1'b1;
      last_write <= column_is_write;
    end
  end

  // An ACT-1 that reached DFI before a reset still gets its ACT-2, because the
  // device is not reset and must not be left inside a split activate. The
  // reset of the phase, the ACT-2 flag and the DFI register waits for it, and
  // the bank timers never see that ACT-2.
  assign act2_hold = act2_due & running;

  always @(posedge clk) begin
    running   <= rst_n;
    act2_kept <= act2_hold;
  end

  // phase and ACT-2
  always @(posedge clk) begin
    if (!rst_n & ~act2_hold) begin
      row_phase <= 1'b0;
      act2_due  <= 1'b0;
    end else begin
      row_phase <= ~row_phase;
      if (issue_act1)
        act2_due <= 1'b1;
      else if (issue_act2)
        act2_due <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_act1) begin
      act2_bank <= row_bank;
      act2_row  <= row_row[9:0];
    end
  end

  // refresh timer and sequence, which starts at PREab after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      interval_active <= 16'd3124;
      interval_count  <= 16'd0;
      pending         <= 1'b1;
      pending_before  <= 1'b0;
      refresh_state   <= REFRESH_PREAB;
      reset_refresh   <= 1'b1;
    end else begin
      if (interval_active == 16'd0) begin
        interval_active <= interval_shadow;
        interval_count  <= 16'd0;
      end else if (interval_count == interval_active - 16'd1) begin
        interval_active <= interval_shadow;
        interval_count  <= 16'd0;
        pending         <= 1'b1;
      end else begin
        interval_count <= interval_count + 16'd1;
      end

      if (issue_refab)
        pending <= 1'b0;
      pending_before <= pending & ~issue_refab;

      if (start_refresh)
        refresh_state <= REFRESH_PREAB;
      else if (issue_preab)
        refresh_state <= REFRESH_REFAB;
      else if (issue_refab)
        refresh_state <= REFRESH_NONE;

      if (issue_refab)
        reset_refresh <= 1'b0;
    end
  end

  assign refresh_pending = pending;

  // DFI command register
  reg        dfi_cs_q;
  reg [13:0] dfi_address_q;
  reg        dfi_atom_valid_q;
  reg [8:0]  dfi_atom_tag_q;

  always @(posedge clk) begin
    if (!rst_n & ~(issue_act2 & act2_kept)) begin
      dfi_cs_q         <= 1'b0;
      dfi_address_q    <= 14'd0;
      dfi_atom_valid_q <= 1'b0;
      dfi_atom_tag_q   <= 9'd0;
    end else begin
      dfi_cs_q         <= issue_act1 | issue_act2 | issue_column | issue_preab | issue_refab;
      dfi_atom_valid_q <= issue_column;
      dfi_atom_tag_q   <= issue_column ? column_tag : 9'd0;
      if (issue_act1)
        dfi_address_q <= {row_bank, CMD_ACT1, row_row[16:10]};
      else if (issue_act2)
        dfi_address_q <= {act2_row[9:6], CMD_ACT2, 1'b0, act2_row[5:0]};
      else if (issue_column)
        dfi_address_q <= {column_bank, column_is_write ? CMD_WRITE : CMD_READ, column_auto, column_col};
      else if (issue_preab)
        dfi_address_q <= {4'd0, CMD_PREAB, 7'd0};
      else if (issue_refab)
        dfi_address_q <= {4'd0, CMD_REFAB, 7'd0};
      else
        dfi_address_q <= 14'd0;
    end
  end

  assign dfi_cs         = dfi_cs_q;
  assign dfi_address    = dfi_address_q;
  assign dfi_atom_valid = dfi_atom_valid_q;
  assign dfi_atom_tag   = dfi_atom_tag_q;

  // The refresh after reset leaves the block idle, so that software can
  // program it as soon as the APB link is up. A write then only changes the
  // commands that follow it.
  assign idle = (fill == 3'd0) & ~act2_due & (reset_refresh | (~pending & (refresh_state == REFRESH_NONE)));

endmodule
