// Credit-controlled static-priority arbiter over the eight head runs.
// The arbiter alternates an eligibility cycle, which registers credit, head
// run, bank readiness, refresh and the command generator's ready, with a pick
// cycle, which grants the eligible client of highest priority and updates
// every credit. A head run whose banks are still held by another run waits,
// and lower-priority runs on the same banks wait with it. A run is charged
// 256 credits per atom at its grant, and every client earns its rate once per
// two-cycle frame up to its burst.

module ccsp_arbiter (
  input              clk,
  input              rst_n,
  input              scan_en,
  input  [7:0]       run_valid,
  input  [7:0]       run_write,
  input  [8*33-1:0]  run_addr,
  input  [8*4-1:0]   run_count,
  input  [7:0]       run_last,
  input  [8*5-1:0]   run_slot,
  output [7:0]       run_pop,
  output             grant_valid,
  output [2:0]       grant_client,
  output [4:0]       grant_slot,
  output             grant_write,
  output [32:0]      grant_addr,
  output [3:0]       grant_count,
  output             grant_last,
  input              cg_ready,
  input  [15:0]      bank_busy,
  input              refresh_pending,
  output             idle,
  input              cfg_wr,
  input              cfg_rd,
  input  [9:0]       cfg_addr,
  // no register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]      cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]      cfg_rdata
);

  integer c;
  integer d;

  // configuration access, registered before the decode
  // The bus comes across the strip from cfg_regs, so only these local flops
  // are decoded. cfg_regs waits the extra cycle.
  reg         cfg_wr_q;
  reg         cfg_rd_q;
  reg  [9:0]  cfg_addr_q;
  reg  [15:0] cfg_wdata_q;
  wire        access_clk;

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

  // configuration
  reg  [8:0]  credit_rate  [0:7];
  reg  [15:0] credit_burst [0:7];
  reg  [2:0]  client_priority [0:7];

  wire        cfg_hit;
  wire        cfg_write;
  wire [2:0]  cfg_index;
  wire        config_clk;

  assign cfg_hit   = (cfg_addr_q[9:5] == 5'b00100) & (cfg_addr_q[4:3] != 2'b11);
  assign cfg_write = cfg_wr_q & cfg_hit;
  assign cfg_index = cfg_addr_q[2:0];

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      for (c = 0; c < 8; c = c + 1) begin
        credit_rate[c]  <= 9'd32;
        credit_burst[c] <= 16'd1024;
        client_priority[c]     <= c[2:0];
      end
    end else if (cfg_write) begin
      case (cfg_addr_q[4:3])
        2'b00: credit_rate[cfg_index]  <= cfg_wdata_q[8:0];
        2'b01: credit_burst[cfg_index] <= cfg_wdata_q;
        default: client_priority[cfg_index]   <= cfg_wdata_q[2:0];
      endcase
    end
  end

  // register read
  reg [31:0] read_data;
  reg [31:0] read_q;

  always @(*) begin
    case (cfg_addr_q[4:3])
      2'b00: read_data = {23'd0, credit_rate[cfg_index]};
      2'b01: read_data = {16'd0, credit_burst[cfg_index]};
      default: read_data = {29'd0, client_priority[cfg_index]};
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_q <= 32'd0;
    else if (cfg_rd_q & cfg_hit)
      read_q <= read_data;
    else
      read_q <= 32'd0;
  end

  assign cfg_rdata = read_q;

  // frame: eligibility cycle, then pick cycle
  reg pick_cycle;

  always @(posedge clk) begin
    if (!rst_n)
      pick_cycle <= 1'b0;
    else
      pick_cycle <= ~pick_cycle;
  end

  // Banks of each head run, both banks of the pair unless the run has one
  // atom. The bank bits are those of mem_map, {BG[1], select, BA[1:0]}, taken
  // here without an instance because the rest of the map is not needed.
  wire [3:0] head_bank [0:7];
  wire [7:0] head_single;
  wire [7:0] busy_select0;
  wire [7:0] busy_select1;

  genvar h;
  generate
    for (h = 0; h < 8; h = h + 1) begin : head
      assign head_bank[h]   = {run_addr[33*h+3], run_addr[33*h], run_addr[33*h+5], run_addr[33*h+4]};
      assign head_single[h] = (run_count[4*h +: 4] == 4'd1);
    end

    for (h = 0; h < 8; h = h + 1) begin : pair
      assign busy_select0[h] = bank_busy[8 * (h / 4) + h % 4];
      assign busy_select1[h] = bank_busy[8 * (h / 4) + 4 + h % 4];
    end
  endgenerate

  // A client waits while it has a run and credit but one of the run's banks
  // is busy. Every client of lower priority whose run shares a bank with it
  // waits too, so that it cannot keep the bank from a higher priority.
  reg signed [17:0] credit [0:7];
  reg [7:0] pop_q;
  reg [7:0] wants;
  reg [7:0] blocked;
  reg [7:0] yields;
  reg       same_pair;
  reg       overlap;
  reg       beats;

  always @(*) begin
    for (c = 0; c < 8; c = c + 1) begin
      wants[c]   = run_valid[c] & ~credit[c][17] & ~refresh_pending & ~pop_q[c];
      blocked[c] = ((~head_single[c] | ~head_bank[c][2]) & busy_select0[{head_bank[c][3], head_bank[c][1:0]}])
                 | ((~head_single[c] | head_bank[c][2]) & busy_select1[{head_bank[c][3], head_bank[c][1:0]}]);
    end
    for (c = 0; c < 8; c = c + 1) begin
      yields[c] = 1'b0;
      for (d = 0; d < 8; d = d + 1) begin
        same_pair = (head_bank[d][3] == head_bank[c][3]) & (head_bank[d][1:0] == head_bank[c][1:0]);
        overlap   = same_pair & (~head_single[d] | ~head_single[c] | (head_bank[d][2] == head_bank[c][2]));
        beats     = (client_priority[d] < client_priority[c]) | ((client_priority[d] == client_priority[c]) & (d < c));
        if (d != c && wants[d] && blocked[d] && overlap && beats)
          yields[c] = 1'b1;
      end
    end
  end

  // eligibility
  reg [7:0] eligible;
  reg       ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 8'd0;
      ready    <= 1'b0;
    end else if (!pick_cycle) begin
      eligible <= wants & ~blocked & ~yields;
      ready    <= cg_ready;
    end
  end

  // pick: lowest priority value, then lowest client
  reg [7:0] win;

  always @(*) begin
    for (c = 0; c < 8; c = c + 1) begin
      win[c] = eligible[c] & ready & pick_cycle;
      for (d = 0; d < 8; d = d + 1) begin
        if (d != c && eligible[d] && (client_priority[d] < client_priority[c] || (client_priority[d] == client_priority[c] && d < c)))
          win[c] = 1'b0;
      end
    end
  end

  // grant register
  reg        grant_valid_q;
  reg [2:0]  grant_client_q;
  reg [4:0]  grant_slot_q;
  reg        grant_write_q;
  reg [32:0] grant_addr_q;
  reg [3:0]  grant_count_q;
  reg        grant_last_q;

  reg [2:0]  winner;
  reg [4:0]  winner_slot;
  reg        winner_write;
  reg [32:0] winner_addr;
  reg [3:0]  winner_count;
  reg        winner_last;

  always @(*) begin
    winner       = 3'd0;
    winner_slot  = 5'd0;
    winner_write = 1'b0;
    winner_addr  = 33'd0;
    winner_count = 4'd0;
    winner_last  = 1'b0;
    for (c = 0; c < 8; c = c + 1) begin
      if (win[c]) begin
        winner       = winner | c[2:0];
        winner_slot  = winner_slot | run_slot[5*c +: 5];
        winner_write = winner_write | run_write[c];
        winner_addr  = winner_addr | run_addr[33*c +: 33];
        winner_count = winner_count | run_count[4*c +: 4];
        winner_last  = winner_last | run_last[c];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      pop_q         <= 8'd0;
    end else begin
      grant_valid_q <= |win;
      pop_q         <= win;
    end
  end

  always @(posedge clk) begin
    if (|win) begin
      grant_client_q <= winner;
      grant_slot_q   <= winner_slot;
      grant_write_q  <= winner_write;
      grant_addr_q   <= winner_addr;
      grant_count_q  <= winner_count;
      grant_last_q   <= winner_last;
    end
  end

  assign run_pop      = pop_q;
  assign grant_valid  = grant_valid_q;
  assign grant_client = grant_client_q;
  assign grant_slot   = grant_slot_q;
  assign grant_write  = grant_write_q;
  assign grant_addr   = grant_addr_q;
  assign grant_count  = grant_count_q;
  assign grant_last   = grant_last_q;
  assign idle         = ~grant_valid_q;

  // credits, updated once per frame
  reg signed [17:0] earned [0:7];
  reg signed [17:0] charged [0:7];

  always @(*) begin
    for (c = 0; c < 8; c = c + 1) begin
      earned[c] = credit[c] + $signed({9'd0, credit_rate[c]});
      if (earned[c] > $signed({2'd0, credit_burst[c]}))
        earned[c] = $signed({2'd0, credit_burst[c]});
      charged[c] = earned[c] - $signed({6'd0, run_count[4*c +: 4], 8'd0});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (c = 0; c < 8; c = c + 1)
        credit[c] <= 18'sd0;
    end else if (pick_cycle) begin
      for (c = 0; c < 8; c = c + 1)
        credit[c] <= win[c] ? charged[c] : earned[c];
    end
  end

endmodule
