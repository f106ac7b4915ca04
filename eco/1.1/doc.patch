diff --git a/doc/design_review.rst b/doc/design_review.rst
index 6f45a47..d9eff68 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -325,3 +325,55 @@ the floorplan, so they are recorded with their fixes in the same form.
        found.
      - the sign-off's rtl and equiv checks and the top's scan shift
        simulation
+
+6. Findings after Release 1.0
+=============================
+
+The following cases were found by reasoning on the RTL of release 1.0, in
+which each synchronizer's first flop may take a changed input one edge late
+and independently of the others. RTL simulation, in which every synchronizer
+takes its input at the first edge, does not show them. They change the
+crossings, so they are recorded with their fixes in the same form.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 6 36 9 27 22
+
+   * - Case
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - X1
+     - A stream's busy level and done toggle change at one clk_core edge
+       and cross through separate synchronizers, and the fabric took the
+       busy level's fall as an end of STATUS.busy. With the busy level's
+       first flop on time and the toggle's one edge late, STATUS.busy fell
+       one clk_fabric cycle before EVENT.done was set. Software polling
+       STATUS read the stream as idle with EVENT.done at 0, which the
+       interface gives only to a stream that a reset ended.
+     - high
+     - The busy level is taken one flop later than the done toggle, so its
+       fall is never seen before the done event, and STATUS.busy falls on
+       the done event. The busy level's fall only ends a busy state that a
+       fabric reset reloaded for a start that the core then cancelled (the
+       specification, section 6.1).
+     - make sim: every run with seeds 1 to 8 on a synchronizer model that
+       takes changed inputs one edge late at random, checked by the status
+       relation assertions of the specification, section 12 (run record
+       cdc_late_sync: 73 of 80 runs fail on release 1.0, 80 of 80 pass)
+   * - X2
+     - A core reset clears the done and refused toggles and the busy levels
+       one clk_core edge after rst_core_n falls, and their edges were masked
+       by core_reset_seen only from the cycle after the reset pin's
+       synchronizer output fell. With the pin's first flop one edge late and
+       a toggle's on time, the edge reached the detector one cycle before
+       the mask. A core reset then set EVENT.done for a stopped stream,
+       EVENT.mbist_done or EVENT.mbist_refused, or cleared STATUS.busy
+       without EVENT.aborted.
+     - high
+     - core_reset_seen rises at the synchronizer's output, one cycle
+       earlier, so it is 1 in the first cycle in which a reset's edge can
+       reach the detectors (the specification, section 6.1).
+     - make sim: run core_reset with seeds 1 to 8 on the same synchronizer
+       model (run record cdc_late_sync)
diff --git a/doc/spec.rst b/doc/spec.rst
index dfa8ea1..2dd7c6e 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -88,7 +88,9 @@ same figures.
 The RTL is frozen, and the south pin order with it. The runs of both levels
 through placement, the partition's routing and its sign-off runs called for no
 RTL change. A later change to the RTL or to the pin order needs a reason from
-a report, a review or a failing test, and is recorded with that reason. Every
+a report, a review or a failing test, and is recorded with that reason.
+After release 1.0 the status crossings in sre_cdc were changed for the cases
+X1 and X2 of the Juniata-SRE Design Review, section 6 (section 6.1 here). Every
 figure in this specification is derived from the planned sizes, and none
 comes from a run. Figures from runs are kept with the run records, and those
 that rest on the typical-only SRAM view are estimates.
@@ -199,8 +201,8 @@ except those of the register unit.
      - Signals
    * - sre_regs and sre_cdc
      - start_request, start_acknowledge, descriptor, mbist_request,
-       mbist_acknowledge, core_busy, done_event, mbist_done_event,
-       mbist_refused_event, mbist_result, core_reset_seen
+       mbist_acknowledge, core_busy, busy_end_event, done_event,
+       mbist_done_event, mbist_refused_event, mbist_result, core_reset_seen
    * - sre_cdc and the core
      - start_request_sync, fabric_reset_sync, start_acknowledge_core,
        core_busy_core, done_toggle, mbist_request_sync,
@@ -475,7 +477,7 @@ listed below.
      - Held stable while the request is high, copied by the core
    * - core_busy
      - core to fabric
-     - Level per stream
+     - Level per stream, taken one flop later than the done toggles
    * - done, mbist_done, mbist_refused
      - core to fabric
      - Toggles, edge-detected in the fabric
@@ -491,13 +493,89 @@ listed below.
      - Raw pin synchronized in clk_core, used to cancel starts
    * - rst_core_n
      - core to fabric
-     - Raw pin synchronized in clk_fabric, stretched into STATUS.core_reset
+     - Raw pin synchronized in clk_fabric, stretched into core_reset_seen,
+       which masks the event detectors
 
 The descriptor and the MBIST fail vector cross as data qualified by a
 synchronized control, and they are stable for at least two cycles of the
 receiving clock before they are used. The fabric's edge detectors load their
-reference from the synchronized value while the fabric is in reset and while
-STATUS.core_reset is 1, so that neither reset can create a done event.
+reference from the synchronized value in every cycle, and take no edge while
+core_reset_seen is 1, so that neither reset can create an event.
+
+Each synchronizer's first flop can take a changed input one edge of its own
+clock later than its neighbour, when it resolves a metastable sample late.
+Bits that the interface specification ties to one cycle or to an order
+(sections 8.2, 9, 10 and 12) therefore come from one crossing, or from two
+crossings whose stages are offset so that the stated relation holds for
+either resolution of each first flop. In the register unit, STATUS.busy[s]
+is set by the start handshake and cleared by done_event, busy_end_event or
+core_reset_seen. STATUS.mbist_busy is the OR of two flags that the
+MBIST_CTRL write sets: the pending request, which the acknowledge ends, and
+the run, which the done or refused event ends. The pairs are listed below.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 20 54
+
+   * - Relation
+     - Crossings
+     - How it is kept
+   * - STATUS.busy[s] falls in the cycle in which EVENT.done[s] is set
+     - done_toggle[s], core_busy[s]
+     - done_event sets the one and clears the other. The core drops busy
+       and flips the toggle at one clk_core edge. The busy level passes one
+       more flop than the toggle, so busy_end_event comes in the cycle of
+       the done event or up to two cycles after it, never before.
+       busy_end_event is only needed for a busy state reloaded in a fabric
+       reset for a start that the core then cancelled, which has no done.
+   * - STATUS.busy[s] rises, at the latest, in the cycle in which
+       STATUS.pending[s] falls
+     - start_acknowledge[s]
+     - Both are changed by the synchronized acknowledge in one cycle. The
+       core acknowledges at least 5 clk_core cycles after the stream's
+       previous done, and a late busy_end_event of that done acts no later
+       than the handshake's own edge, where the handshake takes precedence. This holds
+       while 3 clk_fabric periods are no longer than 5 clk_core periods
+       (3.75 against 4.55 ns).
+   * - STATUS.mbist_busy falls, EVENT.mbist_done is set and MBIST_RESULT is
+       loaded in one cycle
+     - mbist_done_toggle, mbist_fail
+     - One crossing. The fail vector is held from the toggle's flip until
+       the next run, and the acknowledge that ended the pending request came
+       at the start of the run, more than 2,500 clk_core cycles earlier.
+   * - STATUS.mbist_busy falls in the cycle in which EVENT.mbist_refused is
+       set
+     - mbist_acknowledge, mbist_refused_toggle
+     - The core raises the acknowledge and flips the toggle at one edge. The
+       acknowledge is used at the synchronizer's output and the toggle one
+       flop later, so the pending request ends in the cycle of the refused
+       event or up to two cycles before it, and the run flag ends with the
+       event.
+   * - STATUS.core_reset rises, pending starts are withdrawn, EVENT.aborted
+       and EVENT.mbist_refused are set and STATUS.busy, pending and
+       mbist_busy are cleared in one cycle
+     - rst_core_n
+     - One crossing. Every bit is changed by core_reset_seen, and
+       STATUS.core_reset is read from a copy one cycle later, when the
+       others have changed.
+   * - A core reset sets no EVENT.done, EVENT.mbist_done or
+       EVENT.mbist_refused of its own and ends no STATUS.busy through
+       busy_end_event
+     - rst_core_n, and every toggle and busy level
+     - The core clears its toggles and busy levels at the first clk_core
+       edge after rst_core_n falls. core_reset_seen rises at the output of
+       the pin's synchronizer, and the toggles' edges are taken one flop
+       later, so with the pin's first flop late and theirs early,
+       core_reset_seen is 1 in the first cycle in which such an edge can
+       arrive. It stays 1 for 8 cycles after the release is seen.
+   * - After a fabric reset, EVENT.done[s] is set only with STATUS.busy[s]
+       falling
+     - done_toggle[s], core_busy[s]
+     - STATUS.busy is reloaded during the reset from the same busy flop
+       whose fall gives busy_end_event, so a done event that comes after E3
+       finds busy reloaded as 1. A done whose edge came before E3 is not
+       recorded, and busy_end_event then clears a busy state reloaded as 1
+       by E3 + 1.
 
 6.2 Start crossing
 ------------------
@@ -998,23 +1076,30 @@ rst_core_n is low the testbench requires the opposite. Every register file
 must see its clock at each clk_core edge, except the first, because clock
 gates are enabled during reset (section 6).
 
-The module sre_cdc_checks is bound into sre_cdc and holds two assertions on
-the data that crosses quasi-statically (section 6.1). descriptor_held_in_start
-requires that a stream's descriptor does not change at a clk_fabric edge
-while its start request is high. fail_vector_held_in_done requires that the
-MBIST fail vector does not change at a clk_core edge while its done toggle is
-in flight, from the flip until the fabric's edge detector holds the new
-level. Edges taken in a fabric reset, and in a core reset respectively, are
-not checked, because each reset clears the data and its qualifier together
-and the start is then cancelled or the done edge masked.
-
-The module sre_status_checks is bound into sre_top and compares, at every
-clk_fabric edge, the register state that reads of STATUS, EVENT and
-MBIST_RESULT return before and after that edge. Each relation that the
-interface specification ties to one cycle or to an order (sections 8.2, 9,
-10 and 12.1) is a check of its own, and a failure names the relation, the
-stream and the core cycle of the edge that broke it. The relations are
-listed below.
+The checks below are written inside the RTL as assertions, under a
+simulation-only guard (`ifndef SYNTHESIS`), together with the copies of the
+register state that they compare. Synthesis reads the RTL with SYNTHESIS
+defined and ignores assertions, so the netlist is the same with and without
+them. Every RTL build of the testbench carries them, the sign-off's bench
+included, while its gate-level and mutant runs do not, and a failure names
+its relation.
+
+sre_cdc holds two assertions on the data that crosses quasi-statically
+(section 6.1). descriptor_held_in_start requires that a stream's descriptor
+does not change at a clk_fabric edge while its start request is high.
+fail_vector_held_in_done requires that the MBIST fail vector does not change
+at a clk_core edge while its done toggle is in flight, from the flip until the
+fabric's edge detector holds the new level. Edges taken in a fabric reset,
+and in a core reset respectively, are not checked, because each reset clears
+the data and its qualifier together and the start is then cancelled or the
+done edge masked.
+
+sre_regs compares, at every clk_fabric edge, the register state that reads
+of STATUS, EVENT and MBIST_RESULT return before and after that edge. Each
+relation that the interface specification ties to one cycle or to an order
+(sections 8.2, 9, 10 and 12.1) is a check of its own, and a failure names the
+relation, the stream and the simulation time of the edge that broke it.
+The relations are listed below.
 
 .. list-table::
    :header-rows: 1
@@ -1060,20 +1145,23 @@ After a fabric reset, busy may follow the core's levels up to E3 + 4, and
 one MBIST event of a run or request that the reset cut may arrive while
 STATUS.mbist_busy is 0. A fall of busy with no event is judged up to four
 cycles later, so that a done or a core reset that follows names the
-relation. make sim-status-faults breaks each relation in a copy of the RTL
-(the patches in tests/cases/status_faults) and requires its run to report
-that relation.
+relation. make sim-status-faults breaks each relation and each crossing
+assertion in a copy of the RTL (the patches in tests/cases/status_faults)
+and requires its run to report it by name.
 
 Simulation takes every synchronizer's input at the first edge, so the
 crossings' own timing is not exercised by the runs above. The testbench's
-model tb/models/sre_sync.sv replaces sre_sync in the build of make
-sim-late-sync alone and acts as the RTL without +late_sync. With
-+late_sync=SEED each bit whose input differs from its first stage is held
-back at that edge with a chance of 50% (+late_sync_percent), as a first
-stage that resolves to the old value, and is taken at the next edge. The
-MBIST run time may then be up to 3 core cycles longer (section 10 of the
+model tb/models/sre_sync.sv has the name, parameters and ports of sre_sync and
+replaces it in a build of its own, which make sim runs after the ten runs on
+the RTL synchronizer (make sim-late-sync alone runs that half). Without
++late_sync it acts as the RTL. With +late_sync=SEED each bit whose input
+differs from its first stage is held back at that edge with a chance of 50%
+(+late_sync_percent), as a first stage that resolves to the old value, and is
+taken at the next edge. Each of the ten runs is repeated with seeds 1 to 8.
+The MBIST run time may then be up to 3 core cycles longer (section 10 of the
 interface specification), and the reach of the fabric reset sweeps is
-printed instead of required.
+printed instead of required. The model never reaches synthesis, and the
+sign-off's bench compiles the RTL synchronizer only.
 
 Beside the testbench, the Murphi models of section 4.1, a four-state reset
 simulation, a scan shift simulation through every chain and flat timing
@@ -1129,6 +1217,11 @@ change it.
    * - An event wins over a W1C write at the same edge, and a read after a
        write returns the written value
      - No event is lost, and software sees its own writes.
+   * - STATUS.busy ends on the done event, with the busy level taken one flop
+       after the done toggles, and core_reset_seen rises at its
+       synchronizer's output
+     - Each status and event pair of section 6.1 keeps its relation when
+       any synchronizer's first flop resolves one edge late.
 
    * - The partition's outline of 100 x 81 um is kept after the first scan
        netlist
