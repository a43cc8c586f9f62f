// Latency histograms in two RAMs (reads and writes), 32 bins per client, with
// one pending bit per bin in flops. An update sets a clear pending bit, or
// clears a set one and queues a read-modify-write that adds 2, so at most every
// second update reaches a RAM. A job reads in one cycle and writes in the next,
// so the next job always sees the new word. APB reads go ahead of new jobs and
// return the RAM word plus the pending bit plus 2 for each queued job of the bin.

module stat_unit #(
  parameter TRACKER_DEPTH = 48
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         stat_valid,
  input  [2:0]  stat_client,
  input         stat_write,
  input  [19:0] stat_latency,

  output        fault_overflow,
  output        init_busy,

  input         cfg_wr,
  input         cfg_rd,
  input  [9:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] cfg_rdata,
  output        cfg_rvalid
);

  // A tracker's worth of requests can complete one per cycle against one job
  // every two cycles, and later ones need an ACT-1 each, at most one per four
  // cycles, so the backlog stays within two thirds of the tracker depth.
  localparam QUEUE_DEPTH = (2 * TRACKER_DEPTH + 2) / 3;
  localparam COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam [COUNT_W-1:0] FULL_COUNT = QUEUE_DEPTH;

  // Configuration access, registered as in the other units, so that every
  // unit answers a read in the same cycle
  reg       cfg_wr_q;
  reg       cfg_rd_q;
  reg [9:0] cfg_addr_q;
  reg       cfg_clear_q;
  reg [3:0] cfg_shift_q;
  wire      access_clk;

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
    cfg_clear_q <= cfg_wdata[8];
    cfg_shift_q <= cfg_wdata[3:0];
  end

  // Configuration
  wire ctrl_write;
  wire ctrl_read;
  wire hist_read;
  wire clear_start;

  assign ctrl_write = cfg_wr_q & (cfg_addr_q == 10'd6);
  assign ctrl_read = cfg_rd_q & (cfg_addr_q == 10'd6);
  assign hist_read = cfg_rd_q & cfg_addr_q[9];
  assign clear_start = ctrl_write & cfg_clear_q;

  reg [3:0] bin_shift;

  always @(posedge clk) begin
    if (!rst_n)
      bin_shift <= 4'd3;
    else if (ctrl_write)
      bin_shift <= cfg_shift_q;
  end

  // Sweep to zero after reset and on clear
  reg       sweep_q;
  reg [7:0] sweep_addr;
  reg       wr_phase_q;
  wire      sweep_go;

  assign sweep_go = sweep_q & ~wr_phase_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (clear_start) begin
      sweep_q <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweep_go) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255)
        sweep_q <= 1'b0;
    end
  end

  // Input register
  reg        in_valid_q;
  reg        in_write_q;
  reg [2:0]  in_client_q;
  reg [19:0] in_latency_q;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= stat_valid;
  end

  always @(posedge clk) begin
    in_write_q <= stat_write;
    in_client_q <= stat_client;
    in_latency_q <= stat_latency;
  end

  // Latency to bin
  wire [19:0] shifted;
  wire [4:0]  bin;

  assign shifted = in_latency_q >> bin_shift;
  assign bin = (shifted[19:5] != 15'd0) ? 5'd31 : shifted[4:0];

  reg       upd_valid_q;
  reg [8:0] upd_index;

  always @(posedge clk) begin
    if (!rst_n)
      upd_valid_q <= 1'b0;
    else
      upd_valid_q <= in_valid_q;
  end

  always @(posedge clk) begin
    upd_index <= {in_write_q, in_client_q, bin};
  end

  // Updates that arrive while the sweep runs are not counted
  wire counting;

  assign counting = upd_valid_q & ~sweep_q;

  // Job queue, head at entry 0
  reg [COUNT_W-1:0] queue_count;

  wire queue_full;
  wire queue_empty;
  wire [8:0] head_index;
  wire pop;
  wire push;
  wire blocked;

  assign queue_full = queue_count == FULL_COUNT;
  assign queue_empty = queue_count == {COUNT_W{1'b0}};

  // Pending bits
  wire [511:0] pending;
  wire         pending_hit;
  wire         need_job;
  wire         clear_all;

  assign pending_hit = pending[upd_index];
  assign need_job = counting & pending_hit;
  assign blocked = queue_full & ~pop;
  assign push = need_job & ~blocked;
  assign clear_all = ~rst_n | clear_start;

  // An overflow leaves the pending bit set and loses only the new update
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : u_pending
      wire       group_clk;
      wire       group_hit;
      reg [31:0] group_bits;

      assign group_hit = counting & (upd_index[8:5] == g);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_hit | clear_start),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        if (clear_all)
          group_bits <= 32'd0;
        else if (group_hit && !(group_bits[upd_index[4:0]] && blocked))
          group_bits[upd_index[4:0]] <= ~group_bits[upd_index[4:0]];
      end

      assign pending[32*g +: 32] = group_bits;
    end
  endgenerate

  // RAM schedule: job write, sweep, APB read, job read
  reg       apb_wait_q;
  reg       apb_sel;
  reg [7:0] apb_addr;
  reg       job_sel;
  reg [7:0] job_addr;
  wire      apb_go;

  assign apb_go = apb_wait_q & ~wr_phase_q & ~sweep_q;
  assign pop = ~queue_empty & ~wr_phase_q & ~sweep_q & ~apb_wait_q;

  always @(posedge clk) begin
    if (!rst_n || clear_start)
      queue_count <= {COUNT_W{1'b0}};
    else if (push && !pop)
      queue_count <= queue_count + 1'b1;
    else if (pop && !push)
      queue_count <= queue_count - 1'b1;
  end

  // A pop moves every entry one place towards the head, so a push in the same
  // cycle lands one place lower. An APB read counts the queued jobs of its bin.
  wire [9*QUEUE_DEPTH-1:0] queue_flat;
  wire [QUEUE_DEPTH-1:0]   queue_match;

  generate
    for (g = 0; g < QUEUE_DEPTH; g = g + 1) begin : u_queue
      localparam [COUNT_W-1:0] PLACE = g;
      localparam [COUNT_W-1:0] ABOVE = g + 1;

      wire       load;
      wire [8:0] shifted_in;
      reg  [8:0] entry;

      assign load = push & (pop ? (queue_count == ABOVE) : (queue_count == PLACE));

      if (g == QUEUE_DEPTH - 1) begin : u_top
        assign shifted_in = entry;
      end else begin : u_inner
        assign shifted_in = queue_flat[9*g+9 +: 9];
      end

      always @(posedge clk) begin
        if (load)
          entry <= upd_index;
        else if (pop)
          entry <= shifted_in;
      end

      assign queue_flat[9*g +: 9] = entry;
      assign queue_match[g] = (queue_count > PLACE) & (entry == {apb_sel, apb_addr});
    end
  endgenerate

  assign head_index = queue_flat[8:0];

  always @(posedge clk) begin
    if (!rst_n)
      wr_phase_q <= 1'b0;
    else
      wr_phase_q <= pop;
  end

  always @(posedge clk) begin
    if (pop) begin
      job_sel <= head_index[8];
      job_addr <= head_index[7:0];
    end
  end

  // RAM ports
  wire [31:0] read_hist_word;
  wire [31:0] write_hist_word;
  wire [31:0] job_word;
  wire [32:0] job_sum;
  wire [31:0] write_word;
  wire [1:0]  ram_ce;
  wire        ram_we;
  wire [7:0]  ram_addr;

  assign job_word = job_sel ? write_hist_word : read_hist_word;
  assign job_sum = {1'b0, job_word} + 33'd2;
  assign write_word = (wr_phase_q & ~job_sum[32]) ? job_sum[31:0] : {32{wr_phase_q}};

  assign ram_ce[0] = (wr_phase_q & ~job_sel) | sweep_go | (apb_go & ~apb_sel) | (pop & ~head_index[8]);
  assign ram_ce[1] = (wr_phase_q & job_sel) | sweep_go | (apb_go & apb_sel) | (pop & head_index[8]);
  assign ram_we = wr_phase_q | sweep_q;
  assign ram_addr = wr_phase_q ? job_addr : (sweep_q ? sweep_addr : (apb_wait_q ? apb_addr : head_index[7:0]));

  hist_ram u_read_hist (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (write_word),
    .rdata   (read_hist_word)
  );

  hist_ram u_write_hist (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (write_word),
    .rdata   (write_hist_word)
  );

  // APB histogram read
  reg               data_phase_q;
  reg               snap_pending;
  reg [COUNT_W-1:0] snap_count;
  reg               rvalid_q;
  reg [31:0]        rdata_q;

  always @(posedge clk) begin
    if (!rst_n)
      apb_wait_q <= 1'b0;
    else if (hist_read && !sweep_q)
      apb_wait_q <= 1'b1;
    else if (apb_go)
      apb_wait_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (hist_read) begin
      apb_sel <= cfg_addr_q[8];
      apb_addr <= cfg_addr_q[7:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      data_phase_q <= 1'b0;
    else
      data_phase_q <= apb_go;
  end

  reg [COUNT_W-1:0] match_count;
  integer           i;

  always @(*) begin
    match_count = {COUNT_W{1'b0}};
    for (i = 0; i < QUEUE_DEPTH; i = i + 1)
      match_count = match_count + {{(COUNT_W-1){1'b0}}, queue_match[i]};
  end

  always @(posedge clk) begin
    if (apb_go) begin
      snap_pending <= pending[{apb_sel, apb_addr}];
      snap_count <= match_count;
    end
  end

  wire [31:0] apb_word;
  wire [32:0] read_sum;

  assign apb_word = apb_sel ? write_hist_word : read_hist_word;
  assign read_sum = {1'b0, apb_word} + {{(32-COUNT_W){1'b0}}, snap_count, snap_pending};

  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      rvalid_q <= data_phase_q | (hist_read & sweep_q);
      if (data_phase_q)
        rdata_q <= read_sum[32] ? 32'hFFFF_FFFF : read_sum[31:0];
      else if (ctrl_read)
        rdata_q <= {28'd0, bin_shift};
      else
        rdata_q <= 32'd0;
    end
  end

  // Overflow pulse
  reg overflow_q;

  always @(posedge clk) begin
    if (!rst_n)
      overflow_q <= 1'b0;
    else
      overflow_q <= need_job & blocked;
  end

  assign fault_overflow = overflow_q;
  assign init_busy = sweep_q;
  assign cfg_rdata = rdata_q;
  assign cfg_rvalid = rvalid_q;

endmodule
