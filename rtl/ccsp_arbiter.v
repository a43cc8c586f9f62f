// Credit-controlled static-client_priority arbiter over the eight head runs.
// The arbiter alternates an eligibility cycle, which registers credit, head
// run, refresh and the command generator's ready, with a pick cycle, which
// grants the eligible client of highest client_priority and updates every credit.
// A run is charged 256 credits per atom at its grant, and every client earns
// its rate once per two-cycle frame up to its burst.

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

  // configuration
  reg  [8:0]  credit_rate  [0:7];
  reg  [15:0] credit_burst [0:7];
  reg  [2:0]  client_priority [0:7];

  wire        cfg_hit;
  wire        cfg_write;
  wire [2:0]  cfg_index;
  wire        config_clk;

  assign cfg_hit   = (cfg_addr[9:5] == 5'b00100) & (cfg_addr[4:3] != 2'b11);
  assign cfg_write = cfg_wr & cfg_hit;
  assign cfg_index = cfg_addr[2:0];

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
      case (cfg_addr[4:3])
        2'b00: credit_rate[cfg_index]  <= cfg_wdata[8:0];
        2'b01: credit_burst[cfg_index] <= cfg_wdata[15:0];
        default: client_priority[cfg_index]   <= cfg_wdata[2:0];
      endcase
    end
  end

  // register read
  reg [31:0] read_data;
  reg [31:0] read_q;

  always @(*) begin
    case (cfg_addr[4:3])
      2'b00: read_data = {23'd0, credit_rate[cfg_index]};
      2'b01: read_data = {16'd0, credit_burst[cfg_index]};
      default: read_data = {29'd0, client_priority[cfg_index]};
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_q <= 32'd0;
    else if (cfg_rd & cfg_hit)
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

  // eligibility
  reg signed [17:0] credit [0:7];
  reg [7:0] eligible;
  reg       ready;
  reg [7:0] pop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 8'd0;
      ready    <= 1'b0;
    end else if (!pick_cycle) begin
      for (c = 0; c < 8; c = c + 1)
        eligible[c] <= run_valid[c] & ~credit[c][17] & ~refresh_pending & ~pop_q[c];
      ready <= cg_ready;
    end
  end

  // pick: lowest client_priority value, then lowest client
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
