=============================
Juniata-SRE Integration Notes
=============================

1. Design
=========

Juniata-SRE is delivered as one hard block, sre_top, which the SoC places
once in each of its 64 system-cache slices. The block holds the engine's
own logic and four copies of the bucket partition sre_bucket, and it is
placed beside the slice pipeline with its south edge facing that
pipeline. Its ports and registers are specified in the interface
specification, and its design in the specification.

**Both levels are signed off.** One make signoff from a clean checkout
(run top_12_make_signoff) rebuilt both levels and the ECO with the
databases of releases 1.0.1 and 1.1, and gave SIGNOFF PASS at every level
with every own check passing. The current release is 1.1, the top of release
1.0.1 with the functional ECO of section 1.3 (run top_10_eco_1_1), which
gives SIGNOFF PASS for the top with 30 checks passed, and with 31
under the release bars, and passes every own check of the top listed
below. Its hand-off was packed by make handoff-views from that build and
the partition of release 1.0.1. The figures of sections 2 to 11 are
release 1.0.1's, and section 1.3 gives those that release 1.1 changes.
Run top_08_padded_rebuild built both levels again from an empty build tree,
and its make signoff run (release_1_0_1) gives SIGNOFF PASS for the top
with 29 checks passed, and with 30 under the release bars. The partition's
sign-off of the same build gives SIGNOFF PASS with 28 checks and the
figures of release 1.0. The same run passes the top's own checks (scan,
scan shift simulation, clock check at SS, TT and FF), the target checks,
the partition budgets, the four-state simulation of both levels and flat
timing in func and shift at SS and FF.

The partition of release_1_0_1 has the netlist, abstract and timing models
of release 1.0 byte for byte. The partition of release 1.0 (run
release_1_0, commit df09cf1) is the build of bucket_08_clean_rebuild, so
the partition's figures are also those of bucket_07_outline and
bucket_08_clean_rebuild. Its sign-off under the release bars was run on
release_1_0 and not repeated. Every figure below names the run that made
it. A partition figure that release 1.0.1 did not measure again keeps
release_1_0 or the partition run. Figures that rest on the register file's
typical-only timing view are estimates (section 11).

1.1 Hand-off views
------------------

The views are built by make handoff, which first rebuilds and signs off
both levels, or by make handoff-views, which packs the existing builds
only. Both write the folder build/handoff, listed below. For release
1.1 it was packed by make handoff-views from the final database of the
ECO (run top_10_eco_1_1) and the partition of release_1_0_1, and for
release 1.0.1 from the final databases of both levels of release_1_0_1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - sre_top/sre_top.gds
     - Layout of the block, with the partitions' own GDS merged
   * - sre_top/sre_top.lef
     - Abstract, written from the final database
   * - sre_top/sre_top_{slow,typical,fast}.lib
     - Timing model of the block at each corner
   * - sre_top/sre_top.v
     - Final netlist, taps, fill and decaps left out
   * - sre_top/sre_top_{slow,fast}.spef
     - Extracted parasitics, one copy of the one extraction for each
       sign-off corner
   * - sre_top/sre_top_{func,shift}_{slow,fast}.sdc
     - Constraints of each mode at each corner, standalone
   * - sre_top/sre_top_port_slack.txt
     - Worst port slack by interface under the block's own constraints
   * - sre_bucket/...
     - The partition's GDS, abstract, timing models, netlist, SPEF (one file
       for every corner), SDC and port slack. Its abstract and timing models
       are the ones that the block was built with.
   * - MANIFEST
     - Every file with its size, sha256, the run and the commit that made
       it

The kit's register file fakeregfile_128x64 has no layout, so its 16
instances stay empty cells in the GDS. The SoC must supply their layout or
treat them as black boxes in DRC and LVS.

Each standalone SDC is written from the block's own constraints on the
final database, with every port delay given from the clock edge at the
port (section 6.1). It names no helper procedure and is checked, before it
is packed, to give every port the same setup and hold slack as the
block's own constraints. One file is needed for each corner, because the
clock arrival inside the block differs between corners.

The timing models are written by write_timing_model, one session a corner,
from constraints that set the two clocks and nothing else. The SoC's own
constraints add the drivers, loads, uncertainty and derates. The abstract
is written by write_abstract_lef, and make handoff-views checks that its
signal pins lie on the edges and layers of the frozen pin order, in that
order along each edge.

1.2 Changes from release 1.0
----------------------------

Release 1.0.1 changes the top's layout only. Synthesis gives the same
61,412 cells, and the outline, the pin order and the partition are those of
release 1.0. The top's port buffers now keep one free site on either side,
as the partition's port cells already did, and the top was placed, routed
and repaired again. Its ECO now buffers the nets that still miss slew on
the routed database and routes only those nets again.

The hand-off manifests of the two releases compare by sha256 as listed
below.

================================================================  =======  ==========
Files                                                             Hash     SoC action
================================================================  =======  ==========
Top abstract, with its pins in the same order                     same     keep
Top GDS, netlist and the SPEF of both corners                     changed  take again
Top timing models of the three corners                            changed  take again
Top standalone SDCs of both modes and corners                     changed  take again
Top port slack                                                    changed  read again
Partition netlist, abstract, timing models, SDCs and port slack   same     keep
Partition GDS and SPEF                                            changed  take again
================================================================  =======  ==========

The partition's GDS and SPEF were written again from the same partition
build. Both files carry their write time, and the rest of their content
was not compared with release 1.0's files, so they are taken again with
the top's views. The top's GDS contains the partition's own GDS.

The reference registers and clock arrivals of the standalone SDCs moved
(section 6.1). At SS the mean clk_core arrival is 37.0 ps earlier than in
release 1.0, and every port delay in the top's SDCs moves with it. A slice
clock tree that was balanced against release 1.0's arrivals must be
checked again against those of section 6.1. The figures that moved are
listed below.

==============================  ===================  ===================  ===================
Figure                          release_1_0          release_1_0_1        Change
==============================  ===================  ===================  ===================
Sign-off setup WNS, SS          +11.8 ps             +13.9 ps             +2.1 ps
Sign-off hold WNS, FF           +13.5 ps             +14.0 ps             +0.5 ps
Mean clk_core arrival, SS       539.8 ps             502.8 ps             -37.0 ps
Mean clk_core arrival, FF       315.4 ps             285.6 ps             -29.8 ps
Mean clk_fabric arrival, SS     521.1 ps             526.6 ps             +5.5 ps
Mean clk_fabric arrival, FF     292.3 ps             296.0 ps             +3.7 ps
Port skew clk_core, SS, TT, FF  13.6, 19.0, 22.0 ps  12.3, 18.4, 21.2 ps  -1.3, -0.6, -0.8 ps
Least port setup slack, SS      +11.8 ps             +14.2 ps             +2.4 ps
Request port setup slack, SS    +78.1 ps             +14.8 ps             -63.3 ps
Least port hold slack, FF       +13.9 ps             +19.2 ps             +5.3 ps
Flat hold WNS, func, FF         +9.6 ps              +8.1 ps              -1.5 ps
Drain results hold margin, FF   -47.4 ps             -63.3 ps             -15.9 ps
Top wire length                 505,341 um           502,902 um           -2,439 um
Placed standard cells (top)     68,678               67,783               -895
Cell area (top)                 9,566.1 um2          9,501.9 um2          -64.2 um2
Power (workload, TT)            256.8 mW             256.5 mW             -0.3 mW
Wire capacitance, SS and FF     92.0 pF              91.5 pF              -0.5 pF
==============================  ===================  ===================  ===================

The top's static IR drop (VDD 1.72%, VSS 1.96%) and the split check
(VDD 2.056%, VSS 2.288%), the supply feed points, the scan chains and the
partition's own sign-off figures are unchanged. The sections below give
each figure with its port or endpoint.

1.3 Changes in release 1.1
--------------------------

Release 1.1 is a functional ECO of the top of release 1.0.1 that changes the
status crossings of sre_cdc alone. In release 1.0.1 a stream's busy level and
done toggle cross through separate synchronizers, so STATUS.busy[s] can fall
one clk_fabric cycle before EVENT.done[s] is set, against the interface
specification, section 8.2. The ports, the register map and the reset values
are unchanged, and the register behaviour changes as listed below.

=======================  ======================================================
Bits                     Change in release 1.1
=======================  ======================================================
STATUS.busy[s], fall     In the cycle in which EVENT.done[s] is set or
                         STATUS.core_reset rises, for any resolution of the
                         synchronizers
STATUS.busy[s], reload   After a fabric reset, from the core's busy level one
                         clk_fabric cycle later, still within 4 cycles of E3
                         (section 12.2). If the core then cancels the start,
                         busy ends when that level falls.
STATUS.core_reset        Rises one clk_fabric cycle earlier after rst_core_n
                         falls, with EVENT.aborted and EVENT.mbist_refused,
                         and falls as before
Core reset, events       Only those of section 12.1, also when the reset's own
                         synchronizer resolves late
=======================  ======================================================

The done and MBIST toggles cross as before, so EVENT.done, EVENT.mbist_done,
MBIST_RESULT and the MBIST run time (section 10) keep their cycles. With the
late synchronizer model, 73 of 80 testbench runs fail on the RTL of release
1.0.1 and 80 of 80 pass on release 1.1 (run top_10_eco_1_1).

The hand-off manifests of the two releases (runs/release_1_0_1_manifest.txt
and runs/release_1_1_manifest.txt) compare by sha256 as listed below.

==============================================================  ========  =====================
Files                                                           Hash      SoC action
==============================================================  ========  =====================
Top GDS, netlist and the SPEF of both corners                   changed   take again
Top timing models and standalone SDCs                           changed   take again
Top abstract (LEF)                                              same      keep
Top port slack                                                  changed   read again
Partition GDS, netlist, abstract, timing models, SPEF and SDCs  same      keep
Partition port slack                                            same      keep
==============================================================  ========  =====================

The sign-off figures of the two releases are listed below.

==============================  ===================  ==========================
Figure                          release_1_0_1        release_1_1
==============================  ===================  ==========================
Sign-off setup WNS, SS          +13.9 ps             +12.2 ps
Sign-off hold WNS, FF           +14.0 ps             +14.0 ps
Least port setup slack, SS      +14.2 ps             +12.2 ps
Least port hold slack, FF       +19.2 ps             +20.3 ps
Port skew clk_core, SS, TT, FF  12.3, 18.4, 21.2 ps  12.2, 18.1, 21.4 ps
Static IR drop, VDD and VSS     1.717%, 1.960%       1.717%, 1.960%
Power (workload, TT)            256.5 mW             256.6 mW
Top wire length                 502,902 um           509,486 um
Placed standard cells (top)     67,783               67,820
Cell area (top)                 9,501.9 um2          9,506.2 um2
==============================  ===================  ==========================

The frozen check of release 1.1 passes 5 of 5 items against the routed top
of release 1.0.1. The 1,296 signal pins, their order on each edge, the
outline and the place of every kept cell are unchanged. The ECO added 163
cells, removed 126, resized 51 and moved 0, and routed 680 nets again. The
clocks, the port budgets and the block's own constraints are unchanged, and
the standalone SDCs are written again from the ECO database (section 6.1).
The 16 scan chains keep their ports and lockup latches. The new flops
u_cdc.busy_trailing[3:0] join them, giving 1,502 to 1,505 flops a chain and
11,534 scan flops outside the partitions, so test patterns must be generated
again. Sections 2 to 11 give the figures of release_1_0_1.

2. Outline and Orientation
==========================

The block is a rectangle whose origin is its lower left corner. Its
dimensions are listed below.

==============================  ===================  ==========================================
Item                            Figure               Run
==============================  ===================  ==========================================
Die                             275.4 x 197.64 um    pin order of the frozen outline
Core                            272.808 x 195.48 um  pin order of the frozen outline
Aspect ratio                    1.393                pin order of the frozen outline
Partition die                   104.328 x 86.4 um    bucket_07_outline
Placed standard cells (top)     67,783               release_1_0_1
==============================  ===================  ==========================================

The abstract has one orientation, R0, with the wide interfaces on the south
edge and the register, clock, reset and test pins on the east edge. Only R0
was written and checked. A mirrored block would put the south pins in the
opposite order along the slice pipeline and the east pins on the west edge.

The block's tracks and rows start from its own origin, as listed below.

=======  ==========  =========  ==========  ================================
Layer    Direction   Pitch      Offset      Pins on it
=======  ==========  =========  ==========  ================================
M4       horizontal  0.048 um   0.012 um    east pins, every other one
M5       vertical    0.048 um   0.012 um    south pins
M6       horizontal  0.064 um   0.016 um    east pins, every other one
Rows     horizontal  0.270 um   1.080 um    none
=======  ==========  =========  ==========  ================================

The sites, the rows in their alternating orientation and the tracks of M1
to M6 repeat every 0.432 um in x and every 8.64 um in y. An origin on those
multiples of an SoC grid that is laid out as the block's keeps every pin on
an SoC track.

3. Pins
=======

The block has 1,296 signal pins and two supply pins. The signal pins sit on
two edges, as listed below. Their order is frozen with the RTL and is given
pin by pin in the Top Pin Order document, sections 3 and 4. Their places
move with the outline, and their order does not.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 14 22

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Spacing
   * - South
     - Request, return, snoop, result
     - 1,163
     - M5
     - at least 4 tracks (0.192 um)
   * - East
     - AHB, clocks, resets, scan and test
     - 133
     - M4 and M6 in turn
     - at least 2 tracks of the pin's layer

Every pin is 0.192 um long and as wide as its layer's wire. On the south
edge the return and result data of elements 0 to 7 lie west of the spine
and those of elements 8 to 15 east of it, in element order, with the
request, snoop and the return and result control under the spine between
them. The east pins lie within the channel between the east partitions,
from y = 99.900 um to 109.644 um (the pin order of the frozen outline).

4. Routing Layers
=================

The block uses the layers listed below. The wire lengths are those of the
block's own routing, partitions aside, in the sign-off run of
release_1_0_1 (502,902 um in all).

=======  ===============================================  ==============
Layer    Use                                              Wire (um)
=======  ===============================================  ==============
M1       Supply rails                                     0
M2       Supply rails, signals                            98,037
M3       Signals                                          156,783
M4       Signals, clock, east pins                        128,447
M5       Signals, clock, south pins, supply straps        53,466
M6       Signals, clock, east pins, supply straps         38,795
M7       Signals, clock, supply straps                    27,375
M8       Supply straps                                    0
M9       Supply straps, which are the supply pins         0
=======  ===============================================  ==============

Signals route on M2 to M7 and the clock trees on M4 to M7, and the block's
own wires cross the partitions on M6 and M7. Inside the partitions the
partition routes M1 to M5. M8 and M9 carry no signal wire of the block,
only its supply straps. The abstract is written with every used layer
blocked over the whole outline, so it leaves no layer from M1 to M9 free
for SoC wires over the block.

5. Power
========

The block has one supply, VDD, and its ground, VSS. The slice's grid feeds
them on M9.

5.1 Supply pins and feed points
-------------------------------

The supply pins are the block's M9 straps. The grid above the standard
cells is listed below.

=======  ==========  ==========  ===============  =========================
Layer    Width (um)  Pitch (um)  Pairs            Connects to
=======  ==========  ==========  ===============  =========================
M9       1.600       21.6        13               slice grid (supply pins)
M8       1.600       21.6        9                M9 and M7
M7       0.544       8.64        whole die        M8 and M6
M6       0.288       4.32        whole die        M7, M5 and the partitions
M5       0.120       4.32        top's own rows   M6 and the M1, M2 rails
=======  ==========  ==========  ===============  =========================

A VDD strap and its VSS strap are 1.0 um apart on M8 and M9. The slice's
grid must feed each net where its M9 straps cross its M8 straps, over the
stacked vias there. That gives 117 points for VDD and 117 for VSS, in 13
columns 21.6 um apart by 9 rows 21.6 um apart. The first point of VDD is at
(9.296, 12.080 um) and that of VSS at (6.696, 9.480 um). The power grid
stage of the block writes every point to its report 3_pdn_sources.toml.
The points above are taken from that report in release_1_0_1, and they are
those of release_1_0. The partitions are fed by the block's M6 straps,
which drop onto the partitions' M5 supply pins wherever they cross.

5.2 IR drop
-----------

The static drop limit is 3% of the supply per rail, with 5 mW for each
register file. The drops of the two levels add, so the limit is shared
between them as listed below.

=========  =====  ======================  ==================================
Level      Share  At 0.63 V               Measured
=========  =====  ======================  ==================================
Partition  0.5%   3.2 mV                  VDD 0.338%, VSS 0.328%
                                          (bucket_07_outline and
                                          bucket_08_clean_rebuild, sign-off,
                                          the same in release_1_0_1)
Top        2.5%   15.8 mV                 VDD 1.717%, VSS 1.960%, both over
                                          u_bucket1 near (53.6, 153.4 um)
                                          (release_1_0_1, sign-off)
Total      3%     18.9 mV                 VDD 2.056%, VSS 2.288% (split
                                          check, release_1_0_1)
=========  =====  ======================  ==================================

Each level keeps within its share, and each rail within the 3% limit. The
split check adds the partition's sign-off drop to the top's. The sign-off
gives its percentages of 0.70 V (13.7 mV for the top's VSS, 2.29 mV for
the partition's). In millivolts the drops also stay within the shares at
0.63 V.

6. Clocks
=========

The block has two asynchronous clocks, listed below. In shift one tester
clock drives both clock pins.

==========  ============  =============  ==================================
Clock       Period, func  Period, shift  Domain
==========  ============  =============  ==================================
clk_core    0.909 ns      5.0 ns         everything but the register unit
clk_fabric  1.25 ns       5.0 ns         the register unit and its AHB port
==========  ============  =============  ==================================

The block is timed with 27 ps of setup and 8 ps of hold uncertainty in
every mode, 5% OCV, setup at SS (0.63 V, 100 C) and hold at FF. Its
constraints assume that a BUFx4 drives every input, the clock pins
included, and that every output sees 4 fF. Every crossing between the two
clocks passes a two-flop synchronizer or is held stable while its
qualifier crosses, so the block needs no phase relation between them.
The relations of the interface specification hold while three clk_fabric
periods are no longer than five clk_core periods. Counts that convert
clk_fabric edges into clk_core cycles, such as the MBIST run time, hold at
the specified periods.

6.1 Clock arrival at the port budgets
-------------------------------------

The port budgets of section 8 count from the mean clock arrival at the
block's registers, not from the clock pin. The slice's registers at the
other end of a port therefore get exactly the budget when their clock edge
arrives as late after the clk_core pin as the block's mean arrival. An SoC
tree that clocks them earlier than that gives the difference to the setup of
every input path and to the hold of every output path, and takes it from the
hold of every input path and the setup of every output path. A later clock
does the opposite. The mean arrivals are listed below, with the arrival at
the register that each standalone SDC measures from, the one nearest the
mean at that corner.

==========  ======  ============  ============================================  ==============  =============
Clock       Corner  Mean arrival  Reference register                            Early, late     Run
==========  ======  ============  ============================================  ==============  =============
clk_core    SS      502.8 ps      u_agen.active[2][148]                         467.3, 538.4    release_1_0_1
clk_core    FF      285.6 ps      u_return.slot_data[1][177]                    266.8, 304.4    release_1_0_1
clk_fabric  SS      526.6 ps      u_cdc.u_done_sync.sync_stage[5]               491.7, 561.6    release_1_0_1
clk_fabric  FF      296.0 ps      u_regs.descriptor[97]                         277.1, 314.9    release_1_0_1
==========  ======  ============  ============================================  ==============  =============

The figures were measured in func mode by the write step of the standalone
SDC (the step that make handoff-views runs) on the final database of
release_1_0_1, with the flow's extracted parasitics and one corner loaded
at a time. The standalone SDCs that make handoff-views packed from that
database name the same registers and arrivals in both modes, and they are
identical to the ones that flat timing of release_1_0_1 read. In release
1.0 the references were u_drain.assembly[1][128] and
u_tracker.snoop_line[27] for clk_core, and
u_cdc.u_mbist_acknowledge_sync.sync_stage[0] and
u_cdc.u_start_acknowledge_sync.sync_stage[5] for clk_fabric, at SS and FF
in turn.
A standalone SDC adds the reference register's late arrival to every
maximum input delay and its early arrival to every minimum input delay,
and takes them from the output delays in the same way. For example,
ret_data[99] has a maximum input delay of 355 ps and a minimum of 0 ps
against the mean arrival, so the standalone SDC of release_1_0_1 at SS
holds 893.4 ps (355 ps and 538.4 ps) and 467.3 ps.

Flat timing of both levels (make flat-timing) reads these standalone SDCs,
so its port paths count from the same reference registers and arrivals.
The mean over the registers of both levels would be another reference.
In top_07_west_channel the register nearest it was a partition register
with an early arrival of 283.5 ps at FF, 12 ps before that run's reference
register (295.5 ps), and func hold at FF then read -0.5 ps at
ret_data[183] in place of +11.5 ps.

At SS the block's clk_core registers of run release_1_0_1 lie between
490.4 and 515.1 ps behind the pin, and its port registers of both clocks
at most 16.7 ps from their clock's mean (18.4 ps at TT, 21.2 ps at FF),
after the clock branches of the channels east and west of the spine and
the ECO's 9 trims of the routed branches (own clock check).

7. Resets
=========

Each reset pin is asserted asynchronously and released through a
synchronizer in its own domain. Both clocks must run while a reset is
asserted, and each pin must be held low for at least 4 cycles of clk_core
and 4 cycles of clk_fabric, whichever is longer. Either pin may be asserted
alone, with the effects listed at the end of this section.

The logic behind a port leaves reset at the third edge of its domain's
clock at which the pin is sampled high. The first live cycle of each port
after each reset is given in the interface specification, section 12.3.
rst_core_n is also the reset of the slice's side of the request, return,
snoop and result ports. While it is low the slice must drop its credits,
forget its outstanding requests, and send no snoops and no returns.

The two reset pins are timed as asynchronous inputs, with one clk_core
period (909 ps, 5 ns in shift) from the pin to every register and no hold
check. What a reset of one domain alone does is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Inside the block
     - Seen at the ports and registers
   * - rst_core_n alone
     - Clears the tracker, return buffer, credits, drain, MBIST controller
       and lane pipelines, stops every stream and any MBIST run. The
       accumulator SRAMs keep their contents.
     - The register port stays live. STATUS.core_reset is 1 over the
       edges given in the interface specification, section 12.1.
       EVENT.aborted is set for every busy or pending stream,
       EVENT.mbist_refused for a requested or running MBIST, and START and
       MBIST_CTRL writes are ignored meanwhile. A result area of a stopped
       stream may hold some of its lines.
   * - rst_fabric_n alone
     - Returns the register unit to its reset values and cancels every
       pending start. A start that the core accepted but did not
       acknowledge is cancelled, and running streams and an MBIST run go on.
     - The slice ports are not affected. STATUS.busy is reloaded from the
       core within 4 clk_fabric cycles after the release, and streams that
       complete afterwards set EVENT.done.

The interface specification, sections 12.1 and 12.2, gives these rules in
full.

8. Port Budgets
===============

The delays outside the block are given below by interface, with the worst
slack that the block's final database leaves inside its budget. The
slack is measured from the flow's extracted parasitics with the block's own
constraints, port by port, by make handoff-views on the database of
release_1_0_1 (func mode). The minimum delay outside is 0 for every
port.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 12 11 11 11 19

   * - Interface
     - Ports
     - Pins
     - Budget, in and out
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Worst hold
   * - Request
     - req\_*
     - 47
     - 355 ps
     - +14.8 ps
     - +92.4 ps
     - +34.7 ps
     - req_ready
   * - Return
     - ret\_*
     - 519
     - 355 ps
     - +90.0 ps
     - +42.1 ps
     - +19.2 ps
     - ret_data[141]
   * - Snoop
     - snp\_*
     - 43
     - 400 ps
     - +104.4 ps
     - +95.2 ps
     - +33.0 ps
     - snp_addr[11]
   * - Result
     - res\_*
     - 554
     - 355 ps
     - +195.9 ps
     - +109.3 ps
     - +45.8 ps
     - res_ready
   * - Register port
     - ahb\_*
     - 95
     - 625 ps
     - +14.2 ps
     - +62.0 ps
     - +27.0 ps
     - ahb_hwdata[28]
   * - Scan
     - scan\_*
     - 33
     - 545 ps
     - +24.1 ps
     - +53.1 ps
     - +28.1 ps
     - scan_in[13] (SS), scan_in[9] (FF)
   * - Resets
     - rst\_*
     - 2
     - 909 ps to every register
     - +765.7 ps
     - none
     - none
     - \-

The register port, the request port and the scan outputs keep the least
setup margin (ahb_hrdata[12], req_ready and scan_out[3]). The request
port's setup margin fell from +78.1 ps in release 1.0 to +14.8 ps, at the
path from req_ready to u_tracker.request_line[2]. The return port keeps
the least hold margin, +19.2 ps at ret_data[141] at FF. The hold miss of
ret_data[99] in run top_03_route (-1.8 ps at SS) is gone. test_mode
reaches no timed path.

In shift every port has 3,000 ps outside, 60% of the 5 ns period, and the
scan ports keep 545 ps in func, 60% of the clk_core period, although they
carry no functional data. In shift the ports keep the hold slack of func
and at least +1,389.2 ps of setup (ahb_hrdata[12] at SS).


8.1 Flat timing
---------------

Flat timing reads both levels' final netlists and SPEF together, each
partition copy with its own instance path, and the block's standalone SDC
of each mode and corner (section 6.1). Its results on run release_1_0_1
are listed below.

=====  ======  ===========  ===========  =====================================
Mode   Corner  Setup WNS    Hold WNS     Worst hold endpoint
=====  ======  ===========  ===========  =====================================
func   SS      +13.9 ps     +42.1 ps     u_return.port_data[141]/D, from
                                         ret_data[141]
func   FF      +148.6 ps    +8.1 ps      u_drain.result_in[3][20]/D, from
                                         u_bucket3
shift  SS      +1,389.2 ps  +42.1 ps     u_return.port_data[141]/D, from
                                         ret_data[141]
shift  FF      +1,648.6 ps  +8.1 ps      u_drain.result_in[3][20]/D, from
                                         u_bucket3
=====  ======  ===========  ===========  =====================================

The worst hold path at FF starts at the partition's drn_result[20]
register in u_bucket3 and leaves it through its output buffer. The
sign-off, which times the partitions by their timing models, reads at
least +14.0 ps on that path. Within the partitions
g_lane[1].u_lane.l2_value[7]/SI keeps +9.6 ps at FF in every copy, as in
release_1_0. The setup WNS at SS is on the block's own path to
u_agen.address[0][36], and at FF on scan_out[0].

8.2 Partition port budgets
--------------------------

Each partition is built to budgets of 545 ps outside its pins at SS and
0 ps at FF, counted from the mean clk_core arrival at its own registers
(the specification, section 7). The table below gives what the block's
own logic takes of them in flat timing, the worst of the four copies, with
the copy's own mean arrival as reference (late at SS, early at FF). A
negative hold margin means that the block's side of the path takes more
hold than the budget assumes. The flat path through every such pin still
meets hold, and that is the requirement (make partition-budgets, run
release_1_0_1).

==============  ======  =======  ==============  ===========  ================
Interface       Dir     Pins     Outside at SS   Outside at   Flat slack
                                 (margin)        FF (margin)  (SS, FF)
==============  ======  =======  ==============  ===========  ================
Elements        input   4 x 146  311.5 (+233.5)  +42.6        +327.0, +45.8
Drain commands  input   4 x 15   264.7 (+280.3)  +57.3        +397.7, +74.0
BIST            input   4 x 13   283.3 (+261.7)  +50.3        +367.7, +61.4
Drain results   output  4 x 66   250.9 (+294.1)  -63.3        +456.4, +19.5
BIST results    output  4 x 4    80.2 (+464.8)   -43.1        +633.8, +25.3
Scan out        output  4 x 4    74.3 (+470.7)   -61.5        +589.6, +28.1
==============  ======  =======  ==============  ===========  ================

Figures are in ps. For an input the flat slack is the least over the
interface's pins. For an output it is the slack at the pin with the least
margin (u_bucket3/drn_result_valid at SS and u_bucket3/drn_result[22] at
FF for the drain results), and other pins of the interface can have less.
The least flat hold slack at a drain result pin is +8.1 ps, at
u_bucket3/drn_result[20] (section 8.1). The partition's reset input
reaches its synchronizer 206.5 ps after the block's rst_core_n pin, against
its 909 ps bound. The scan inputs come from the clk_fabric lockup latches
and are bounded as a crossing (at least +558.3 ps). scan_en is constant in
func mode, and test_mode and drn_format[2:0] reach no cell in the
partition.

9. Scan
=======

The block has 16 scan chains. Chain c runs from scan_in[c] through
61 or 62 clk_fabric flops of the block, then one lockup latch (a DLLx1 on
clk_fabric, transparent while clk_fabric is low), then chain c mod 4 of
partition u_bucket(c / 4), and then the block's own clk_core flops to a
flop that drives scan_out[c]. The clk_core count of each chain includes
its partition chain of 781 or 782 flops. The chains are listed below.

============  ===================  ========================  ===============
Chains        clk_fabric flops     clk_core flops            Total
============  ===================  ========================  ===============
0 to 4        62                   1,440 or 1,441            1,502 or 1,503
5 to 15       61                   1,441                     1,502
============  ===================  ========================  ===============

The chains hold 1,502 or 1,503 flops each (limit 1,600, balanced within
0.07%), each of the 11,530 scan flops outside the partitions is in a
chain, and every chain changes clock domain once, through its lockup latch
(scan check of release_1_0_1, as in release_1_0). The lockup latch of
chain 4 is a DLLx2 and the others are DLLx1. The scan shift simulation of
the final netlists shifts a pattern through every chain and compares it at
every scan output, and it passes (release_1_0_1).

The test pins are used as listed below.

==========  ===========================================================
Pin         Use
==========  ===========================================================
scan_en     1 during shift, 0 in functional mode. It is static, selects
            the scan input of every scan flop and is the test enable of
            every clock gate.
test_mode   1 for the whole of a scan test, 0 in functional mode. It
            reaches no logic and is kept for the slice's test controller.
scan_in     Chain inputs, timed from clk_fabric
scan_out    Chain outputs, timed from clk_core
==========  ===========================================================

Shift runs at 200 MHz with one tester clock on clk_core and clk_fabric.
The shift constraints hold scan_en at 1 by case analysis, so every scan
flop takes its scan input and no D pin is captured in shift. For that
reason they except hold on the paths between the two clocks that end at a
scan flop's D pin, the crossings' data pins among them. Paths within one
clock, the scan inputs and the lockup latches' D pins stay timed, so each
chain's own crossing is still checked. The standalone shift SDCs carry the
exception as lists of pins. With it, shift hold in the sign-off of
release_1_0_1 is +42.1 ps at SS, at u_return.port_data[141]/D from
ret_data[141], and +14.0 ps at FF, at the scan input of
u_return.slot_data[0][355]. Flat timing reads the same +42.1 ps at SS and
+8.1 ps at FF, at the D pin of u_drain.result_in[3][20], a path within
clk_core from partition u_bucket3 that stays timed in shift. Capture
cycles are not a timed mode.

10. MBIST
=========

The MBIST controller runs March C- with a solid and a checkerboard
background on all 16 register files in parallel at clk_core. Software runs
it over AHB with the register sequence below. Offsets are from the block's
base in the SoC's address map.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 68

   * - Step
     - Access
     - Register
     - Value and effect
   * - 1
     - read
     - STATUS, 0x008
     - busy[3:0], pending[7:4], mbist_busy[8] and core_reset[9] read 0. A
       busy stream or a pending start makes the core refuse the run, and a
       write while mbist_busy or core_reset is 1 is ignored.
   * - 2
     - write
     - IRQ_ENABLE, 0x010
     - Bits 8 and 9 set, if the end is to raise ahb_irq.
   * - 3
     - write
     - MBIST_CTRL, 0x014
     - 0x1 requests the run. STATUS.mbist_busy becomes 1 and MBIST_RESULT is
       cleared.
   * - 4
     - read
     - EVENT, 0x00C
     - Repeated, or on ahb_irq, until mbist_done[8] or mbist_refused[9] is 1.
   * - 5
     - read
     - MBIST_RESULT, 0x018
     - fail[15:0]. Bit 4p + l is 1 when the register file of lane l in
       partition p failed. 0 means that all 16 passed.
   * - 6
     - write
     - EVENT, 0x00C
     - 0x300 clears both MBIST events.

A fault-free run takes 2,585 clk_core cycles from the edge given in the
interface specification, section 10, to the first clk_fabric edge at which
EVENT.mbist_done is 1 (limit 3,000, testbench run mbist). The March
elements take 2,560 cycles and the crossings and the command pipeline the
rest. The mbist_fault run finds a stuck-at fault in each of the 16 register
files, reported in its own bit, and a coupling fault between neighbouring
words.

The testbench's two MBIST runs check the results listed below (make sim,
10 runs passing, and the sign-off's bench at both levels).

===========  ==========================================  ===================================
Run          Case                                        Checked result
===========  ==========================================  ===================================
mbist        fault-free runs from every start phase      2,585 or 2,586 cycles, both seen,
             (0 to 7) and next to fabric resets          MBIST_RESULT 0
mbist_fault  one stuck-at bit in each of the 16          MBIST_RESULT has exactly the
             register files in turn                      failing file's bit
mbist_fault  coupling fault (rising bit b of word i      exactly that file's bit
             sets bit b + 1 of word i + 1)
mbist_fault  neighbourhood fault, which only the         exactly the faulted files' bits
             checkerboard background finds, in all 16
             files at word 126 and in a random set
===========  ==========================================  ===================================

The run is refused, with EVENT.mbist_refused set and MBIST_RESULT left at
0, when a stream is busy or a start is pending in the core. Starts written
during a run wait until it ends. A core reset during a run stops it and
sets EVENT.mbist_refused. The register files' contents are not defined
after a run, which software never sees, because every stream initializes
its buckets first. The interface specification, section 10, gives the
MBIST operation in full.

11. Open Points and Estimates
=============================

Both levels pass the sign-off in release_1_0_1, and the points below are
open.

- The register file has a typical-only timing view, which every corner
  reads, with its own arcs derated by 10% early and late. Every
  figure on a register-file path, and the partition's timing views, which
  include those paths, are estimates. The functional register-file paths
  keep +385.3 ps of setup slack at SS on that view (bucket_07_outline,
  and the target checks of release_1_0 and release_1_0_1), against the
  60 ps that the specification asks.
- The timing models were written from the final database by
  write_timing_model and have not been compared with the flat netlist in
  the SoC's context. On the hold path of section 8.1 from u_bucket3 at
  FF, the sign-off, which reads the partition's timing model, gives at
  least 5.9 ps more slack than flat timing (release_1_0_1).
- The SPEF of both corners comes from one extraction with the kit's single
  set of rules, so the sign-off reads the same wire capacitance (91.5 pF
  in release_1_0_1) at SS and FF.
- The return port keeps the least hold margin, +19.2 ps at ret_data[141]
  at FF in release_1_0_1 (section 8), counted from the reference register
  of section 6.1. A slice register whose clock arrives more than 19.2 ps
  before that reference at FF, with no delay outside the block, fails hold
  there.
