diff --git a/model/dmc_model.py b/model/dmc_model.py
index a33fbee..33e5786 100644
--- a/model/dmc_model.py
+++ b/model/dmc_model.py
@@ -13,6 +13,7 @@ TIME_MASK = (1 << TIME_BITS) - 1
 ATOM_BYTES = 64
 RUN_ATOMS = 8
 HIST_BINS = 32
+SLOTS = 32
 COUNTER_MAX = (1 << 32) - 1
 
 OK = 0
@@ -149,6 +150,63 @@ class Histograms:
         return binned + self.unbinned[write][client]
 
 
+# completion table
+
+class Entry:
+    """A tracker entry and the context slot of one admitted request."""
+
+    def __init__(self, request, slot):
+        self.request = request
+        self.slot = slot
+        self.armed = False
+        self.error = False
+
+
+class CompletionTable:
+    """Entries by tag {client, slot}, and the completions that they take.
+
+    A completion is taken by the entry that its tag names. One with last is
+    taken only once the column command of the request's last atom has armed
+    the entry. Every other completion is refused, touches no entry and counts
+    as an unknown-tag fault.
+    """
+
+    def __init__(self):
+        self.entries = {}
+        self.faults = 0
+
+    def admit(self, request):
+        """The lane writes the entry. The model gives the lowest free slot."""
+        used = {slot for client, slot in self.entries if client == request.client}
+        free = [slot for slot in range(SLOTS) if slot not in used]
+        if not free:
+            raise ValueError("client %d holds every context slot" % request.client)
+        entry = Entry(request, free[0])
+        self.entries[(request.client, entry.slot)] = entry
+        return entry
+
+    def column(self, client, slot, last):
+        if last:
+            self.entries[(client, slot)].armed = True
+
+    def present(self, client, slot, last, error):
+        """A completion from the data path. Returns (taken, released entry)."""
+        entry = self.entries.get((client, slot))
+        if entry is None or (last and not entry.armed):
+            self.faults += 1
+            return False, None
+        if error:
+            entry.error = True
+        if not last:
+            return True, None
+        del self.entries[(client, slot)]
+        return True, entry
+
+    def drop(self, entry):
+        """Release by index, for an address error."""
+        del self.entries[(entry.request.client, entry.slot)]
+
+
 class Atom:
     def __init__(self, client, request, atom_address, last):
         self.client = client
@@ -178,6 +236,7 @@ class DmcModel:
         self.arbiter = CcspArbiter()
         self.slack_limit = BOUND_RESET
         self.missed = set()
+        self.table = CompletionTable()
 
     # configuration
 
@@ -244,18 +303,18 @@ class DmcModel:
             offered = {}
             for client in range(8):
                 if heads[client] is not None:
-                    request, runs = heads[client]
+                    request, runs, entry = heads[client]
                     offered[client] = runs[0][1]
             if not offered:
                 break
 
             client = self.arbiter.pick(offered)
-            request, runs = heads[client]
+            request, runs, entry = heads[client]
             start, count = runs.pop(0)
             self.grants.append((self.arbiter.frame - 1, client, start, count))
-            self.issue(request, start, count, not runs)
+            self.issue(entry, start, count, not runs)
             if not runs:
-                self.finish(request, timing)
+                self.finish(entry, timing)
                 heads[client] = None
 
     def next_head(self, client):
@@ -263,25 +322,31 @@ class DmcModel:
         queue = self.queues[client]
         while queue:
             request = queue.popleft()
+            entry = self.table.admit(request)
             if address_error(request, self.capacity):
+                self.table.drop(entry)
                 self.complete(request, ADDRESS_ERROR)
                 self.note_entry_miss(request)
                 continue
-            return request, split_runs(request.first_atom, request.atoms)
+            return request, split_runs(request.first_atom, request.atoms), entry
         return None
 
-    def issue(self, request, start, count, last_run):
+    def issue(self, entry, start, count, last_run):
+        """Atoms of one run, each answered by the data path in order."""
+        request = entry.request
         client = request.client
         for offset in range(count):
             last = last_run and offset == count - 1
             atom = Atom(client, request, start + offset, last)
             self.atoms[client].append(atom)
+            self.table.column(client, entry.slot, last)
+            error = (len(self.atoms[client]) - 1) in self.error_atoms[client]
+            self.table.present(client, entry.slot, last, error)
 
-    def finish(self, request, timing):
+    def finish(self, entry, timing):
+        request = entry.request
         client = request.client
-        issued = len(self.atoms[client])
-        data_fault = any(index in self.error_atoms[client]
-                         for index in range(issued - request.atoms, issued))
+        data_fault = entry.error
 
         bound = self.bound(client, request.cls)
         latency = None
@@ -470,6 +535,51 @@ def selftest():
            [done.status for done in model.completions[1]]),
           ([(5, 3), (8, 8), (16, 1)], [DATA_ERROR]))
 
+    # completion table
+    table = CompletionTable()
+    first = table.admit(Request(5, 0, 0, 0x60, 0, 0x0))
+    stray = table.admit(Request(5, 0, 0, 0x61, 0, 0x8))
+    taken = table.present(5, stray.slot, True, False)
+    refill = table.admit(Request(5, 0, 0, 0x62, 0, 0x40))
+    check("DR-18: stray last completion on an address error",
+          (taken, table.faults, refill.slot != stray.slot), ((False, None), 1, True))
+    table.drop(stray)
+    check("DR-18: slot free once the error completes",
+          table.admit(Request(5, 0, 0, 0x63, 0, 0x80)).slot, stray.slot)
+    check("DR-18: first request untouched", table.entries[(5, first.slot)].error, False)
+
+    table = CompletionTable()
+    error_request = table.admit(Request(6, 1, 0, 0x70, 0, 0x8))
+    check("completion without last on an address error",
+          (table.present(6, error_request.slot, False, True), table.faults), ((True, None), 0))
+
+    table = CompletionTable()
+    check("completion before the entry is written",
+          (table.present(7, 0, False, True), table.present(7, 0, True, False), table.faults),
+          ((False, None), (False, None), 2))
+    entry = table.admit(Request(7, 0, 0, 0x80, 0, 0x0))
+    check("entry written after the refused completions", entry.error, False)
+
+    table = CompletionTable()
+    entry = table.admit(Request(3, 0, 0, 0x90, 15, 0x0))
+    table.column(3, entry.slot, False)
+    early = table.present(3, entry.slot, True, False)
+    table.column(3, entry.slot, True)
+    check("early last completion of a two-run request",
+          (early, table.faults, table.present(3, entry.slot, True, False)),
+          ((False, None), 1, (True, entry)))
+
+    table = CompletionTable()
+    entry = table.admit(Request(2, 1, 0, 0xA0, 0, 0x0))
+    table.column(2, entry.slot, True)
+    table.present(2, entry.slot, True, False)
+    check("duplicate last completion",
+          (table.present(2, entry.slot, True, False), table.faults), ((False, None), 1))
+    later = table.admit(Request(2, 1, 0, 0xA1, 0, 0x40))
+    table.column(2, later.slot, True)
+    check("duplicate on a slot whose next request is armed",
+          table.present(2, entry.slot, True, False), (True, later))
+
     # port enable and scheduling writes
     model = DmcModel()
     check("scheduling write while disabled", model.apb_write(REG_CAPACITY, 1), True)
@@ -548,7 +658,7 @@ def vector_expectations(model):
         for client in range(8):
             lines["EXP_HIST_TOTAL"].append("%d %d %d" % (
                 write, client, model.histograms.total(write, client)))
-    lines["EXP_ESC"].append("%02x %d" % (model.miss_mask(), 0))
+    lines["EXP_ESC"].append("%02x %d" % (model.miss_mask(), int(model.table.faults > 0)))
     return lines
 
 
diff --git a/tb/daly_dmc_tb.sv b/tb/daly_dmc_tb.sv
index 9278ffd..249ec13 100644
--- a/tb/daly_dmc_tb.sv
+++ b/tb/daly_dmc_tb.sv
@@ -188,6 +188,7 @@ module daly_dmc_tb;
     bit     late_counted;
     int     forced_capture;
     int     error_atom;
+    longint last_issue;
   } request_t;
 
   request_t requests[$];
@@ -250,13 +251,19 @@ module daly_dmc_tb;
   bit        datapath_stalled = 0;
   int        error_every = 0;
 
+  // A timed completion goes out in its cycle, ahead of the data path, and
+  // also while the data path is held. Only a refused one raises the fault.
   typedef struct {
     logic [8:0] tag;
     bit         error;
+    longint     at;
+    bit         fault;
   } inject_t;
 
   inject_t injects[$];
   longint  fault_injected_at = -1;
+  longint  inject_sent_at = -1;
+  int      duplicate_request = -1;
 
   // reset and checking state
   bit     checks_on = 0;
@@ -380,6 +387,7 @@ module daly_dmc_tb;
     r.late_counted = 0;
     r.forced_capture = forced;
     r.error_atom = error_atom;
+    r.last_issue = -1;
     requests.push_back(r);
     index = requests.size() - 1;
     if (r.address_error)
@@ -820,8 +828,10 @@ module daly_dmc_tb;
     if (last != (requests[index].issued == requests[index].atoms))
       fail($sformatf("client %0d id 0x%0h atom %0d of %0d has last=%0b", c, requests[index].id,
                      requests[index].issued, requests[index].atoms, last));
-    if (requests[index].issued == requests[index].atoms)
+    if (requests[index].issued == requests[index].atoms) begin
+      requests[index].last_issue = now;
       void'(atom_wait[c].pop_front());
+    end
     push_datapath(now, tag, index, requests[index].issued - 1);
   endfunction
 
@@ -889,8 +899,11 @@ module daly_dmc_tb;
       if (requests[index].slot >= 0)
         slot_owner[c][requests[index].slot] = -1;
       add_histogram(index);
-    end else
+    end else begin
       in_tracker[c]--;
+      if (requests[index].slot >= 0)
+        slot_owner[c][requests[index].slot] = -1;
+    end
 
     expected = expected_status(index);
     if (status != expected)
@@ -1083,7 +1096,9 @@ module daly_dmc_tb;
     cpl_valid = 1'b0;
     cpl_tag = 9'($urandom);
     cpl_error = 1'($urandom);
-    if (datapath.size() > 0 && !datapath_hold && datapath[0].due <= now) begin
+    if (injects.size() > 0 && injects[0].at >= 0 && injects[0].at <= now)
+      send_inject(now);
+    else if (datapath.size() > 0 && !datapath_hold && datapath[0].due <= now) begin
       datapath_t d;
       d = datapath.pop_front();
       if (d.exact && d.due != now)
@@ -1095,15 +1110,30 @@ module daly_dmc_tb;
       cpl_error = d.error;
       if (!requests[d.request].lost && !clk_in_reset)
         answer_atom(now, d);
-    end else if (injects.size() > 0 && !datapath_hold) begin
-      inject_t j;
-      j = injects.pop_front();
-      cpl_valid = 1'b1;
-      cpl_tag = j.tag;
-      cpl_error = j.error;
-      if (!clk_in_reset && now >= reset_release_cycle + DRAIN_CYCLES + 4 && fault_injected_at < 0)
-        fault_injected_at = now;
-    end
+
+      // the same last completion again in the next cycle
+      if (d.tag[8] && d.request == duplicate_request) begin
+        inject_t j;
+        j.tag = d.tag;
+        j.error = 1'b0;
+        j.at = now + 1;
+        j.fault = 1'b1;
+        injects.push_front(j);
+        duplicate_request = -1;
+      end
+    end else if (injects.size() > 0 && injects[0].at < 0 && !datapath_hold)
+      send_inject(now);
+  endfunction
+
+  function automatic void send_inject(input longint now);
+    inject_t j;
+    j = injects.pop_front();
+    cpl_valid = 1'b1;
+    cpl_tag = j.tag;
+    cpl_error = j.error;
+    inject_sent_at = now;
+    if (j.fault && !clk_in_reset && now >= reset_release_cycle + DRAIN_CYCLES + 4 && fault_injected_at < 0)
+      fault_injected_at = now;
   endfunction
 
   function automatic void answer_atom(input longint now, input datapath_t d);
@@ -1777,6 +1807,7 @@ module daly_dmc_tb;
     offer(3, 1, 1, 256, 64'h3FFF_C000);
     offer(3, 0, 2, 1, 64'h3FFF_FFC0);
     wait_quiet(9000, "errors: capacity");
+    completion_table();
 
     // data errors on some atoms, mixed with clean traffic
     error_every = 5;
@@ -1830,10 +1861,188 @@ module daly_dmc_tb;
     finish_traffic("errors");
   endtask
 
+  // -------------------------------------------------------------------------
+  // Completion table: which completions the tracker takes
+  // -------------------------------------------------------------------------
+
+  task automatic fault_seen(input string what);
+    wait_cycles(12);
+    apb_check(REG_ESC_STATUS, 32'h300, 32'h300, $sformatf("ESC_STATUS after %s", what));
+    clear_escalation(9'h100);
+  endtask
+
+  // Lowest slot of client c that none of the requests from index first to
+  // last holds, or -1 if any of them has not shown its slot yet
+  function automatic int lowest_unused(input int first, input int last);
+    bit used[SLOTS];
+    for (int s = 0; s < SLOTS; s++)
+      used[s] = 0;
+    for (int i = first; i <= last; i++) begin
+      if (requests[i].slot < 0)
+        return -1;
+      used[requests[i].slot] = 1;
+    end
+    for (int s = 0; s < SLOTS; s++)
+      if (!used[s])
+        return s;
+    return -1;
+  endfunction
+
+  task automatic wait_slots(input int first, input int last, input int limit, input string what);
+    for (int i = 0; i < limit && lowest_unused(first, last) < 0; i++)
+      @(posedge clk);
+    if (lowest_unused(first, last) < 0)
+      fail($sformatf("%s: requests %0d to %0d issued no atom in %0d cycles", what, first, last, limit));
+  endtask
+
+  // DR-18's sequence. With the data path held, client 5 fills 31 context
+  // slots and then sends an address error, which takes the last one. A long
+  // read keeps the atomizer busy, so the error waits in the port while its
+  // entry is valid, and a stray last completion that names it must be
+  // refused. The next request can then get the slot only after the error
+  // completion has freed it, and its own tags are refused until the lane has
+  // written its entry.
+  task automatic stray_on_address_error();
+    int c;
+    int base;
+    int error_request;
+    int next_request;
+    int slot;
+    longint at;
+    c = 5;
+    ports_off();
+    apb_write(12'h200 + 12'(4 * c), 256);
+    ports_on();
+    datapath_hold = 1;
+    datapath_stalled = 1;
+    base = requests.size();
+    for (int n = 0; n < SLOTS - 2; n++)
+      offer(c, 0, 0, 1, spread_address(c, 100 + n));
+    offer(c, 0, 0, 256, spread_address(c, 140));
+    offer(c, 0, 0, 1, spread_address(c, 180) + 8);
+    wait_requests(base + SLOTS, 3000, "stray on an address error");
+    error_request = base + SLOTS - 1;
+    wait_slots(base, error_request - 1, 600, "stray on an address error");
+    slot = lowest_unused(base, error_request - 1);
+    if (slot < 0 || requests[error_request].returned) begin
+      fail("stray on an address error: the error completed before the stray could be sent");
+      return;
+    end
+    requests[error_request].slot = slot;
+    slot_owner[c][slot] = error_request;
+    at = requests[error_request].accept + 20;
+    if (at <= cycle)
+      at = cycle + 1;
+    stray({1'b1, 3'(c), 5'(slot)}, 1'b0, at, 1'b1);
+    $display("bench: stray last completion for client %0d slot %0d, %0d cycles after its address error was accepted",
+             c, slot, at - requests[error_request].accept);
+    fault_seen("a stray last completion on an address error");
+
+    // the freed slot goes to the next request
+    offer(c, 0, 0, 1, spread_address(c, 190));
+    for (int i = 0; i < 3000 && !requests[error_request].returned; i++)
+      @(posedge clk);
+    wait_requests(base + SLOTS + 1, 200, "stray on an address error");
+    next_request = base + SLOTS;
+    stray({1'b0, 3'(c), 5'(slot)}, 1'b1, requests[next_request].accept + 1, 1'b1);
+    stray({1'b1, 3'(c), 5'(slot)}, 1'b0, requests[next_request].accept + 2, 1'b1);
+    fault_seen("completions before the entry was written");
+    datapath_hold = 0;
+    wait_quiet(4000, "stray on an address error");
+    datapath_stalled = 0;
+    if (requests[next_request].slot != slot)
+      fail($sformatf("stray on an address error: the next request holds slot %0d, the bench expected %0d",
+                     requests[next_request].slot, slot));
+    ports_off();
+    apb_write(12'h200 + 12'(4 * c), 32);
+    ports_on();
+  endtask
+
+  // A completion without last that names an address error is taken, and its
+  // error bit changes nothing that the client sees. Client 6 is idle, so the
+  // port holds the slots of the first two requests and fetches the lowest
+  // other one for the third.
+  task automatic error_on_address_error();
+    int c;
+    int base;
+    int slot;
+    longint at;
+    c = 6;
+    base = requests.size();
+    offer(c, 0, 0, 1, spread_address(c, 100));
+    offer(c, 0, 0, 128, spread_address(c, 110));
+    offer(c, 1, 0, 1, spread_address(c, 130) + 8);
+    wait_requests(base + 3, 200, "error on an address error");
+    wait_slots(base, base + 1, 400, "error on an address error");
+    slot = lowest_unused(base, base + 1);
+    if (slot < 0 || requests[base + 2].returned) begin
+      fail("error on an address error: the error completed before the stray could be sent");
+      return;
+    end
+    at = requests[base + 2].accept + 20;
+    if (at <= cycle)
+      at = cycle + 1;
+    stray({1'b0, 3'(c), 5'(slot)}, 1'b1, at, 1'b0);
+    wait_quiet(3000, "error on an address error");
+    apb_check(REG_ESC_STATUS, 32'd0, 32'h300, "ESC_STATUS after a completion without last on an address error");
+  endtask
+
+  // The last completion of a two-run request, sent after its first column
+  // command, is refused and the request completes when its own last atom
+  // does
+  task automatic early_last();
+    int c;
+    int base;
+    c = 3;
+    base = requests.size();
+    offer(c, 0, 0, 16, stream_address(c, 60, 16));
+    wait_requests(base + 1, 100, "early last completion");
+    wait_slots(base, base, 400, "early last completion");
+    stray({1'b1, 3'(c), 5'(requests[base].slot)}, 1'b0, cycle + 1, 1'b1);
+    wait_quiet(2000, "early last completion");
+    if (inject_sent_at >= requests[base].last_issue)
+      fail($sformatf("early last completion: sent in cycle %0d, the last atom was issued in cycle %0d",
+                     inject_sent_at, requests[base].last_issue));
+    fault_seen("an early last completion");
+  endtask
+
+  // the same last completion twice, in consecutive cycles
+  task automatic duplicate_last();
+    int base;
+    base = requests.size();
+    offer(2, 1, 0, 1, stream_address(2, 70, 1));
+    wait_requests(base + 1, 100, "duplicate last completion");
+    duplicate_request = base;
+    wait_quiet(1000, "duplicate last completion");
+    if (duplicate_request >= 0) begin
+      fail("duplicate last completion: not sent");
+      duplicate_request = -1;
+    end
+    fault_seen("a duplicate last completion");
+  endtask
+
+  task automatic completion_table();
+    stray_on_address_error();
+    error_on_address_error();
+    early_last();
+    duplicate_last();
+  endtask
+
   function automatic void inject_tag(input logic [8:0] tag);
     inject_t j;
     j.tag = tag;
     j.error = 0;
+    j.at = -1;
+    j.fault = 1;
+    injects.push_back(j);
+  endfunction
+
+  function automatic void stray(input logic [8:0] tag, input bit error, input longint at, input bit fault);
+    inject_t j;
+    j.tag = tag;
+    j.error = error;
+    j.at = at;
+    j.fault = fault;
     injects.push_back(j);
   endfunction
 
@@ -2895,6 +3104,42 @@ module daly_dmc_tb;
     ports_on();
   endtask
 
+  // T_WRPRE at 0 with T_RAS and T_RDPRE small, so that no counter guards the
+  // precharge after a write. Every re-activation of the bank must come as soon
+  // as T_RP allows. The values lie below the device's own, so they are written
+  // one by one, past the monitor's check of the programmed timings.
+  task automatic write_precharge_zero();
+    int values[14];
+    int checked;
+    for (int n = 0; n < 14; n++)
+      values[n] = monitor.timing_reset(n);
+    values[3] = 2;
+    values[4] = 20;
+    values[11] = 2;
+    values[12] = 0;
+    ports_off();
+    for (int n = 0; n < 14; n++)
+      apb_write(reg_timing(n), values[n]);
+    ports_on();
+    checked = monitor.exact_checked;
+    for (int b = 0; b < 16; b++) begin
+      monitor.exact_bank = b;
+      monitor.exact_from = cycle;
+      for (int n = 0; n < 4; n++)
+        offer(0, 1, 0, 1, bank_address(b, 60 + n));
+      wait_quiet(30000, "cmdgen: T_WRPRE 0");
+      monitor.exact_bank = -1;
+    end
+    if (monitor.exact_checked - checked < 32)
+      fail($sformatf("T_WRPRE 0: %0d re-activations judged, expected at least 32", monitor.exact_checked - checked));
+    $display("bench: T_WRPRE 0, %0d re-activations after writes held to T_RP exactly", monitor.exact_checked - checked);
+    ports_off();
+    for (int n = 0; n < 14; n++)
+      values[n] = monitor.timing_reset(n);
+    program_timings(values);
+    ports_on();
+  endtask
+
   task automatic set_credit(input int c, input int rate, input int burst);
     apb_write(12'h200 + 12'(4 * c), rate);
     apb_write(12'h220 + 12'(4 * c), burst);
@@ -3001,6 +3246,7 @@ module daly_dmc_tb;
 
     bank_conflict();
     exact_precharge_activate();
+    write_precharge_zero();
 
     // one client alone wins every frame it can, so a head run popped twice would
     // issue its atoms twice
diff --git a/tb/lpddr5_monitor.sv b/tb/lpddr5_monitor.sv
index 8ba9354..924eb03 100644
--- a/tb/lpddr5_monitor.sv
+++ b/tb/lpddr5_monitor.sv
@@ -235,6 +235,13 @@ module lpddr5_monitor;
       t = read_at[b] + timing[T_RDPRE];
     if (write_at[b] + timing[T_WRPRE] > t)
       t = write_at[b] + timing[T_WRPRE];
+
+    // With a read or write to precharge time of 0 the precharge still starts
+    // one cycle after the column command at the earliest.
+    if (read_at[b] + 1 > t)
+      t = read_at[b] + 1;
+    if (write_at[b] + 1 > t)
+      t = write_at[b] + 1;
     return t;
   endfunction
 
