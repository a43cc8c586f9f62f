// APB slave and the apb_pclk half of the register handshake.
// An access raises req with its address, data and direction held in flops,
// and completes when the clk side answers with ack, whose read data and error
// stay stable while ack is up. A new req is raised only once the clk side
// reports neither busy nor ack, which is what keeps an access abandoned by an
// APB reset from being answered as if it were the next one.

module apb_bridge (
  input         apb_pclk,
  input         rst_n,

  input         psel,
  // Requests start in the setup phase, so penable is not needed, and the
  // word address drops the byte lane bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input         penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,

  output        req,
  output [9:0]  req_addr,
  output [31:0] req_wdata,
  output        req_write,
  input         busy,
  input         ack,
  input  [31:0] resp_rdata,
  input         resp_error,
  input         clk_ready
);

  // Handshake levels from the clk domain
  wire busy_sync;
  wire ack_sync;
  wire clk_ready_sync;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     ({busy, ack, clk_ready}),
    .q     ({busy_sync, ack_sync, clk_ready_sync})
  );

  // The synchronizer outputs are zero for two edges after our own reset,
  // so nothing is decided on them until they carry the real levels.
  reg [1:0] settle_q;

  always @(posedge apb_pclk) begin
    if (!rst_n)
      settle_q <= 2'b00;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  // Access control
  reg        req_q;
  reg [9:0]  addr_q;
  reg [31:0] wdata_q;
  reg        write_q;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;

  wire pending;
  wire link_idle;
  wire start;
  wire reject;
  wire answer;
  wire abandon;

  assign pending = psel & ~pready_q & ~req_q & settle_q[1];
  assign link_idle = ~busy_sync & ~ack_sync;
  assign start = pending & link_idle & clk_ready_sync;
  assign reject = pending & ~clk_ready_sync;
  assign answer = req_q & ack_sync;
  assign abandon = req_q & ~ack_sync & ~clk_ready_sync;

  always @(posedge apb_pclk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else if (start)
      req_q <= 1'b1;
    else if (answer | abandon)
      req_q <= 1'b0;
  end

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      addr_q <= 10'd0;
      wdata_q <= 32'd0;
      write_q <= 1'b0;
    end else if (start) begin
      addr_q <= paddr[11:2];
      wdata_q <= pwdata;
      write_q <= pwrite;
    end
  end

  // Response
  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else if (answer) begin
      pready_q <= 1'b1;
      pslverr_q <= resp_error;
      prdata_q <= resp_rdata;
    end else if (reject | abandon) begin
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign req = req_q;
  assign req_addr = addr_q;
  assign req_wdata = wdata_q;
  assign req_write = write_q;

endmodule
