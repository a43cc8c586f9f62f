// Reset skew check on RTL: a copy of the block whose synchronized resets come 50 ps late

`timescale 1ns/1ps

module reset_skew_tb;

  localparam DRAIN_CYCLES = 1024;
  localparam LINK_CYCLES = 80;
  localparam WATCH_CYCLES = 12;
  localparam ID_VALUE = 32'h444D_0100;

  reg          clk;
  reg          apb_pclk;
  reg          rst_n;
  reg          apb_presetn;
  reg  [7:0]   cli_req_valid;
  reg  [511:0] cli_req_data;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;

  wire [7:0]   cli_req_ready;
  wire [7:0]   cli_cpl_valid;
  wire [127:0] cli_cpl_data;
  wire         dfi_cs;
  wire [13:0]  dfi_address;
  wire         dfi_atom_valid;
  wire [8:0]   dfi_atom_tag;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   esc_miss;
  wire         esc_fault;
  wire [7:0]   scan_out;

  // The copy that is judged. Its registers of one group take the late copy's
  // values at any edge at which the two see different resets.
  daly_dmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cli_req_valid  (cli_req_valid),
    .cli_req_ready  (cli_req_ready),
    .cli_req_data   (cli_req_data),
    .cli_cpl_valid  (cli_cpl_valid),
    .cli_cpl_data   (cli_cpl_data),
    .dfi_cs         (dfi_cs),
    .dfi_address    (dfi_address),
    .dfi_atom_valid (dfi_atom_valid),
    .dfi_atom_tag   (dfi_atom_tag),
    .cpl_valid      (1'b0),
    .cpl_tag        (9'd0),
    .cpl_error      (1'b0),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .esc_miss       (esc_miss),
    .esc_fault      (esc_fault),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  daly_dmc late (
    .clk            (clk),
    .rst_n          (rst_n),
    .cli_req_valid  (cli_req_valid),
    .cli_req_ready  (),
    .cli_req_data   (cli_req_data),
    .cli_cpl_valid  (),
    .cli_cpl_data   (),
    .dfi_cs         (),
    .dfi_address    (),
    .dfi_atom_valid (),
    .dfi_atom_tag   (),
    .cpl_valid      (1'b0),
    .cpl_tag        (9'd0),
    .cpl_error      (1'b0),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .esc_miss       (),
    .esc_fault      (),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  integer failures;
  integer cycle;

  always @(posedge clk)
    cycle = cycle + 1;

  // skewed reset tree
  reg rst_sync_late;
  reg prst_sync_late;

  always @(dut.rst_sync_n)
    rst_sync_late <= #0.050 dut.rst_sync_n;

  always @(dut.prst_sync_n)
    prst_sync_late <= #0.050 dut.prst_sync_n;

  initial begin
    force late.rst_sync_n = rst_sync_late;
    force late.prst_sync_n = prst_sync_late;
  end

  // Each synchronized reset may change only at an edge of its own clock.
  realtime clk_edge_at;
  realtime apb_edge_at;

  always @(posedge clk)
    clk_edge_at = $realtime;

  always @(posedge apb_pclk)
    apb_edge_at = $realtime;

  always @(dut.rst_sync_n)
    if ($realtime > 0 && $realtime != clk_edge_at) begin
      $display("SKEW FAIL: rst_sync_n changed to %b at %0.3f ns, %0.3f ns after a clk edge",
               dut.rst_sync_n, $realtime, $realtime - clk_edge_at);
      failures = failures + 1;
    end

  always @(dut.prst_sync_n)
    if ($realtime > 0 && $realtime != apb_edge_at) begin
      $display("SKEW FAIL: prst_sync_n changed to %b at %0.3f ns, %0.3f ns after an apb_pclk edge",
               dut.prst_sync_n, $realtime, $realtime - apb_edge_at);
      failures = failures + 1;
    end

  // late register groups
  reg [8*16-1:0] group;
  integer merges;

  always @(posedge clk)
    if (dut.rst_sync_n !== late.rst_sync_n) begin
      #0.001;
      merges = merges + 1;
      if (group == "dfi") begin
        dut.u_cmd_gen.dfi_cs_q = late.u_cmd_gen.dfi_cs_q;
        dut.u_cmd_gen.dfi_address_q = late.u_cmd_gen.dfi_address_q;
        dut.u_cmd_gen.dfi_atom_valid_q = late.u_cmd_gen.dfi_atom_valid_q;
        dut.u_cmd_gen.dfi_atom_tag_q = late.u_cmd_gen.dfi_atom_tag_q;
      end else if (group == "act2") begin
        dut.u_cmd_gen.act2_due = late.u_cmd_gen.act2_due;
        dut.u_cmd_gen.running = late.u_cmd_gen.running;
      end
    end

  always @(posedge apb_pclk)
    if (dut.prst_sync_n !== late.prst_sync_n) begin
      #0.001;
      merges = merges + 1;
      if (group == "request") begin
        dut.u_apb.req_q = late.u_apb.req_q;
        dut.u_apb.addr_q = late.u_apb.addr_q;
        dut.u_apb.write_q = late.u_apb.write_q;
      end
    end

  // APB master
  reg [31:0] read_data;
  reg        read_error;
  integer    waits;

  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      waits = 0;
      @(posedge apb_pclk);
      while (apb_pready !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(posedge apb_pclk);
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      if (apb_pready !== 1'b1) begin
        $display("SKEW FAIL: APB access to 0x%03h not answered", address);
        failures = failures + 1;
      end
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // One single-atom read. rst_n falls 20 ps before the clk edge that
  // registers its ACT-1, and DFI must show that ACT-1 with its ACT-2 two
  // cycles later, or neither.
  integer act1_at;
  integer act2_at;
  integer act1_count;
  integer act2_count;
  integer first;

  task single_read;
    begin
      @(negedge clk);
      cli_req_data[63:0] = 64'd0;
      cli_req_valid[0] = 1'b1;
      first = cycle;
      @(posedge clk);
      while (cli_req_ready[0] !== 1'b1 && cycle < first + DRAIN_CYCLES)
        @(posedge clk);
      @(negedge clk);
      cli_req_valid[0] = 1'b0;
      while (dut.u_cmd_gen.issue_act1 !== 1'b1 && cycle < first + DRAIN_CYCLES)
        @(negedge clk);
      if (dut.u_cmd_gen.issue_act1 !== 1'b1) begin
        $display("SKEW FAIL: no ACT-1 for the read");
        failures = failures + 1;
      end
      #(0.625 - 0.020);
      rst_n = 1'b0;
      first = cycle;
      act1_count = 0;
      act2_count = 0;
      while (cycle < first + WATCH_CYCLES) begin
        @(negedge clk);
        if (dfi_cs && dfi_address[9:7] == 3'b001) begin
          act1_count = act1_count + 1;
          act1_at = cycle;
        end
        if (dfi_cs && dfi_address[9:7] == 3'b010) begin
          act2_count = act2_count + 1;
          act2_at = cycle;
        end
      end
      rst_n = 1'b1;
      $display("read with rst_n 20 ps before its ACT-1 edge, %0s late: %0d ACT-1, %0d ACT-2, %0d merged edges",
               group, act1_count, act2_count, merges);
      if (!(act1_count == 0 && act2_count == 0) &&
          !(act1_count == 1 && act2_count == 1 && act2_at == act1_at + 2)) begin
        $display("SKEW FAIL: ACT-1 and ACT-2 split by the reset");
        failures = failures + 1;
      end
    end
  endtask

  // A write of 781 to REFRESH_INTERVAL, which holds 1000. apb_presetn falls
  // 20 ps before the edge that ends the setup phase. The write must be
  // performed whole or not at all.
  task abandoned_write;
    begin
      apb_access(1'b1, 12'h014, 32'd1000);
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = 12'h014;
      apb_pwdata = 32'd781;
      #(5.0 - 0.020);
      apb_presetn = 1'b0;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      repeat (3)
        @(negedge apb_pclk);
      apb_presetn = 1'b1;
      apb_access(1'b0, 12'h014, 32'd0);
      $display("write with apb_presetn 20 ps before its setup edge, %0s late: REFRESH_INTERVAL %0d, %0d merged edges",
               group, read_data[15:0], merges);
      if (read_error || (read_data[15:0] != 16'd1000 && read_data[15:0] != 16'd781)) begin
        $display("SKEW FAIL: the write was split by the reset");
        failures = failures + 1;
      end
    end
  endtask

  // bring-up, then the chosen case
  reg [8*16-1:0] scenario;

  initial begin
    failures = 0;
    merges = 0;
    cycle = 0;
    if (!$value$plusargs("late=%s", group))
      group = "none";
    if (!$value$plusargs("case=%s", scenario))
      scenario = "read";
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    cli_req_valid = 8'd0;
    cli_req_data = 512'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;

    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (LINK_CYCLES + 20) @(negedge clk);
    apb_access(1'b0, 12'h000, 32'd0);
    if (read_error || read_data != ID_VALUE) begin
      $display("SKEW FAIL: ID reads %h after bring-up", read_data);
      failures = failures + 1;
    end

    if (scenario == "read") begin
      apb_access(1'b1, 12'h008, 32'h0008_0000);
      apb_access(1'b1, 12'h020, 32'd1);
      single_read;
    end else begin
      abandoned_write;
    end

    if (failures == 0)
      $display("SKEW PASS: %0s with %0s late", scenario, group);
    else
      $display("SKEW FAIL: %0d failures, %0s with %0s late", failures, scenario, group);
    $finish;
  end

endmodule
