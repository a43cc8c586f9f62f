// Register block, the clk half of the APB handshake.
// A synchronized request is captured, decoded against the register map and
// either answered locally or passed to the units as a one-cycle cfg_wr or
// cfg_rd pulse, after which busy and ack carry the result back until the
// request drops. It also runs the drain timer that holds the ports and the
// completion input off after every clk reset, and holds CTRL, whose enable
// bit opens the ports once software has programmed the block.

module cfg_regs (
  input         clk,
  input         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input         req,
  input  [9:0]  req_addr,
  input  [31:0] req_wdata,
  input         req_write,
  output        busy,
  output        ack,
  output [31:0] resp_rdata,
  output        resp_error,
  output        clk_ready,

  input         quiescent,
  input         refresh_pending,
  input         init_busy,

  output        cfg_wr,
  output        cfg_rd,
  output [9:0]  cfg_addr,
  output [31:0] cfg_wdata,
  input  [31:0] tracker_rdata,
  input  [31:0] arbiter_rdata,
  input  [31:0] cmd_rdata,
  input  [31:0] stat_rdata,
  input         stat_rvalid,

  output [26:0] capacity,
  output        port_enable,
  output        port_open,
  output        cpl_enable
);

  localparam [10:0] DRAIN_CYCLES = 11'd1024;
  localparam [10:0] LINK_CYCLES = 11'd64;
  localparam [31:0] ID_VALUE = 32'h444D_0100;

  localparam IDLE = 3'd0;
  localparam DECODE = 3'd1;
  localparam STROBE = 3'd2;
  localparam ACCESS = 3'd3;
  localparam COLLECT = 3'd4;
  localparam DONE = 3'd5;

  // Drain timer
  reg [10:0] drain_count;
  reg        drain_done_q;
  reg        link_up_q;

  always @(posedge clk) begin
    if (!rst_n)
      drain_count <= 11'd0;
    else if (drain_count != DRAIN_CYCLES)
      drain_count <= drain_count + 11'd1;
  end

  // Keep the link down for 64 cycles after reset, so that the bridge sees
  // even a short clk reset and drops its request before we look at it again.
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_done_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      drain_done_q <= (drain_count == DRAIN_CYCLES);
      link_up_q <= (drain_count >= LINK_CYCLES);
    end
  end

  assign port_enable = drain_done_q;
  assign cpl_enable = drain_done_q;
  assign clk_ready = link_up_q;

  // Request synchronizer
  wire req_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Status inputs
  reg        quiescent_q;
  reg        refresh_q;
  reg        init_busy_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiescent_q <= 1'b0;
      refresh_q <= 1'b0;
      init_busy_q <= 1'b0;
    end else begin
      quiescent_q <= quiescent;
      refresh_q <= refresh_pending;
      init_busy_q <= init_busy;
    end
  end

  // Handshake state
  reg [2:0]  state;
  reg [9:0]  addr_q;
  reg [31:0] wdata_q;
  reg        write_q;
  reg        busy_q;
  reg        ack_q;
  reg        cfg_wr_q;
  reg        cfg_rd_q;
  reg        hist_read_q;
  reg [31:0] rdata_q;
  reg        error_q;
  reg [26:0] capacity_q;
  reg        enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= 10'd0;
      wdata_q <= 32'd0;
      write_q <= 1'b0;
    end else if (state == IDLE && req_sync && link_up_q) begin
      addr_q <= req_addr;
      wdata_q <= req_wdata;
      write_q <= req_write;
    end
  end

  // Address decode
  wire in_low;
  wire is_id;
  wire is_status;
  wire is_capacity;
  wire is_esc_status;
  wire is_esc_clear;
  wire is_hist_ctrl;
  wire is_ctrl;
  wire is_tracker_info;
  wire is_entry_cap;
  wire is_bound;
  wire is_credit;
  wire is_pattern;
  wire is_timing;
  wire is_hist;

  assign in_low = (addr_q[9:3] == 7'd0);
  assign is_id = in_low & (addr_q[2:0] == 3'd0);
  assign is_status = in_low & (addr_q[2:0] == 3'd1);
  assign is_capacity = in_low & (addr_q[2:0] == 3'd2);
  assign is_esc_status = in_low & (addr_q[2:0] == 3'd3);
  assign is_esc_clear = in_low & (addr_q[2:0] == 3'd4);
  assign is_hist_ctrl = in_low & (addr_q[2:0] == 3'd6);
  assign is_tracker_info = in_low & (addr_q[2:0] == 3'd7);
  assign is_ctrl = (addr_q == 10'd8);
  assign is_entry_cap = (addr_q[9:3] == 7'b0000100);
  assign is_bound = (addr_q[9:5] == 5'b00010);
  assign is_credit = (addr_q[9:5] == 5'b00100) & (addr_q[4:3] != 2'b11);
  assign is_pattern = (addr_q[9:8] == 2'b01) & ((addr_q[7:6] == 2'b00) | (addr_q[7:4] == 4'b0100));
  assign is_timing = (addr_q[9:5] == 5'b01100);
  assign is_hist = addr_q[9];

  wire is_sched;
  wire is_read_only;
  wire is_mapped;
  wire is_local;
  wire refused;

  assign is_sched = is_capacity | is_hist_ctrl | is_entry_cap | is_bound | is_credit | is_pattern | is_timing;
  assign is_read_only = is_id | is_status | is_esc_status | is_tracker_info | is_hist;
  assign is_mapped = in_low | is_ctrl | is_entry_cap | is_bound | is_credit | is_pattern | is_timing | is_hist;
  assign is_local = is_id | is_status | is_capacity | is_ctrl | (is_esc_clear & ~write_q);
  assign refused = ~is_mapped | (write_q & is_read_only) | (write_q & is_sched & (enable_q | ~quiescent_q));

  // Local read data
  wire [31:0] status_word;
  wire [31:0] local_rdata;

  assign status_word = {27'd0, enable_q, init_busy_q, refresh_q, ~drain_done_q, quiescent_q};
  assign local_rdata = ({32{is_id}} & ID_VALUE) | ({32{is_status}} & status_word) | ({32{is_capacity}} & {5'd0, capacity_q}) | ({32{is_ctrl}} & {31'd0, enable_q});

  wire [31:0] unit_rdata;

  assign unit_rdata = tracker_rdata | arbiter_rdata | cmd_rdata | stat_rdata;

  // Access sequence
  // rdata_q and error_q have no reset. They keep the answer through a clk
  // reset, because the bridge can still take them up to two apb_pclk edges
  // after ack has dropped.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
      hist_read_q <= 1'b0;
    end else begin
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync && link_up_q) begin
            state <= DECODE;
            busy_q <= 1'b1;
          end
        end

        DECODE: begin
          hist_read_q <= is_hist;
          if (refused) begin
            rdata_q <= 32'd0;
            error_q <= 1'b1;
            ack_q <= 1'b1;
            state <= DONE;
          end else if (is_local) begin
            rdata_q <= write_q ? 32'd0 : local_rdata;
            error_q <= 1'b0;
            ack_q <= 1'b1;
            state <= DONE;
          end else begin
            cfg_wr_q <= write_q;
            cfg_rd_q <= ~write_q;
            state <= STROBE;
          end
        end

        // The units register the strobe, address and write data before they
        // decode them, because the bus crosses the strip. A unit therefore
        // applies a write or registers its read data at the end of ACCESS.
        STROBE: begin
          state <= ACCESS;
        end

        ACCESS: begin
          if (write_q) begin
            rdata_q <= 32'd0;
            error_q <= 1'b0;
            ack_q <= 1'b1;
            state <= DONE;
          end else begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          if (!hist_read_q || stat_rvalid) begin
            rdata_q <= hist_read_q ? stat_rdata : unit_rdata;
            error_q <= 1'b0;
            ack_q <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            busy_q <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
          busy_q <= 1'b0;
          ack_q <= 1'b0;
        end
      endcase
    end
  end

  // Capacity register
  always @(posedge clk) begin
    if (!rst_n)
      capacity_q <= 27'd0;
    else if (state == DECODE && is_capacity && write_q && !refused)
      capacity_q <= wdata_q[26:0];
  end

  // Control register
  always @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else if (state == DECODE && is_ctrl && write_q)
      enable_q <= wdata_q[0];
  end

  assign port_open = enable_q;
  assign busy = busy_q;
  assign ack = ack_q;
  assign resp_rdata = rdata_q;
  assign resp_error = error_q;
  assign cfg_wr = cfg_wr_q;
  assign cfg_rd = cfg_rd_q;
  assign cfg_addr = addr_q;
  assign cfg_wdata = wdata_q;
  assign capacity = capacity_q;

endmodule
