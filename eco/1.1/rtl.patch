diff --git a/rtl/sre_cdc.sv b/rtl/sre_cdc.sv
index a301bc4..a826dde 100644
--- a/rtl/sre_cdc.sv
+++ b/rtl/sre_cdc.sv
@@ -137,8 +137,10 @@ module sre_cdc
   // Core reset seen in the fabric
   // ----------------------------------------------------------------------
 
-  // Stays asserted for 8 fabric cycles after the release is seen, so that the
-  // core has left reset and seen every request low before a new start.
+  // Rises with the synchronizer's output, so that it masks the edges of the
+  // core's reset values below, and stays asserted for 8 fabric cycles after
+  // the release is seen, so that the core has left reset and seen every
+  // request low before a new start.
   logic [3:0] core_reset_stretch;
 
   always_ff @(posedge clk_fabric) begin
@@ -149,23 +151,26 @@ module sre_cdc
     end
   end
 
-  assign core_reset_seen = core_reset_stretch != 4'd0;
+  assign core_reset_seen = !core_reset_pin_sync || core_reset_stretch != 4'd0;
 
   // ----------------------------------------------------------------------
   // Event edge detectors
   // ----------------------------------------------------------------------
 
   // Each synchronized level passes one more flop before its edge is taken.
-  // A core reset clears the toggles and the busy levels, and this delay lets
-  // the reset pin's own synchronizer show the reset first, so the masked edge
-  // never reaches the register unit. The references follow the levels in every
-  // cycle, so a fabric reset never creates an event.
-  localparam int LEVELS = 2 * STREAMS + 2;
-
-  logic [LEVELS-1:0] level_sync;
-  logic [LEVELS-1:0] level_delayed;
-  logic [LEVELS-1:0] level_reference;
-  logic [LEVELS-1:0] level_edge;
+  // A core reset clears the toggles and the busy levels one core edge after
+  // the pin falls, so their edges never reach the detectors before
+  // core_reset_seen rises, even when the pin's synchronizer resolves one edge
+  // late and theirs do not. The references follow the levels in every cycle,
+  // so a fabric reset never creates an event.
+  localparam int LEVELS  = 2 * STREAMS + 2;
+  localparam int TOGGLES = STREAMS + 2;
+
+  logic [LEVELS-1:0]  level_sync;
+  logic [LEVELS-1:0]  level_delayed;
+  logic [LEVELS-1:0]  level_reference;
+  logic [TOGGLES-1:0] toggle_edge;
+  logic [STREAMS-1:0] busy_trailing;
 
   assign level_sync = {mbist_refused_sync, mbist_done_sync, done_sync, core_busy_sync};
 
@@ -174,13 +179,26 @@ module sre_cdc
     level_reference <= level_delayed;
   end
 
-  assign level_edge = (level_delayed ^ level_reference) & ~{LEVELS{core_reset_seen}};
+  assign toggle_edge = (level_delayed[LEVELS-1:STREAMS] ^ level_reference[LEVELS-1:STREAMS]) &
+                       ~{TOGGLES{core_reset_seen}};
+
+  assign done_event          = toggle_edge[STREAMS-1:0];
+  assign mbist_done_event    = toggle_edge[STREAMS];
+  assign mbist_refused_event = toggle_edge[STREAMS+1];
+
+  // Busy levels, one flop behind the toggles
+  //
+  // The core drops busy and flips the done toggle at one edge, and either
+  // synchronizer may take its change one edge after the other. The extra flop
+  // keeps the busy level's fall from being seen before the done event, which
+  // ends STATUS.busy itself. busy_end_event only ends a busy state that the
+  // register unit reloaded for a start that the core then cancelled.
+  always_ff @(posedge clk_fabric) begin
+    busy_trailing <= level_reference[STREAMS-1:0];
+  end
 
-  assign core_busy           = level_delayed[STREAMS-1:0];
-  assign busy_end_event      = level_edge[STREAMS-1:0] & level_reference[STREAMS-1:0];
-  assign done_event          = level_edge[2*STREAMS-1:STREAMS];
-  assign mbist_done_event    = level_edge[2*STREAMS];
-  assign mbist_refused_event = level_edge[2*STREAMS+1];
+  assign core_busy      = level_reference[STREAMS-1:0];
+  assign busy_end_event = busy_trailing & ~level_reference[STREAMS-1:0] & ~{STREAMS{core_reset_seen}};
 
   // ----------------------------------------------------------------------
   // MBIST result
@@ -198,4 +216,25 @@ module sre_cdc
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Quasi-static crossing data
+  // ----------------------------------------------------------------------
+
+`ifndef SYNTHESIS
+  // An edge taken in fabric reset is not checked. The reset clears the
+  // request and the descriptor together, and the core cancels that start.
+  for (genvar s = 0; s < STREAMS; s++) begin : g_descriptor_check
+    descriptor_held_in_start: assert property (@(posedge clk_fabric)
+      $past(rst_fabric_n) && $past(start_request[s]) |-> $stable(descriptor[s]))
+      else $error("relation descriptor_held_in_start, stream %0d: descriptor changed while its start request was high", s);
+  end
+
+  // The toggle is in flight from its flip until the fabric's edge detector
+  // holds the new level. A core reset clears the vector and the toggle
+  // together, and the fabric masks that edge, so reset edges are not checked.
+  fail_vector_held_in_done: assert property (@(posedge clk_core)
+    $past(core_reset_pin_n) && $past(mbist_done_toggle != level_reference[2*STREAMS]) |-> $stable(mbist_fail_core))
+    else $error("relation fail_vector_held_in_done: MBIST fail vector changed while its done toggle was crossing");
+`endif
+
 endmodule
diff --git a/rtl/sre_regs.sv b/rtl/sre_regs.sv
index ad5eb2b..843fd0f 100644
--- a/rtl/sre_regs.sv
+++ b/rtl/sre_regs.sv
@@ -401,4 +401,181 @@ module sre_regs
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Status relations
+  // ----------------------------------------------------------------------
+
+  // Each assertion compares the state that reads of STATUS, EVENT and
+  // MBIST_RESULT return before and after one clk_fabric edge. The copies and
+  // windows below feed the assertions alone, so they stay out of synthesis.
+`ifndef SYNTHESIS
+  localparam int EVENT_DONE    = 0;
+  localparam int EVENT_ABORTED = STREAMS;
+
+  // Busy follows the core's levels up to E3 + 4 after a fabric reset
+  localparam int RELOAD_EDGES = 5;
+
+  // A fall of busy with no event, or a done on an idle stream, is held this
+  // many edges, so that a late done or core reset names the relation broken
+  localparam int FALL_WINDOW = 4;
+
+  logic               started      = 1'b0;
+  logic               reset_before = 1'b1;
+  logic [2:0]         since_reset  = '0;
+  logic               mbist_orphan = 1'b0;
+  logic [STREAMS-1:0] busy_before;
+  logic [STREAMS-1:0] pending_before;
+  logic               mbist_busy_before;
+  logic               core_reset_before;
+  logic [SRAMS-1:0]   result_before;
+  logic [EVENTS-1:0]  set_before;
+  logic               judged;
+  logic               reloading;
+  logic               core_reset_rose;
+
+  assign judged          = rst_fabric_n && !reset_before;
+  assign reloading       = since_reset <= 3'(RELOAD_EDGES);
+  assign core_reset_rose = core_reset_status && !core_reset_before;
+
+  // The bookkeeping is written without branches, so that the coverage of
+  // the design counts none of it. A run or request that a fabric reset cuts
+  // may still end in one mbist_done or mbist_refused after the reset.
+  always_ff @(posedge clk_fabric) begin
+    since_reset       <= {3{rst_fabric_n}} & (since_reset + 3'(since_reset <= 3'(RELOAD_EDGES)));
+    mbist_orphan      <= (mbist_orphan &&
+                          !(judged && !mbist_busy_before && (set_before[EVENT_MBIST] || set_before[EVENT_REFUSED]))) ||
+                         (!rst_fabric_n && started && mbist_busy_before);
+    started           <= started || rst_fabric_n;
+    reset_before      <= !rst_fabric_n;
+    busy_before       <= busy;
+    pending_before    <= start_pending;
+    mbist_busy_before <= mbist_busy;
+    core_reset_before <= core_reset_status;
+    result_before     <= mbist_result;
+    set_before        <= event_set;
+  end
+
+  // Stream relations
+  //
+  // Bit i of each history marks a fall of busy with no event, or a done on an
+  // idle stream, i + 1 edges back. A done or a core reset closes the falls,
+  // and a core reset the dones, so that each is reported once.
+  for (genvar s = 0; s < STREAMS; s++) begin : g_relation
+    logic [FALL_WINDOW-1:0] fall_history;
+    logic [FALL_WINDOW-1:0] stray_history;
+    logic                   fall;
+    logic                   fall_closed;
+    logic                   done_late;
+    logic                   stray;
+
+    assign fall        = judged && !reloading && busy_before[s] && !busy[s] && !set_before[EVENT_DONE+s] &&
+                         !core_reset_rose;
+    assign fall_closed = core_reset_rose || set_before[EVENT_DONE+s];
+    assign done_late   = fall_history != 0 && !core_reset_rose && set_before[EVENT_DONE+s];
+    assign stray       = judged && !reloading && !done_late && set_before[EVENT_DONE+s] && !busy_before[s];
+
+    always_ff @(posedge clk_fabric) begin
+      fall_history  <= {FALL_WINDOW{rst_fabric_n}} &
+                       {fall_history[FALL_WINDOW-2:0] & ~{(FALL_WINDOW-1){fall_closed}}, fall};
+      stray_history <= {FALL_WINDOW{rst_fabric_n}} &
+                       {stray_history[FALL_WINDOW-2:0] & ~{(FALL_WINDOW-1){core_reset_rose}}, stray};
+    end
+
+    busy_falls_with_done_late: assert property (@(posedge clk_fabric)
+      judged && fall_history != 0 && !core_reset_rose |-> !set_before[EVENT_DONE+s])
+      else $error("relation busy_falls_with_done, stream %0d: STATUS.busy[%0d] fell %0d fabric cycle(s) before EVENT.done[%0d] was set",
+                  s, s, $clog2($sampled(fall_history) + 1), s);
+
+    busy_falls_with_done: assert property (@(posedge clk_fabric)
+      judged && fall_history[FALL_WINDOW-1] |-> core_reset_rose || set_before[EVENT_DONE+s])
+      else $error("relation busy_falls_with_done, stream %0d: STATUS.busy[%0d] fell with no EVENT.done[%0d] set in that cycle or the %0d after it",
+                  s, s, s, FALL_WINDOW - 1);
+
+    core_reset_aborts_late: assert property (@(posedge clk_fabric)
+      judged && fall_history != 0 |-> !core_reset_rose)
+      else $error("relation core_reset_aborts, stream %0d: STATUS.busy[%0d] fell %0d fabric cycle(s) before STATUS.core_reset rose, with neither EVENT.done[%0d] nor EVENT.aborted[%0d] set",
+                  s, s, $clog2($sampled(fall_history) + 1), s, s);
+
+    no_done_from_core_reset_late: assert property (@(posedge clk_fabric)
+      judged && stray_history != 0 |-> !core_reset_rose)
+      else $error("relation no_done_from_core_reset, stream %0d: EVENT.done[%0d] set on an idle stream %0d fabric cycle(s) before STATUS.core_reset rose",
+                  s, s, $clog2($sampled(stray_history) + 1));
+
+    done_clears_busy_idle: assert property (@(posedge clk_fabric)
+      judged && stray_history[FALL_WINDOW-1] |-> core_reset_rose)
+      else $error("relation done_clears_busy, stream %0d: EVENT.done[%0d] set while STATUS.busy[%0d] was already 0", s, s, s);
+
+    done_clears_busy: assert property (@(posedge clk_fabric)
+      judged && set_before[EVENT_DONE+s] && busy[s] |-> pending_before[s] && !start_pending[s])
+      else $error("relation done_clears_busy, stream %0d: EVENT.done[%0d] set with STATUS.busy[%0d] still 1 after it and no acknowledge",
+                  s, s, s);
+
+    busy_rises_by_acknowledge: assert property (@(posedge clk_fabric)
+      judged && !reloading && !busy_before[s] && busy[s] |-> pending_before[s])
+      else $error("relation busy_rises_by_acknowledge, stream %0d: STATUS.busy[%0d] rose while STATUS.pending[%0d] was 0", s, s, s);
+
+    pending_falls_with_busy: assert property (@(posedge clk_fabric)
+      judged && pending_before[s] && !start_pending[s] && !core_reset_rose |-> busy[s])
+      else $error("relation pending_falls_with_busy, stream %0d: STATUS.pending[%0d] fell with STATUS.busy[%0d] 0 after it", s, s, s);
+
+    core_reset_aborts: assert property (@(posedge clk_fabric)
+      judged && core_reset_rose && (busy_before[s] || pending_before[s]) |-> set_before[EVENT_ABORTED+s])
+      else $error("relation core_reset_aborts, stream %0d: STATUS.core_reset rose while stream %0d was busy or pending, and EVENT.aborted[%0d] was not set",
+                  s, s, s);
+
+    aborted_at_core_reset: assert property (@(posedge clk_fabric)
+      judged && set_before[EVENT_ABORTED+s] |-> core_reset_rose && (busy_before[s] || pending_before[s]))
+      else $error("relation aborted_at_core_reset, stream %0d: EVENT.aborted[%0d] set without STATUS.core_reset rising on a busy or pending stream",
+                  s, s);
+
+    no_done_from_core_reset: assert property (@(posedge clk_fabric)
+      judged && core_reset_status |-> !set_before[EVENT_DONE+s])
+      else $error("relation no_done_from_core_reset, stream %0d: EVENT.done[%0d] set with STATUS.core_reset 1", s, s);
+  end
+
+  // MBIST relations
+  mbist_busy_falls_with_event: assert property (@(posedge clk_fabric)
+    judged && mbist_busy_before && !mbist_busy |-> set_before[EVENT_MBIST] || set_before[EVENT_REFUSED])
+    else $error("relation mbist_busy_falls_with_event: STATUS.mbist_busy fell with neither EVENT.mbist_done nor EVENT.mbist_refused set");
+
+  mbist_done_clears_busy_idle: assert property (@(posedge clk_fabric)
+    judged && set_before[EVENT_MBIST] |-> mbist_busy_before || mbist_orphan)
+    else $error("relation mbist_done_clears_busy: EVENT.mbist_done set while STATUS.mbist_busy was 0, with no request cut by a fabric reset");
+
+  mbist_done_clears_busy: assert property (@(posedge clk_fabric)
+    judged && set_before[EVENT_MBIST] && mbist_busy_before |-> !mbist_busy)
+    else $error("relation mbist_done_clears_busy: EVENT.mbist_done set with STATUS.mbist_busy still 1 after it");
+
+  mbist_refused_clears_busy_idle: assert property (@(posedge clk_fabric)
+    judged && set_before[EVENT_REFUSED] |-> mbist_busy_before || mbist_orphan)
+    else $error("relation mbist_refused_clears_busy: EVENT.mbist_refused set while STATUS.mbist_busy was 0, with no request cut by a fabric reset");
+
+  mbist_refused_clears_busy: assert property (@(posedge clk_fabric)
+    judged && set_before[EVENT_REFUSED] && mbist_busy_before |-> !mbist_busy)
+    else $error("relation mbist_refused_clears_busy: EVENT.mbist_refused set with STATUS.mbist_busy still 1 after it");
+
+  mbist_done_or_refused: assert property (@(posedge clk_fabric)
+    judged |-> !(set_before[EVENT_MBIST] && set_before[EVENT_REFUSED]))
+    else $error("relation mbist_done_or_refused: EVENT.mbist_done and EVENT.mbist_refused set in the same cycle");
+
+  mbist_result_with_done: assert property (@(posedge clk_fabric)
+    judged && mbist_result != result_before |-> set_before[EVENT_MBIST] || (mbist_busy && !mbist_busy_before))
+    else $error("relation mbist_result_with_done: MBIST_RESULT changed from 0x%04h to 0x%04h with no EVENT.mbist_done set and no request taken",
+                $sampled(result_before), $sampled(mbist_result));
+
+  // Core reset relations
+  core_reset_refuses_mbist: assert property (@(posedge clk_fabric)
+    judged && core_reset_rose && mbist_busy_before |-> set_before[EVENT_REFUSED])
+    else $error("relation core_reset_refuses_mbist: STATUS.core_reset rose while STATUS.mbist_busy was 1, and EVENT.mbist_refused was not set");
+
+  no_done_from_core_reset_mbist: assert property (@(posedge clk_fabric)
+    judged && core_reset_status |-> !set_before[EVENT_MBIST])
+    else $error("relation no_done_from_core_reset: EVENT.mbist_done set with STATUS.core_reset 1");
+
+  core_reset_clears_status: assert property (@(posedge clk_fabric)
+    judged && !reloading && core_reset_status |-> busy == '0 && start_pending == '0 && !mbist_busy)
+    else $error("relation core_reset_clears_status: STATUS.core_reset 1 with busy 0x%h, pending 0x%h, mbist_busy %b",
+                $sampled(busy), $sampled(start_pending), $sampled(mbist_busy));
+`endif
+
 endmodule
