=========================
Juniata-SRE Design Review
=========================

1. Review
=========

The plan was reviewed before any design work, against the requirements
alone. Each finding is a concrete case that fails in the plan as first
written, and the plan was fixed before the specification was written. A second
review of the plan found four more cases, S1 to S4, which were fixed in the
same way. The tables give each case, its severity, the fix or the reason for
none, and the test or run that covers it. They name the covering test and
record no result, since results are kept with the run records.

2. Findings
===========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forwarding covered distance 1 only. A updates bucket 3, C bucket 9 and
       B bucket 3 again, and B's read comes before A's write while the result
       register holds C, so A's update is lost. Distance 3 fails on the
       shared edge, and two round-robin streams summing ones lose half the
       count.
     - high
     - The lane compares each element with the element ahead of it, the
       result register and one delayed copy of it, init writes included, and
       forwards the newest match at distances 1 to 3 (the specification,
       section 5.1).
     - testbench run distance
   * - R2
     - A return dropped on arrival after a snoop hit gave no credit back.
       After eight such hits the slice holds no credit, the buffer is empty
       and the engine deadlocks.
     - high
     - One credit for every accepted return whose slot is no longer needed,
       returns dropped on arrival included.
     - message model, testbench run snoop
   * - R3
     - The snoop compare read the current state. A return and a snoop for its
       line in the same cycle left the line stored and committed while the
       response said hit, and a snoop at a reissue handshake sent the tag
       twice.
     - high
     - The compare acts on each entry's next state (the interface
       specification, section 6).
     - pipeline model, testbench run snoop
   * - R4
     - The drain started on an idle flag that lags the lanes by two
       registers, so a one-line stream drained the identity before its last
       write landed.
     - high
     - The drain is ordered by the count of beats retired past the write
       stage.
     - testbench run drain, and in every run the first result line's bound
   * - R5
     - A core reset alone cleared the tracker while the slice kept its
       credits and outstanding reads. After release the slice held more
       credits than slots, an old return landed on a new stream's tag, and
       snoops during the reset went unanswered.
     - high
     - rst_core_n also resets the slice's side of the ports, and the first
       live cycle of each port is specified.
     - testbench run core_reset
   * - R6
     - A fabric reset during a start handshake cleared the descriptor after
       the core had seen the request. The core copied zeros and wrote a
       result line to address 0.
     - high
     - The core cancels a start on a fabric reset seen in a window around
       the copy. Refined by S1.
     - testbench run fabric_reset
   * - R7
     - With two or three lanes, a snoop between the beats of one line
       dropped and reissued a line whose first beat was already reduced, so
       its first elements counted twice.
     - medium
     - A line leaves the snoop-matchable set at its first beat, and the beats
       of a line are never split by a stall. With LANES = 4 a line is one
       beat.
     - pipeline model, testbench run snoop, repeated at a lane count below 4
       if one is chosen
   * - R8
     - The partition estimate left out the taps and the scan flops' area and
       counted on the barred xp cells. The sum came to 59 to 63% against
       54% before placement.
     - medium
     - The partition is about 100 x 81 um and is set again from the first
       scan netlist (the specification, section 8.1).
     - floorplan check in CI, utilization on the final layout
   * - R9
     - A 40 um spine holding about 9,700 flops and both wide buses was 56%
       full before clock and repair cells, denser than the partitions.
     - medium
     - The spine is about 52 um and the top about 260 x 186 um.
     - top placement density map, global-route congestion map

3. Observations
===============

The observations of the first review are listed below. They were taken into
the plan without a finding of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The pin tallies missed that the snoop interface has 43 pins and the
       east edge 133.
     - low
     - Tallies corrected, with 1,163 pins on the south edge.
     - floorplan check in CI
   * - O2
     - The top has about 9,700 flops, not 5,120.
     - low
     - The chain estimate is about 1,360 flops, still under 1,600.
     - floorplan check in CI, scan shift simulation
   * - O3
     - The partition's own drop is near 0.2%, while the top carries about
       3 W/mm2.
     - low
     - The IR-drop limit is shared as 0.5% for the partition and 2.5% for the
       top.
     - static IR-drop check at each level
   * - O4
     - A stream with K of 0 to 2 has fewer than 8 buckets, less than one
       result line.
     - low
     - The result area is whole lines, and unused slots are zero.
     - testbench runs ops and drain
   * - O5
     - Synchronous resets sit behind gated clocks and would not act with the
       clock stopped.
     - low
     - Clock gates are enabled while their domain's reset is asserted.
     - four-state reset simulation, testbench run core_reset
   * - O6
     - An 85 ps lag of the partition's clock fails hold at registered
       boundary inputs at the fast corner.
     - medium
     - The top's clock tree is balanced to the partition's insertion delay.
     - flat timing with both levels' parasitics
   * - O7
     - A lane count below 4 misses the throughput target, and 3 lanes cost
       more than 2 for the same rate.
     - low
     - Stated in the plan. LANES = 4.
     - testbench run workload
   * - O8
     - The kit's Verilog for the register file has other pins than its LEF.
     - low
     - The project writes its own model with the LEF's pins.
     - every testbench run, gate-level simulation
   * - O9
     - Init and drain stall commits for up to 128 cycles, longer than 8
       credits cover.
     - low
     - Those windows lie outside the throughput measurement.
     - testbench run workload

4. Second Review
================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Waiting before the copy catches only a fabric reset that has passed
       both synchronizer flops. A reset asserted just before the copy edge
       clears the descriptor while only the first flop holds it, and the
       core copies zeros and may write a result line to address 0.
     - high
     - The core copies the descriptor when it first accepts the request,
       then waits START_WAIT = 4 cycles and cancels the start if it sees the
       fabric reset or a falling request in that wait (the specification,
       section 6.2).
     - testbench run fabric_reset, late window
   * - S2
     - With each read overlapped with the neighbouring write, a rising bit of
       one word that sets the next bit of the following word is missed. The
       read of the victim samples before the aggressor's write lands, and the
       following write hides the damage. A checkerboard that repeats in every
       word also misses coupling within a column. The faulty SRAM reports a
       pass.
     - high
     - Every read and write has its own cycle, and the checkerboard
       alternates by address. The test takes 2 x 10 x 128 = 2,560 cycles
       plus latency, under 3,000.
     - testbench runs mbist_fault (coupling fault) and mbist (cycle count)
   * - S3
     - A fabric reset alone clears the status while a stream runs. Software
       sees the stream idle, reprograms and restarts it, and the core
       replaces the running descriptor. The old lines land in the new
       buckets, and the old result is lost without an error.
     - high
     - The core holds a start for a busy or overlapping stream, without
       touching the running copy, until that stream is done. STATUS.busy is
       reloaded from the core after a fabric reset.
     - testbench runs drain (start of a busy stream) and fabric_reset (busy
       reload)
   * - S4
     - A core reset just after the core acknowledged a start drops the
       acknowledge before the fabric sees it. The request stays high, and
       after the reset the core runs the stream again although software was
       told it was aborted and may have reused its result area.
     - high
     - The fabric withdraws pending requests when it sees the core reset,
       and the core accepts a start only after it has seen the request low.
     - testbench run core_reset, reset during a start handshake

5. Findings from Runs
=====================

The following cases were found by runs after the plan was fixed. They changed
the floorplan, so they are recorded with their fixes in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's own logic came to about 61,000 cells and 8,800 um2 after the
       scan swap, not the 16,000 cells and 4,100 um2 of the plan. With a 52 um
       spine the placed cells took 61.5% of the free area, the spine's
       density bins averaged 65% (peak 81%), and the die was 263 x 194 um,
       an aspect of 1.35.
     - medium
     - The spine is 64 um, which gives a die of about 275 x 194 um (1.42:1)
       with the channel and the south strip unchanged. The cell count is
       reported against the estimate and not cut.
     - top placement density map and the top floorplan check
   * - P2
     - With every SRAM at the west edge of its lane's column, the placer put
       part of a lane's logic in the space west of its SRAM. No layer of the
       partition crosses an SRAM from east to west, so those wires went round
       the SRAM's north end, and global route missed the slow corner by
       176 ps after repair.
     - high
     - The SRAMs stand in back-to-back pairs, each facing its pins into the
       space that its lane shares with one neighbour (the specification,
       section 8.1).
     - run bucket_05_file_pairs and the partition floorplan check
   * - C1
     - The top's clock tree fed all four partition clock buffers from one
       net of the tree. The south partitions' shorter wires put their
       registers up to 35 ps ahead of the top's mean at the slow corner,
       over the top clock check's 30 ps, and the port registers reached
       48.5 ps from their mean against 45.5 ps.
     - high
     - A planned tree: trunk to the spine's centre, taps of their own for the
       strip, the channels east and west of the spine and the spine, and a
       symmetric buffer tree to the four partition pins, each branch delayed
       to the latest at SS; clk_fabric with taps for the east channel and the
       rest, delayed to clk_core's mean. The ECO trims the routed branches
       that lie more than 5 ps after the mean by threshold swaps (the
       specification, section 6.3).
     - top clock check and the sign-off's clocks check on the routed top
   * - C2
     - The M5 straps of the top's rows stopped at the partitions' keep-out,
       below the last VSS rail under the south partitions. That rail ran
       106 um from the spine to the strip's east end without a strap, and
       the static drop there was 27.3% on VSS.
     - high
     - The core grid stops half a keep-out from each partition, so every
       rail of the top's rows has a strap of each net within 4.32 um
       (the specification, section 9).
     - the sign-off's ir check on the routed top and the IR split check
   * - C3
     - The flow timed the port inputs against a reference pin chosen before
       the tree was balanced and before routing, and read ret_data[99] at
       +4.8 ps hold where sign-off read -1.8 ps.
     - medium
     - The port reference is chosen again once the tree is balanced and, in
       the ECO and final stages, once the routed parasitics are read; hold
       repair leaves the port inputs 10 ps beyond its own margin.
     - the sign-off's slack check and flat timing of both levels
   * - C4
     - The partition's router left three markers on the via stacks of the
       strap pair 3.6 um inside its east edge, where the port routes cross
       full rows, and the 20-pass limit kept them in place of a fix.
     - high
     - The inner strap pair of the port band has no via stacks north of lane
       3's register file, the edge pair keeps them, and the port cells keep
       a free site on either side (the specification, section 9).
     - runs bucket_07_outline and the partition's routing, drc, lvs and ir
       checks
   * - C5
     - The top's RTL comparison failed on 512 registers and 103 partition
       inputs. The partitions' scan inputs are driven by the chains' lockup
       latches in the final netlist and by the scan ports in the RTL, and
       the comparison's names for synthesis's merged array words hid them.
     - medium
     - The partitions' scan inputs are listed as inserted, held at 0, and
       left to the shift simulation of both final netlists. No RTL fault was
       found.
     - the sign-off's rtl and equiv checks and the top's scan shift
       simulation
