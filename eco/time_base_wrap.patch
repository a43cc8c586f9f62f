diff --git a/tb/daly_dmc_tb.sv b/tb/daly_dmc_tb.sv
--- a/tb/daly_dmc_tb.sv
+++ b/tb/daly_dmc_tb.sv
@@ -272,6 +272,10 @@
   longint reset_release_cycle = 0;
   bit     monitor_reset_done = 0;
 
+  // On an idle block only the outputs are watched, and the inputs hold their
+  // last values. Every other check would find nothing to judge there.
+  bit     idle_watch = 0;
+
   // Bench copy of CTRL.enable. While a CTRL write is in flight the ports may
   // already follow the new value, so readiness is not judged then.
   bit     ports_enabled = 0;
@@ -706,7 +710,9 @@
       $finish;
     end
 
-    if (checks_on) begin
+    if (checks_on && idle_watch)
+      check_idle(now, ready, cpl_v, atom_v, miss, fault);
+    else if (checks_on) begin
       check_known(ready, cpl_v, atom_v, miss, fault);
       if (clk_in_reset || now < reset_release_cycle + DRAIN_CYCLES)
         check_closed(now, ready, cpl_v, atom_v, miss, fault);
@@ -747,8 +753,10 @@
     if (atom_v && !clk_in_reset)
       atoms_total++;
 
-    drive_datapath(now);
-    drive_clients(now, ready);
+    if (!idle_watch) begin
+      drive_datapath(now);
+      drive_clients(now, ready);
+    end
   end
 
   function automatic void check_known(input logic [7:0] ready, input logic [7:0] cpl_v,
@@ -757,6 +765,22 @@
       fail("control output unknown after reset");
   endfunction
 
+  function automatic void check_idle(input longint now, input logic [7:0] ready, input logic [7:0] cpl_v,
+                                     input logic atom_v, input logic [7:0] miss, input logic fault);
+    check_known(ready, cpl_v, atom_v, miss, fault);
+    monitor.check_refresh_due(now, 1);
+    if (atom_v || monitor.column_now)
+      fail("atom or column command on an idle block");
+    if (cpl_v != 8'd0)
+      fail($sformatf("completion returned 0x%02h on an idle block", cpl_v));
+    if (miss != 8'd0 || fault)
+      fail($sformatf("escalation 0x%03h raised on an idle block", {fault, miss}));
+    if (!ports_enabled && !ctrl_writing && ready != 8'd0)
+      fail($sformatf("port ready 0x%02h while CTRL.enable is 0", ready));
+    for (int c = 0; c < 8; c++)
+      ready_history[c] = {ready_history[c][0], ready[c]};
+  endfunction
+
   // During the clk reset and the drain nothing may be accepted or returned.
   // DFI may carry the ACT-2 of an ACT-1 that was on DFI when the reset came.
   function automatic void check_closed(input longint now, input logic [7:0] ready, input logic [7:0] cpl_v,
@@ -3592,8 +3616,7 @@
     bound_sweep();
     congested_misses();
     tail_misses();
-    if ($test$plusargs("wrap"))
-      time_base_wrap();
+    time_base_wrap();
     lane_finish("throttle: bound sweep and congested lane");
     $display("bench: %0d miss edges checked", edges_checked);
   endtask
@@ -3616,8 +3639,7 @@
     datapath_jitter = 1;
     forced_exact = 0;
     $display("bench: waiting for the time base to wrap near cycle %0d", wrap);
-    while (cycle < wrap - 130)
-      @(posedge clk);
+    idle_until(wrap - 130);
     offer(6, 0, 2, 1, stream_address(6, 300, 1));
     while (cycle < wrap - 92)
       @(posedge clk);
@@ -3638,6 +3660,21 @@
     forced_exact = 1;
   endtask
 
+  // Most of the wait for the wrap runs on an idle block, where the bench's
+  // own bookkeeping would add about a tenth to every cycle. Only the monitor
+  // and the outputs are checked meanwhile.
+  task automatic idle_until(input longint stop_cycle);
+    if (pending_requests() != 0 || datapath.size() != 0 || injects.size() != 0) begin
+      fail("idle wait with requests or completions still open");
+      list_open();
+      return;
+    end
+    idle_watch = 1;
+    while (cycle < stop_cycle)
+      @(posedge clk);
+    idle_watch = 0;
+  endtask
+
   // T_RCD at 8, its lowest allowed value, and a data path that answers in the
   // cycle after each column command, with the lane congested. The served-last
   // client's second record waits longest and, with top priority or alone on
@@ -4182,8 +4219,9 @@
     int limit_us;
     if (!$value$plusargs("limit_us=%d", limit_us))
       limit_us = 300;
-    if ($test$plusargs("wrap"))
-      limit_us = limit_us + 1500;
+    // The throttle run waits for the time base to wrap, 1.31 ms after the clk reset.
+    if ($test$plusargs("test=throttle"))
+      limit_us = limit_us + 1200;
     #(limit_us * 1000.0);
     $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
     list_open();
