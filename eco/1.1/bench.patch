diff --git a/tb/sre_cdc_checks.sv b/tb/sre_cdc_checks.sv
deleted file mode 100644
index ca8a945..0000000
--- a/tb/sre_cdc_checks.sv
+++ /dev/null
@@ -1,58 +0,0 @@
-// ----------------------------------------------------------------------
-// sre_cdc_checks.sv    Stability of quasi-static crossing data
-// ----------------------------------------------------------------------
-
-module sre_cdc_checks
-  import sre_pkg::*;
-(
-  input logic                      clk_core,
-  input logic                      clk_fabric,
-  input logic                      rst_fabric_n,
-  input logic                      core_reset_pin_n,
-  input logic [STREAMS-1:0]        start_request,
-  input descriptor_t [STREAMS-1:0] descriptor,
-  input logic                      mbist_done_toggle,
-  input logic                      mbist_done_taken,
-  input logic [SRAMS-1:0]          mbist_fail_core
-);
-
-  // ----------------------------------------------------------------------
-  // Descriptor against its start request
-  // ----------------------------------------------------------------------
-
-  // An edge taken in fabric reset is not checked. The reset clears the
-  // request and the descriptor together, and the core cancels that start.
-  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
-    descriptor_held_in_start: assert property (
-      @(posedge clk_fabric) $past(rst_fabric_n) && $past(start_request[s]) |-> $stable(descriptor[s]))
-      else $error("descriptor of stream %0d changed while its start request was high", s);
-  end
-
-  // ----------------------------------------------------------------------
-  // MBIST fail vector against its done toggle
-  // ----------------------------------------------------------------------
-
-  // The toggle is in flight from its flip until the fabric's edge detector
-  // holds the new level. A core reset clears the vector and the toggle
-  // together, and the fabric masks that edge, so reset edges are not checked.
-  logic done_in_flight;
-
-  assign done_in_flight = mbist_done_toggle != mbist_done_taken;
-
-  fail_vector_held_in_done: assert property (
-    @(posedge clk_core) $past(core_reset_pin_n) && $past(done_in_flight) |-> $stable(mbist_fail_core))
-    else $error("MBIST fail vector changed while its done toggle was crossing");
-
-endmodule
-
-bind sre_cdc sre_cdc_checks u_cdc_checks (
-  .clk_core          (clk_core),
-  .clk_fabric        (clk_fabric),
-  .rst_fabric_n      (rst_fabric_n),
-  .core_reset_pin_n  (core_reset_pin_n),
-  .start_request     (start_request),
-  .descriptor        (descriptor),
-  .mbist_done_toggle (mbist_done_toggle),
-  .mbist_done_taken  (level_reference[2*STREAMS]),
-  .mbist_fail_core   (mbist_fail_core)
-);
diff --git a/tb/sre_status_checks.sv b/tb/sre_status_checks.sv
deleted file mode 100644
index 067d444..0000000
--- a/tb/sre_status_checks.sv
+++ /dev/null
@@ -1,257 +0,0 @@
-// ----------------------------------------------------------------------
-// sre_status_checks.sv    Status and event relations of the register unit
-// ----------------------------------------------------------------------
-
-// Each check compares the register state that a read of STATUS, EVENT or
-// MBIST_RESULT returns, before and after one clk_fabric edge. An EVENT bit
-// counts as set at the edge that its set vector loads, so a bit that software
-// has not yet cleared is still judged.
-
-module sre_status_checks
-  import sre_pkg::*;
-(
-  input logic               clk_core,
-  input logic               clk_fabric,
-  input logic               rst_fabric_n,
-  input logic [STREAMS-1:0] busy,
-  input logic [STREAMS-1:0] pending,
-  input logic               mbist_busy,
-  input logic               core_reset,
-  input logic [9:0]         event_set,
-  input logic [SRAMS-1:0]   mbist_result
-);
-
-  localparam int DONE    = 0;
-  localparam int ABORTED = STREAMS;
-  localparam int MBIST   = 8;
-  localparam int REFUSED = 9;
-
-  // STATUS is reloaded from the core's busy levels up to E3 + 4 after a fabric
-  // reset, and the synchronized reset here is first high at E3.
-  localparam int RELOAD_EDGES = 5;
-
-  // A fall of busy with no event, or a done on an idle stream, is held this
-  // many edges, so that a late done or core reset names the relation broken
-  localparam int FALL_WINDOW = 4;
-
-  string  run          = "workload";
-  bit     keep_going   = 1'b0;
-  longint core_cycle   = 0;
-  bit     started      = 1'b0;
-  int     since_reset  = 0;
-  bit     mbist_orphan = 1'b0;
-
-  logic [STREAMS-1:0] busy_before;
-  logic [STREAMS-1:0] pending_before;
-  logic               mbist_busy_before;
-  logic               core_reset_before;
-  logic [SRAMS-1:0]   result_before;
-  logic [9:0]         set_at_edge;
-  logic               reset_at_edge;
-  longint             edge_cycle;
-  realtime            edge_time;
-
-  int                 fall_age [STREAMS];
-  longint             fall_cycle [STREAMS];
-  realtime            fall_time [STREAMS];
-  int                 stray_age [STREAMS];
-  longint             stray_cycle [STREAMS];
-  realtime            stray_time [STREAMS];
-
-  // +status_checks_continue reports every failing edge instead of the first
-  initial begin
-    void'($value$plusargs("test=%s", run));
-    keep_going = $test$plusargs("status_checks_continue");
-    for (int s = 0; s < STREAMS; s++) begin
-      fall_age[s]  = 0;
-      stray_age[s] = 0;
-    end
-  end
-
-  always @(posedge clk_core)
-    core_cycle = core_cycle + 1;
-
-  // The cycle named is the core cycle count at the fabric edge that broke the relation
-  function automatic void fail(string relation, int stream, longint cycle, realtime at, string message);
-    if (stream >= 0)
-      $display("BENCH FAIL %s, core cycle %0d: relation %s, stream %0d, fabric edge at %0.3f ns: %s", run, cycle,
-               relation, stream, at, message);
-    else
-      $display("BENCH FAIL %s, core cycle %0d: relation %s, fabric edge at %0.3f ns: %s", run, cycle, relation, at,
-               message);
-    if (!keep_going)
-      $finish;
-  endfunction
-
-  // ----------------------------------------------------------------------
-  // One fabric edge: state before it, state after it
-  // ----------------------------------------------------------------------
-
-  // Values read at an edge are those left by the edge before, so each edge
-  // judges the one before it against the copies taken there.
-  always @(posedge clk_fabric) begin
-    bit reloading;
-    bit core_reset_rose;
-    bit done_late;
-
-    if (started && !reset_at_edge && rst_fabric_n === 1'b1) begin
-      reloading       = since_reset <= RELOAD_EDGES;
-      core_reset_rose = core_reset && !core_reset_before;
-
-      // STATUS.busy against EVENT.done, and the core reset that may end it
-      for (int s = 0; s < STREAMS; s++) begin
-        done_late = 1'b0;
-        if (fall_age[s] > 0) begin
-          if (core_reset_rose) begin
-            fail("core_reset_aborts", s, fall_cycle[s], fall_time[s],
-                 $sformatf("STATUS.busy[%0d] fell %0d fabric cycle(s) before STATUS.core_reset rose, with neither EVENT.done[%0d] nor EVENT.aborted[%0d] set",
-                           s, fall_age[s], s, s));
-            fall_age[s] = 0;
-          end
-          else if (set_at_edge[DONE + s]) begin
-            fail("busy_falls_with_done", s, fall_cycle[s], fall_time[s],
-                 $sformatf("STATUS.busy[%0d] fell %0d fabric cycle(s) before EVENT.done[%0d] was set", s, fall_age[s], s));
-            fall_age[s] = 0;
-            done_late   = 1'b1;
-          end
-          else if (fall_age[s] >= FALL_WINDOW) begin
-            fail("busy_falls_with_done", s, fall_cycle[s], fall_time[s],
-                 $sformatf("STATUS.busy[%0d] fell with no EVENT.done[%0d] set in that cycle or the %0d after it",
-                           s, s, FALL_WINDOW - 1));
-            fall_age[s] = 0;
-          end
-          else
-            fall_age[s]++;
-        end
-        if (!reloading && busy_before[s] && !busy[s] && !set_at_edge[DONE + s] && !core_reset_rose) begin
-          fall_age[s]   = 1;
-          fall_cycle[s] = edge_cycle;
-          fall_time[s]  = edge_time;
-        end
-        if (stray_age[s] > 0) begin
-          if (core_reset_rose) begin
-            fail("no_done_from_core_reset", s, stray_cycle[s], stray_time[s],
-                 $sformatf("EVENT.done[%0d] set on an idle stream %0d fabric cycle(s) before STATUS.core_reset rose",
-                           s, stray_age[s]));
-            stray_age[s] = 0;
-          end
-          else if (stray_age[s] >= FALL_WINDOW) begin
-            fail("done_clears_busy", s, stray_cycle[s], stray_time[s],
-                 $sformatf("EVENT.done[%0d] set while STATUS.busy[%0d] was already 0", s, s));
-            stray_age[s] = 0;
-          end
-          else
-            stray_age[s]++;
-        end
-        if (!reloading && !done_late && set_at_edge[DONE + s] && !busy_before[s]) begin
-          stray_age[s]   = 1;
-          stray_cycle[s] = edge_cycle;
-          stray_time[s]  = edge_time;
-        end
-        if (set_at_edge[DONE + s] && busy[s] && !(pending_before[s] && !pending[s]))
-          fail("done_clears_busy", s, edge_cycle, edge_time,
-               $sformatf("EVENT.done[%0d] set with STATUS.busy[%0d] still 1 after it and no acknowledge", s, s));
-      end
-
-      // STATUS.busy against STATUS.pending at the acknowledge
-      for (int s = 0; s < STREAMS; s++) begin
-        if (!reloading && !busy_before[s] && busy[s] && !pending_before[s])
-          fail("busy_rises_by_acknowledge", s, edge_cycle, edge_time,
-               $sformatf("STATUS.busy[%0d] rose while STATUS.pending[%0d] was 0", s, s));
-        if (pending_before[s] && !pending[s] && !busy[s] && !core_reset_rose)
-          fail("pending_falls_with_busy", s, edge_cycle, edge_time,
-               $sformatf("STATUS.pending[%0d] fell with STATUS.busy[%0d] 0 after it", s, s));
-      end
-
-      // STATUS.mbist_busy against EVENT.mbist_done and EVENT.mbist_refused
-      if (mbist_busy_before && !mbist_busy && !set_at_edge[MBIST] && !set_at_edge[REFUSED])
-        fail("mbist_busy_falls_with_event", -1, edge_cycle, edge_time,
-             "STATUS.mbist_busy fell with neither EVENT.mbist_done nor EVENT.mbist_refused set");
-      for (int e = MBIST; e <= REFUSED; e++) begin
-        string relation;
-        string name;
-        relation = e == MBIST ? "mbist_done_clears_busy" : "mbist_refused_clears_busy";
-        name     = e == MBIST ? "mbist_done" : "mbist_refused";
-        if (set_at_edge[e] && !mbist_busy_before && !mbist_orphan)
-          fail(relation, -1, edge_cycle, edge_time,
-               $sformatf("EVENT.%s set while STATUS.mbist_busy was 0, with no request cut by a fabric reset", name));
-        if (set_at_edge[e] && mbist_busy_before && mbist_busy)
-          fail(relation, -1, edge_cycle, edge_time,
-               $sformatf("EVENT.%s set with STATUS.mbist_busy still 1 after it", name));
-      end
-      if (set_at_edge[MBIST] && set_at_edge[REFUSED])
-        fail("mbist_done_or_refused", -1, edge_cycle, edge_time,
-             "EVENT.mbist_done and EVENT.mbist_refused set in the same cycle");
-      if (result_before != mbist_result && !set_at_edge[MBIST] && !(mbist_busy && !mbist_busy_before))
-        fail("mbist_result_with_done", -1, edge_cycle, edge_time,
-             $sformatf("MBIST_RESULT changed from 0x%04h to 0x%04h with no EVENT.mbist_done set and no request taken",
-                       result_before, mbist_result));
-      if (!mbist_busy_before && (set_at_edge[MBIST] || set_at_edge[REFUSED]))
-        mbist_orphan = 1'b0;
-
-      // Core reset rows
-      if (core_reset_rose) begin
-        for (int s = 0; s < STREAMS; s++) begin
-          if ((busy_before[s] || pending_before[s]) && !set_at_edge[ABORTED + s])
-            fail("core_reset_aborts", s, edge_cycle, edge_time,
-                 $sformatf("STATUS.core_reset rose while stream %0d was busy or pending, and EVENT.aborted[%0d] was not set",
-                           s, s));
-        end
-        if (mbist_busy_before && !set_at_edge[REFUSED])
-          fail("core_reset_refuses_mbist", -1, edge_cycle, edge_time,
-               "STATUS.core_reset rose while STATUS.mbist_busy was 1, and EVENT.mbist_refused was not set");
-      end
-      for (int s = 0; s < STREAMS; s++) begin
-        if (set_at_edge[ABORTED + s] && !(core_reset_rose && (busy_before[s] || pending_before[s])))
-          fail("aborted_at_core_reset", s, edge_cycle, edge_time,
-               $sformatf("EVENT.aborted[%0d] set without STATUS.core_reset rising on a busy or pending stream", s));
-        if (core_reset && set_at_edge[DONE + s])
-          fail("no_done_from_core_reset", s, edge_cycle, edge_time,
-               $sformatf("EVENT.done[%0d] set with STATUS.core_reset 1", s));
-      end
-      if (core_reset && set_at_edge[MBIST])
-        fail("no_done_from_core_reset", -1, edge_cycle, edge_time, "EVENT.mbist_done set with STATUS.core_reset 1");
-      if (!reloading && core_reset && (busy != '0 || pending != '0 || mbist_busy))
-        fail("core_reset_clears_status", -1, edge_cycle, edge_time,
-             $sformatf("STATUS.core_reset 1 with busy 0x%h, pending 0x%h, mbist_busy %b", busy, pending, mbist_busy));
-    end
-
-    // A run or request that a fabric reset cuts may still end in one
-    // mbist_done or mbist_refused after the reset.
-    if (rst_fabric_n !== 1'b1) begin
-      since_reset = 0;
-      for (int s = 0; s < STREAMS; s++) begin
-        fall_age[s]  = 0;
-        stray_age[s] = 0;
-      end
-      if (mbist_busy_before === 1'b1)
-        mbist_orphan = 1'b1;
-    end
-    else if (since_reset <= RELOAD_EDGES)
-      since_reset++;
-
-    started           = 1'b1;
-    reset_at_edge     = rst_fabric_n !== 1'b1;
-    edge_cycle        = core_cycle;
-    edge_time         = $realtime;
-    busy_before       = busy;
-    pending_before    = pending;
-    mbist_busy_before = mbist_busy;
-    core_reset_before = core_reset;
-    result_before     = mbist_result;
-    set_at_edge       = event_set;
-  end
-
-endmodule
-
-bind sre_top sre_status_checks u_status_checks (
-  .clk_core     (clk_core),
-  .clk_fabric   (clk_fabric),
-  .rst_fabric_n (u_regs.rst_fabric_n),
-  .busy         (u_regs.busy),
-  .pending      (u_regs.start_pending),
-  .mbist_busy   (u_regs.mbist_busy),
-  .core_reset   (u_regs.core_reset_status),
-  .event_set    (u_regs.event_set),
-  .mbist_result (u_regs.mbist_result)
-);
diff --git a/tests/cases/status_faults/descriptor_held_in_start.patch b/tests/cases/status_faults/descriptor_held_in_start.patch
new file mode 100644
index 0000000..dbad43b
--- /dev/null
+++ b/tests/cases/status_faults/descriptor_held_in_start.patch
@@ -0,0 +1,15 @@
+deliberate test bug: descriptor writes are taken while a start is pending
+run: drain
+generated by tests/cases/status_faults/make_patches.py
+
+--- a/rtl/sre_regs.sv
++++ b/rtl/sre_regs.sv
+@@ -185,7 +185,7 @@
+     // Writes to a pending stream are dropped so that the core copies a stable descriptor
+     always_comb begin
+       written = descriptor[s];
+-      if (!start_pending[s]) begin
++      if (1'b1) begin
+         if (register_write[REG_BASE_LO]) begin
+           written.base[31:0] = ahb_hwdata;
+         end
diff --git a/tests/cases/status_faults/fail_vector_held_in_done.patch b/tests/cases/status_faults/fail_vector_held_in_done.patch
new file mode 100644
index 0000000..77ab428
--- /dev/null
+++ b/tests/cases/status_faults/fail_vector_held_in_done.patch
@@ -0,0 +1,14 @@
+deliberate test bug: the fail vector is cleared in the cycle after the done toggle flips
+run: mbist_fault
+generated by tests/cases/status_faults/make_patches.py
+
+--- a/rtl/sre_mbist.sv
++++ b/rtl/sre_mbist.sv
+@@ -107,6 +107,7 @@
+ 
+       unique case (state)
+         IDLE: begin
++          mbist_fail_core <= '0;
+           if (armed && mbist_request_sync) begin
+             state      <= CHECK;
+             armed      <= 1'b0;
diff --git a/tests/cases/status_faults/make_patches.py b/tests/cases/status_faults/make_patches.py
index f6ed253..a065dab 100755
--- a/tests/cases/status_faults/make_patches.py
+++ b/tests/cases/status_faults/make_patches.py
@@ -1,10 +1,11 @@
 #!/usr/bin/env python3
 # ----------------------------------------------------------------------
-# make_patches.py    Fault patches for the status relation checks
+# make_patches.py    Fault patches for the status and crossing checks
 # ----------------------------------------------------------------------
 
 # Each fault edits one copy of an RTL file so that one relation of the
-# register unit breaks, and is written as a patch named after the relation.
+# register unit or one crossing assertion breaks, and is written as a patch
+# named after it.
 # Run from the project's root after an RTL change that moves a target line.
 
 import os
@@ -83,9 +84,18 @@ faults = [
   [("  logic        core_reset_status;\n",
     "  logic        core_reset_status;\n  logic        core_reset_seen_late;\n")]),
  ("no_done_from_core_reset", "core_reset", "rtl/sre_cdc.sv",
-  "  assign level_edge = (level_delayed ^ level_reference) & ~{LEVELS{core_reset_seen}};\n",
-  "  assign level_edge = level_delayed ^ level_reference;\n",
+  "  assign toggle_edge = (level_delayed[LEVELS-1:STREAMS] ^ level_reference[LEVELS-1:STREAMS]) &\n"
+  "                       ~{TOGGLES{core_reset_seen}};\n",
+  "  assign toggle_edge = level_delayed[LEVELS-1:STREAMS] ^ level_reference[LEVELS-1:STREAMS];\n",
   "edges of the levels that a core reset clears are not masked", []),
+ ("descriptor_held_in_start", "drain", "rtl/sre_regs.sv",
+  "      if (!start_pending[s]) begin\n",
+  "      if (1'b1) begin\n",
+  "descriptor writes are taken while a start is pending", []),
+ ("fail_vector_held_in_done", "mbist_fault", "rtl/sre_mbist.sv",
+  "        IDLE: begin\n",
+  "        IDLE: begin\n          mbist_fail_core <= '0;\n",
+  "the fail vector is cleared in the cycle after the done toggle flips", []),
 ]
 # Patches
 work = tempfile.mkdtemp()
diff --git a/tests/cases/status_faults/mbist_result_with_done.patch b/tests/cases/status_faults/mbist_result_with_done.patch
index 5da8839..b18032e 100644
--- a/tests/cases/status_faults/mbist_result_with_done.patch
+++ b/tests/cases/status_faults/mbist_result_with_done.patch
@@ -4,7 +4,7 @@ generated by tests/cases/status_faults/make_patches.py
 
 --- a/rtl/sre_cdc.sv
 +++ b/rtl/sre_cdc.sv
-@@ -186,6 +186,12 @@
+@@ -204,6 +204,12 @@
    // MBIST result
    // ----------------------------------------------------------------------
  
@@ -17,7 +17,7 @@ generated by tests/cases/status_faults/make_patches.py
    // The core holds the fail vector from its done toggle until the next run,
    // so the vector is stable when the done event loads it.
    always_ff @(posedge clk_fabric) begin
-@@ -193,7 +199,7 @@
+@@ -211,7 +217,7 @@
        mbist_result <= '0;
      end else if (mbist_result_clear) begin
        mbist_result <= '0;
diff --git a/tests/cases/status_faults/no_done_from_core_reset.patch b/tests/cases/status_faults/no_done_from_core_reset.patch
index 9a4015b..da8fe0d 100644
--- a/tests/cases/status_faults/no_done_from_core_reset.patch
+++ b/tests/cases/status_faults/no_done_from_core_reset.patch
@@ -4,12 +4,13 @@ generated by tests/cases/status_faults/make_patches.py
 
 --- a/rtl/sre_cdc.sv
 +++ b/rtl/sre_cdc.sv
-@@ -174,7 +174,7 @@
+@@ -179,8 +179,7 @@
      level_reference <= level_delayed;
    end
  
--  assign level_edge = (level_delayed ^ level_reference) & ~{LEVELS{core_reset_seen}};
-+  assign level_edge = level_delayed ^ level_reference;
+-  assign toggle_edge = (level_delayed[LEVELS-1:STREAMS] ^ level_reference[LEVELS-1:STREAMS]) &
+-                       ~{TOGGLES{core_reset_seen}};
++  assign toggle_edge = level_delayed[LEVELS-1:STREAMS] ^ level_reference[LEVELS-1:STREAMS];
  
-   assign core_busy           = level_delayed[STREAMS-1:0];
-   assign busy_end_event      = level_edge[STREAMS-1:0] & level_reference[STREAMS-1:0];
+   assign done_event          = toggle_edge[STREAMS-1:0];
+   assign mbist_done_event    = toggle_edge[STREAMS];
