=============================================
Functional ECO on a stand-in for the base top
=============================================

The ECO stages of flow/sre_eco.mk were run on a stand-in for the base
release's top: the routed top of the current flow (run
top_08_padded_rebuild's flow, the placement that the base release will
have), with its synthesized netlist and partition views. The new RTL is
the sre_cdc fix of release 1.1. The run was made with
``ECO_BASE`` pointing at the stand-in's folder and ``THREADS=3``::

    make eco-patch ECO_BASE=<stand-in> PARTITION_VIEWS=<stand-in>/partition_views THREADS=3

Cones
-----

The new RTL was synthesized twice (52 s the first time), and both
netlists were identical. eco_cones.py compared its 11,534 registers, the output ports
and the partition inputs with the base's netlist. The mapper had
restructured the cones of 7,330 endpoints, although only sre_cdc changed.
Of those, 7,288 gave equal values over 8,192 patterns, with every
register output, port and partition pin driven alike in both netlists
and biased towards 0 and 1 in six of eight batches, and were left as
they were. The sign-off's equiv check then proved the patched netlist
equal to the new one, so none of them was a real change.

The registers whose next state changed are listed below, with the
sre_cdc signals of the fix that their RTL reads.

=================================  =====  =====================================
Registers                          Count  Changed sre_cdc outputs that they read
=================================  =====  =====================================
u_cdc.busy_trailing[3:0]           4      (new flops)
u_regs.busy[3:0]                   4      done_event, busy_end_event,
                                          core_reset_seen
u_regs.start_pending[3:0]          4      core_reset_seen
u_regs.start_request[3:0]          4      core_reset_seen
u_regs.event_flags[9:0]            10     done and MBIST events,
                                          core_reset_seen
u_regs.mbist_active                1      MBIST events, core_reset_seen
u_regs.mbist_pending               1      core_reset_seen
u_regs.mbist_request               1      core_reset_seen
u_regs.core_reset_status           1      core_reset_seen
u_cdc.mbist_result[15:0]           16     mbist_done_event (inside sre_cdc)
=================================  =====  =====================================

Their new cones hold 147 cells. Cone boundaries are register outputs,
ports, partition pins and base nets whose structure is exactly that of
the new netlist (33 such nets).

Patch and placement
-------------------

The following figures are from the patch stage's record
(reports/5_1_eco_patch_record.txt) and from the sign-off's frozen check
on the patched database.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Endpoints given new cones      46
Cells added                    151 (147 gates, 4 scan flops), 139 RVT
                               and 12 LVT
Cells removed                  126 (dead cells of the old cones,
                               9 of them repair buffers)
Cells resized                  0 (14 new cells one flavour faster)
Base cells moved               0
Fill                           1,470 fill and decap cells cleared around
                               the targets, 1,161 put back as they were,
                               375 new ones in the gaps left
Legalisation displacement      mean 0.64 um, largest 3.62 um
Nets rerouted                  311 by the stage's count, 286 by the
                               frozen check's
Stage time                     3 min 9 s to 3 min 44 s (3 threads)
=============================  ==========================================

The four busy_trailing flops joined the clock leaves of the
u_regs.descriptor flops next to them (clknet_leaf_34, 35 and 39 of the
clk_fabric spine tap) and took places ahead of those flops in chain 12.
The project's scan check traced the patched database: 11,534 of 11,534
flops in 16 chains, chain 12 at 1,506 flops, spread 4 flops (0.27%).

The first patch placed new inputs on the root nets of buffered signals.
The fabric reset's net then read 402 ps of slew and ahb_hwdata[2] -19.8
ps of setup. The stage now moves each new input onto the nearest copy
that the base's own buffers make (34 inputs). Its first form also
counted the new buffers' outputs as copies, which closed five loops
through eco_078410 and four other new buffers. The sign-off's equiv check
reported them, with 27 registers differing, and passed once only the
base's buffers counted.

Timing
------

The table below gives slack on placement parasitics, for the base and for
the patched database, with the same constraints (func, scan enable free)
and the incremental global route's changes not counted.

============================  ===========  ===========  ===========
Figure                        Base         Patched      New cells
                                                        swapped
============================  ===========  ===========  ===========
Setup, slow                   +3.3 ps      -13.2 ps     +3.3 ps
Setup violations              0            10           0
Hold, slow                    +22.2 ps     +22.2 ps     +22.2 ps
Hold, fast                    +9.3 ps      +9.3 ps      +9.3 ps
Slew and load misses          0            0            0
============================  ===========  ===========  ===========

The ten setup misses ran from ahb_hwdata[0] through the new cone into
u_cdc.mbist_result, whose load now depends on the masked MBIST done
event, with the synthesized x1 gates unrepaired::

    eco_078391/Y (AND3x1_ASAP7_75t_R)     slew 104.2   delay 79.6
    eco_078687/Y (NAND2x1_ASAP7_75t_R)    slew 108.6   delay 95.1
    u_cdc.mbist_result[5]/D                            slack -13.2 ps

The stage now moves the new cells on every failing path one threshold
flavour faster, in rounds on placement parasitics, and keeps base cells
as they are. One round of 14 swaps cleared all ten, and the worst path is
the base's own again (+3.3 ps).

Extracted, the stand-in itself reads setup -69.5 ps at slow on
scan_out[1] (-10.3 ps on scan_out[0]), hold +14.3 ps at fast and 29 slew
misses, which are run top_08_padded_rebuild's open misses. The stand-in
is therefore no signed-off start.

Sign-off checks on the patched database
---------------------------------------

``signoff run signoff/sre_top.toml --only frozen`` and ``--only equiv``
were run with eco_base set to the stand-in and files.odb set to the
patched database:

- frozen: PASS, 5 of 5 (placement, pins, pin order, outline), figures
  cells_added 151, cells_removed 126, cells_resized 0, cells_moved 0,
  nets_rerouted 286. A first run with the 309 changed fill cells among
  the exceptions failed, since the check leaves fill out and fails on an
  exception that matches no change.
- equiv: PASS, 6 of 6 against the new synthesized netlist, in 26 s.

Detailed route
--------------

The route stage was started twice on the patched database, at 3 threads
(another OpenROAD run on the machine held more than 8 GB), and neither
run finished.

- The first run gave the router the base's guides with the new ones. It
  read 671,899 guides, assigned tracks to 541,253 wires, the whole die,
  and had 822 markers at 30% of its first pass, at 22.3 GB. It was
  stopped there, since it was routing every net again.
- The second run cleared the guides of the 68,458 nets that keep their
  wires, so that the router read 9,628 guides for the 311 changed nets
  and assigned tracks to 6,784 wires. Its first pass still worked over the
  whole die at the same memory (22.3 GB), with 1,000 markers at 30% and
  1,661 at 60%, 11 min 46 s into the pass. The run was then ended by
  SIGTERM from outside the stage, after the machine's OOM killer had
  stopped another layout run (27.7 GB) beside it.

Whether the markers lie on the changed nets or on base wires beside the
new cells was not seen. Pin access took 8 min at 3 threads in both runs.

Not run
-------

The detailed route did not finish, so the threshold-swap repair of the
top's ECO script, the final stage, the GDS, extracted timing after the
ECO and the routed picture of the ECO's area are not available. The
frozen and equiv figures above are of the patched, globally routed
database.

Later changes
-------------

The stages were restructured for release 1.1 (run top_10_eco_1_1). The
base top is the one that this tree's make top-layout builds, with no
worktree, the patch stage is flow/sre_top/eco_function.tcl in
flow/sre_top_eco.mk, and its route stage makes the patch again in its own
session and routes without clearing guides, in the order of the top's
own ECO route. The fill is taken out and placed again over the whole die.
