// Daly-DMC top level: request scheduler and latency monitor of one LPDDR5 channel

module daly_dmc #(
  parameter TRACKER_DEPTH = 48
) (
  input          clk,
  input          rst_n,

  input  [7:0]   cli_req_valid,
  output [7:0]   cli_req_ready,
  input  [511:0] cli_req_data,
  output [7:0]   cli_cpl_valid,
  output [127:0] cli_cpl_data,

  output         dfi_cs,
  output [13:0]  dfi_address,
  output         dfi_atom_valid,
  output [8:0]   dfi_atom_tag,

  input          cpl_valid,
  input  [8:0]   cpl_tag,
  input          cpl_error,

  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  output [7:0]   esc_miss,
  output         esc_fault,

  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  // Resets
  wire rst_sync_n;
  wire prst_sync_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (rst_sync_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_en   (scan_en),
    .rst_n_out (prst_sync_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Time base
  wire [19:0] now;

  time_base u_time_base (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .now     (now)
  );

  // Per-client nets
  wire         port_enable;
  wire         port_open;
  wire         cpl_enable;
  wire [26:0]  capacity;

  wire [7:0]   slot_take;
  wire [7:0]   slot_avail;
  wire [39:0]  slot_id;
  wire [7:0]   entry_req;
  wire [7:0]   entry_grant;
  wire [6:0]   entry_id;

  wire [7:0]   adm_valid;
  // The context keeps everything of the request word but its address
  /* verilator lint_off UNUSEDSIGNAL */
  wire [511:0] adm_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [159:0] adm_stamp;
  wire [39:0]  adm_slot;
  wire [55:0]  adm_entry;
  wire [15:0]  adm_class;

  wire [7:0]   q_valid;
  wire [7:0]   q_ready;
  wire [511:0] q_word;
  wire [39:0]  q_slot;
  wire [55:0]  q_entry;
  wire [7:0]   q_empty;

  wire [7:0]   throttle_req;
  wire [7:0]   ret_valid;
  wire [15:0]  ret_data;
  wire [7:0]   slot_free_valid;
  wire [4:0]   slot_free_id;

  wire [7:0]   run_valid;
  wire [7:0]   run_write;
  wire [263:0] run_addr;
  wire [31:0]  run_count;
  wire [7:0]   run_last;
  wire [39:0]  run_slot;
  wire [7:0]   run_pop;

  wire [7:0]   err_valid;
  wire [39:0]  err_slot;
  wire [111:0] err_id;
  wire [55:0]  err_entry;
  wire [7:0]   err_ack;
  wire [7:0]   atomizer_idle;

  wire [7:0]   ctx_rd_en;
  wire [4:0]   ctx_rd_addr;
  wire [367:0] ctx_rd_data;

  // Client slices
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : u_client
      wire [45:0] ctx_word;
      wire        ctx_parity;

      client_port #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
      ) u_port (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .port_enable  (port_enable),
        .port_open    (port_open),
        .req_valid    (cli_req_valid[c]),
        .req_ready    (cli_req_ready[c]),
        .req_data     (cli_req_data[64*c +: 64]),
        .now          (now),
        .slot_take    (slot_take[c]),
        .slot_avail   (slot_avail[c]),
        .slot_id      (slot_id[5*c +: 5]),
        .entry_req    (entry_req[c]),
        .entry_grant  (entry_grant[c]),
        .entry_id     (entry_id),
        .adm_valid    (adm_valid[c]),
        .adm_word     (adm_word[64*c +: 64]),
        .adm_stamp    (adm_stamp[20*c +: 20]),
        .adm_slot     (adm_slot[5*c +: 5]),
        .adm_entry    (adm_entry[7*c +: 7]),
        .q_valid      (q_valid[c]),
        .q_ready      (q_ready[c]),
        .q_word       (q_word[64*c +: 64]),
        .q_slot       (q_slot[5*c +: 5]),
        .q_entry      (q_entry[7*c +: 7]),
        .q_empty      (q_empty[c]),
        .throttle_req (throttle_req[c]),
        .ret_valid    (ret_valid[c]),
        .ret_data     (ret_data),
        .cpl_valid_o  (cli_cpl_valid[c]),
        .cpl_data_o   (cli_cpl_data[16*c +: 16])
      );

      assign adm_class[2*c +: 2] = adm_word[64*c+61 +: 2];

      atomizer #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
      ) u_atomizer (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .scan_en         (scan_en),
        .capacity        (capacity),
        .q_valid         (q_valid[c]),
        .q_ready         (q_ready[c]),
        .q_word          (q_word[64*c +: 64]),
        .q_slot          (q_slot[5*c +: 5]),
        .q_entry         (q_entry[7*c +: 7]),
        .slot_avail      (slot_avail[c]),
        .slot_id         (slot_id[5*c +: 5]),
        .slot_take       (slot_take[c]),
        .slot_free_valid (slot_free_valid[c]),
        .slot_free_id    (slot_free_id),
        .run_valid       (run_valid[c]),
        .run_write       (run_write[c]),
        .run_addr        (run_addr[33*c +: 33]),
        .run_count       (run_count[4*c +: 4]),
        .run_last        (run_last[c]),
        .run_slot        (run_slot[5*c +: 5]),
        .run_pop         (run_pop[c]),
        .err_valid       (err_valid[c]),
        .err_slot        (err_slot[5*c +: 5]),
        .err_id          (err_id[14*c +: 14]),
        .err_entry       (err_entry[7*c +: 7]),
        .err_ack         (err_ack[c]),
        .idle            (atomizer_idle[c])
      );

      // Context word {stamp, id, length, class, write, parity}, even parity
      assign ctx_parity = ^{adm_stamp[20*c +: 20], adm_word[64*c+39 +: 25]};
      assign ctx_word = {adm_stamp[20*c +: 20], adm_word[64*c+47 +: 14], adm_word[64*c+39 +: 8], adm_word[64*c+61 +: 2], adm_word[64*c+63], ctx_parity};

      ctx_ram u_ctx (
        .clk     (clk),
        .rst_n   (rst_sync_n),
        .scan_en (scan_en),
        .wr_en   (adm_valid[c]),
        .wr_addr (adm_slot[5*c +: 5]),
        .wr_data (ctx_word),
        .rd_en   (ctx_rd_en[c]),
        .rd_addr (ctx_rd_addr),
        .rd_data (ctx_rd_data[46*c +: 46])
      );
    end
  endgenerate

  // Configuration bus
  wire        cfg_wr;
  wire        cfg_rd;
  wire [9:0]  cfg_addr;
  wire [31:0] cfg_wdata;
  wire [31:0] tracker_rdata;
  wire [31:0] arbiter_rdata;
  wire [31:0] cmd_rdata;
  wire [31:0] stat_rdata;
  wire        stat_rvalid;

  // Latency tracker and escalation
  wire        rel_valid;
  wire        rel_hit;
  wire        rel_last;
  wire [2:0]  rel_client;
  wire [4:0]  rel_slot;
  wire        rel_late;
  wire        rel_error;
  wire [19:0] rel_now;
  wire        err_rel_valid;
  wire [6:0]  err_rel_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2:0]  cpl_fault;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        stat_overflow;
  wire        tracker_empty;

  lat_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .now           (now),
    .entry_req     (entry_req),
    .entry_grant   (entry_grant),
    .entry_id      (entry_id),
    .adm_valid     (adm_valid),
    .adm_entry     (adm_entry),
    .adm_slot      (adm_slot),
    .adm_class     (adm_class),
    .adm_stamp     (adm_stamp),
    .cpl_valid_pin (cpl_valid),
    .cpl_tag_pin   (cpl_tag),
    .cpl_error_pin (cpl_error),
    .cpl_enable    (cpl_enable),
    .atom_valid    (dfi_atom_valid),
    .atom_tag      (dfi_atom_tag),
    .rel_valid     (rel_valid),
    .rel_hit       (rel_hit),
    .rel_last      (rel_last),
    .rel_client    (rel_client),
    .rel_slot      (rel_slot),
    .rel_late      (rel_late),
    .rel_error     (rel_error),
    .rel_now       (rel_now),
    .err_rel_valid (err_rel_valid),
    .err_rel_entry (err_rel_entry),
    .throttle_req  (throttle_req),
    .esc_miss      (esc_miss),
    .esc_fault     (esc_fault),
    .fault_in      ({stat_overflow, cpl_fault[1:0]}),
    .empty         (tracker_empty),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (tracker_rdata)
  );

  // Completion
  wire        stat_valid;
  wire [2:0]  stat_client;
  wire        stat_write;
  wire [19:0] stat_latency;
  wire        cpl_idle;

  cpl_unit #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_cpl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .rel_valid       (rel_valid),
    .rel_hit         (rel_hit),
    .rel_last        (rel_last),
    .rel_client      (rel_client),
    .rel_slot        (rel_slot),
    .rel_late        (rel_late),
    .rel_error       (rel_error),
    .rel_now         (rel_now),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_addr     (ctx_rd_addr),
    .ctx_rd_data     (ctx_rd_data),
    .err_valid       (err_valid),
    .err_slot        (err_slot),
    .err_id          (err_id),
    .err_entry       (err_entry),
    .err_ack         (err_ack),
    .err_rel_valid   (err_rel_valid),
    .err_rel_entry   (err_rel_entry),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .stat_valid      (stat_valid),
    .stat_client     (stat_client),
    .stat_write      (stat_write),
    .stat_latency    (stat_latency),
    .fault_out       (cpl_fault),
    .idle            (cpl_idle)
  );

  // Arbiter and command generator
  wire        grant_valid;
  wire [2:0]  grant_client;
  wire [4:0]  grant_slot;
  wire        grant_write;
  wire [32:0] grant_addr;
  wire [3:0]  grant_count;
  wire        grant_last;
  wire        cg_ready;
  wire [15:0] bank_busy;
  wire        refresh_pending;
  wire        arbiter_idle;
  wire        cmd_idle;

  ccsp_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .run_valid       (run_valid),
    .run_write       (run_write),
    .run_addr        (run_addr),
    .run_count       (run_count),
    .run_last        (run_last),
    .run_slot        (run_slot),
    .run_pop         (run_pop),
    .grant_valid     (grant_valid),
    .grant_client    (grant_client),
    .grant_slot      (grant_slot),
    .grant_write     (grant_write),
    .grant_addr      (grant_addr),
    .grant_count     (grant_count),
    .grant_last      (grant_last),
    .cg_ready        (cg_ready),
    .bank_busy       (bank_busy),
    .refresh_pending (refresh_pending),
    .idle            (arbiter_idle),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (arbiter_rdata)
  );

  cmd_gen u_cmd_gen (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .grant_valid     (grant_valid),
    .grant_client    (grant_client),
    .grant_slot      (grant_slot),
    .grant_write     (grant_write),
    .grant_addr      (grant_addr),
    .grant_count     (grant_count),
    .grant_last      (grant_last),
    .cg_ready        (cg_ready),
    .bank_busy       (bank_busy),
    .refresh_pending (refresh_pending),
    .dfi_cs          (dfi_cs),
    .dfi_address     (dfi_address),
    .dfi_atom_valid  (dfi_atom_valid),
    .dfi_atom_tag    (dfi_atom_tag),
    .idle            (cmd_idle),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cmd_rdata)
  );

  // Statistics
  wire init_busy;

  stat_unit #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_stat (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .stat_valid     (stat_valid),
    .stat_client    (stat_client),
    .stat_write     (stat_write),
    .stat_latency   (stat_latency),
    .fault_overflow (stat_overflow),
    .init_busy      (init_busy),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (stat_rdata),
    .cfg_rvalid     (stat_rvalid)
  );

  // Quiescence, registered inside the register block
  wire quiescent;

  assign quiescent = tracker_empty & (&q_empty) & (&atomizer_idle) & arbiter_idle & cmd_idle & cpl_idle;

  // APB bridge and registers
  wire        bridge_req;
  wire [9:0]  bridge_addr;
  wire [31:0] bridge_wdata;
  wire        bridge_write;
  wire        bridge_busy;
  wire        bridge_ack;
  wire [31:0] bridge_rdata;
  wire        bridge_error;
  wire        clk_ready;

  apb_bridge u_apb (
    .apb_pclk    (apb_pclk),
    .rst_n       (prst_sync_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req         (bridge_req),
    .req_addr    (bridge_addr),
    .req_wdata   (bridge_wdata),
    .req_write   (bridge_write),
    .busy        (bridge_busy),
    .ack         (bridge_ack),
    .resp_rdata  (bridge_rdata),
    .resp_error  (bridge_error),
    .clk_ready   (clk_ready)
  );

  cfg_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .req             (bridge_req),
    .req_addr        (bridge_addr),
    .req_wdata       (bridge_wdata),
    .req_write       (bridge_write),
    .busy            (bridge_busy),
    .ack             (bridge_ack),
    .resp_rdata      (bridge_rdata),
    .resp_error      (bridge_error),
    .clk_ready       (clk_ready),
    .quiescent       (quiescent),
    .refresh_pending (refresh_pending),
    .init_busy       (init_busy),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .tracker_rdata   (tracker_rdata),
    .arbiter_rdata   (arbiter_rdata),
    .cmd_rdata       (cmd_rdata),
    .stat_rdata      (stat_rdata),
    .stat_rvalid     (stat_rvalid),
    .capacity        (capacity),
    .port_enable     (port_enable),
    .port_open       (port_open),
    .cpl_enable      (cpl_enable)
  );

endmodule
