=============================================
Release 1.1 functional ECO on the base top
=============================================

Release 1.1 is the base release's routed top with the sre_cdc fix as a
functional ECO. This run took the ECO stages of flow/sre_top_eco.mk
through the patch, the placement of the new cells, the incremental global
route and the timing report, on the base top that make top-layout built
from this tree's sources, and then, on the top of release 1.0.1, through
the detailed route, the timing repair, the final views and the sign-off.
Its build is release 1.1.

Inputs
------

The base top's files were copied into a folder of their own, which the
stages read through ``ECO_BASE``, and the partition's views, chain report
and GDS likewise::

    make eco-patch ECO_BASE=build/base/sre_top PARTITION_VIEWS=build/base/sre_bucket/views THREADS=4

=================  ================================================================
Base file          SHA-256
=================  ================================================================
6_final.odb        6fb0fc236c52448d6433e661a2635930f29529b7853d158ec77e8932538bf0d5
1_synth.v          4d963d0524488d1f0b0ee5544084137b81e7cadd9ccdcb23a5224689b3b608e1
6_final.v          825e4c87bf4f2185f3afd863f7c3a4560ce57a677159c56e60721f65f772e2e2
=================  ================================================================

The base's final stage had ended with rc=0, and its 6_final.odb is written
before the stage's extraction, so it keeps the router's patches. The
start was not compared with a hand-off manifest of the base release.

Patched sources and their tests
-------------------------------

make eco-src applied the three patches of eco/1.1 to the copy in
build/eco/src with no offset or fuzz. make eco-src-fault changed the mask
line of sre_cdc in a second copy, and the RTL patch was refused there::

    eco: eco/1.1/rtl.patch does not apply to build/eco/src_fault
    eco-src-fault: the changed copy is refused, as it must be

The simulations gave the following.

====================================  ===================  ===================
Run                                   Base RTL             Release 1.1 copy
====================================  ===================  ===================
Ten runs, RTL synchronizer            10 of 10 pass        10 of 10 pass
Late synchronizer, seeds 1 to 8       7 of 80 pass         80 of 80 pass
Fault patches of the assertions       (not run)            16 of 16 caught
Sign-off design and bench (copy)      (not run)            14 of 14, 14 of 14
====================================  ===================  ===================

The first failure on the base RTL is as in runs/cdc_late_sync.rst::

    workload      seed 1   FAIL BENCH FAIL workload, core cycle 3538: relation busy_falls_with_done,
    stream 2, fabric edge at 3215.935 ns: STATUS.busy[2] fell 1 fabric cycle(s) before EVENT.done[2] was set

make sim now runs the copy's 90 runs ahead of the base's ten, and passed.
The sign-off's design and bench checks ran with
``signoff run signoff/sre_top-eco.toml --only lock,design,bench``, and its
Verilator command compiled build/eco/src/rtl/sre_cdc.sv and sre_regs.sv.
The lock check had no locked folder to compare with in this checkout (N/A).

Cones
-----

The patched RTL was synthesized in 45 s. eco_cones.py compared it with the
base's synthesized netlist::

    eco_cones: 42 changed, 8 added and 0 removed endpoints, 147 new cells, 1 unnamed registers matched,
    7288 endpoints restructured with equal values

The 42 changed registers are u_regs.busy[3:0], start_pending[3:0],
start_request[3:0], event_flags[9:0], mbist_active, mbist_pending,
mbist_request and core_reset_status, and u_cdc.mbist_result[15:0]. The
added endpoints are the clock and data pins of u_cdc.busy_trailing[3:0].
These are the figures of the stand-in run top_09_eco_standin.

Patch and placement
-------------------

The stage now takes every fill and decap cell out before the global
route's incremental mode starts, and places fill again over the whole die
once the new cells are legalised. It took 2 min 52 s at 4 threads. The
record (reports/5_1_eco_patch_record.txt)::

    Endpoints given new cones: 46
    Cells added: 151 logic and flops
    Fill and decaps: 271 added, 110 changed in place
    Cells removed: 126
    Cells resized: 0
    New cells made faster: 14
    Base cells moved: 0
    Nets rerouted: 310
    Legalisation displacement: mean 0.62 um, largest 3.22 um

The four new flops joined clk_fabric leaves clknet_leaf_34 and 39 of the
spine tap, 1.0 to 1.5 um from their scan neighbours, and took places in the
chains ahead of u_regs.descriptor[101], [172] (two flops) and [305]. 34
new inputs moved to a nearer buffered copy of their signal. The top
counts 67,808 cells against the base's 67,783, with SLVT at 0.3% (185).

The sign-off's frozen and equiv checks ran on the patched database, given
as the ECO's final database in a scratch folder::

    signoff run signoff/sre_top-eco.toml --only frozen,equiv -D eco=build/eco_check \
        -D base=build/base/sre_top -D partition=build/base/sre_bucket -j 4
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  frozen       5 of 5 items passed, 96 s
            note: placement: frozen.except allows 126 changes

=============================  ==========  ===========
Figure (frozen check)          Stand-in    Base top
=============================  ==========  ===========
Cells added                    151         151
Cells removed                  126         126
Cells resized                  0           0
Cells moved                    0           0
Nets rerouted                  286         285
=============================  ==========  ===========

The project's scan check traced the patched database (make
top-check-scan with the ECO's database and partition chain report)::

    coverage       pass 11534 of 11534 scan flops in a chain, 0 outside
    balance        pass lengths 1502 1502 1503 1503 1502 1502 1502 1502 1502 1502 1502 1502 1505 1503 1502 1502,
                   spread 3 flops (0.20%), limit 5%
    SCAN CHECK PASS

Chain 12 took three of the new flops and chain 13 one.

Equivalence proved all 637 outputs and the next state, clock and reset of
all 11,538 registers equal to the new netlist, with scan_en at 0.

Timing
------

Timing is on placement parasitics, the only estimate that the new nets
have before routing, for the base and for the patched database in the
same session.

==============================  ================  ================
Figure                          Base              Patched
==============================  ================  ================
Setup, SS                       +18.4 ps          +18.4 ps
Hold, FF                        +9.3 ps           +9.3 ps
Setup at the 46 endpoints, SS   \-                +37.0 ps
Hold at the 46 endpoints, FF    \-                +46.0 ps
Electrical misses, SS           0                 0
==============================  ================  ================

The worst setup path of both is the base's u_dispatch.elem_data[398] to
scan_out[7]. At the new cones the worst path is ahb_hwdata[0] into
u_regs.start_request[0] (+37.0 ps), after one round moved 14 new cells
one threshold flavour faster::

    ECO: round 1, 14 new cells one flavour faster, setup 18.4 ps, hold 9.3 ps

Detailed route
--------------

make eco-route ran on the base of release 1.0.1 at 14 threads (make -o
on the base's final database and synthesized netlist, whose stamps the
merged route repair rules had touched). The stage made the patch again
in its own session and routed the changed nets beside the base's wires.
The first pass swept the whole die and left 2,428 markers, and the
seventh left none (2,428, 320, 225, 25, 6, 6, 0), in 18 minutes with a
peak of 29.9 GB. The router reported 510,767 um of wire, against 502,902
um in the base, which was not traced to its nets.

The stage then stopped before writing its database::

    Error: eco_function.tcl, 772 invalid command name "repair_route_markers"

The route repair's in-process step had been replaced by rounds in their
own processes on the same day, and this script still called the old
procedure. It now calls stop_on_route_markers, as the other ECO stages
do. Run again with that change, the route gave the same marker counts
pass by pass and the same wire length, read 0 markers and wrote
build/sre_top_eco/5_route.odb (rc 0).

Start against the base release
------------------------------

The stages from the detailed route on read build/sre_top, the build of
release 1.0.1 (run top_08_padded_rebuild). Its final files have the
hashes that the release's manifest (runs/release_1_0_1_manifest.txt)
gives for the packed top, and its database and synthesized netlist those
of the table above.

==================  ================  =========================
Base file           SHA-256 (start)   Manifest of release 1.0.1
==================  ================  =========================
6_final.gds         e5562a4efa775391  e5562a4efa775391
6_final.v           825e4c87bf4f2185  825e4c87bf4f2185
6_final_slow.spef   c2b17e126d28bb0b  c2b17e126d28bb0b
==================  ================  =========================

The ECO stages ran with ``make -o build/sre_top/6_final.odb -o
build/sre_top/1_synth.v`` at 6 threads (14 for routing), since the merged
route repair rules had touched the base's route stamp and make would
otherwise have built the base again from its detailed route.

Timing repair on the routed database
------------------------------------

Extracted, the routed ECO read setup -176.1 ps at SS on 48 endpoints,
hold +14.0 ps and 72 electrical misses. Every failing path ran through the
new cones into u_regs.event_flags and u_regs.start_request, for example::

    ahb_hwdata[9] -> ... eco_109671/Y (AO21x1_ASAP7_75t_R)  21.7 fF  341.8 ps slew  184.2 ps
                     eco_109672/Y (OAI21x1_ASAP7_75t_R)               136.3 ps
                     eco_109675/Y (OA21x2_ASAP7_75t_R) -> u_regs.event_flags[9]   slack -176.1 ps

The same endpoint read +57.4 ps on placement parasitics. The register unit
has no free sites near its flops, so the legaliser put many of the new
cells in the east channel at y = 106 to 109 um, 20 to 44 um from their
loads (runs/sre_top_eco_area.png), and the x1 cells that drive those nets
read far slower once routed than the placement estimate gave.

The top's ECO stage (eco.tcl and eco_route.tcl) repaired them without a
change to the flow:

==================================  ===========  ===========  ============
Figure                              Routed       After swaps  After splits
==================================  ===========  ===========  ============
Setup, SS                           -176.1 ps    +12.4 ps     +12.1 ps
Hold, SS and FF                     +14.0 ps     +14.0 ps     +14.0 ps
Electrical misses                   72           19           0
==================================  ===========  ===========  ============

::

    ECO: pass 1 round 1, 44 setup paths, 90 cells one flavour faster, setup 9.2 ps
    ECO: 108 threshold swaps, setup 12.4 ps at slow, hold 14.0 ps at slow and fast, 19 electrical misses
    ECO route: 12 buffers on 12 nets
    ECO route: 24 nets routed again
    ECO route: rerouted, setup 12.1 ps at slow, hold 14.0 ps at slow and fast, 0 electrical misses

Of the 108 swaps, 57 were on new cells and 51 on base cells (63 to LVT,
45 to SLVT). One clock buffer of the west branch was trimmed, as in the
base's ECO. The load splits put 12 BUFx6f on nets of the new cones and of
the event flags. The detailed route of the 24 nets went from 627 markers
after its first pass to 0 after its sixth, in 21 minutes at 14 threads
with a peak of 31.0 GB (509,486 um of wire, 753,021 vias). The stage took
43 minutes in all.

The final stage then wrote the views in 7 minutes: setup +12.6 ps at SS,
hold +14.0 ps at FF, 67,820 cells (SLVT 230, 0.3%).

The routed picture of the ECO's area (runs/sre_top_eco_area.png, make
eco-layout) shows M2 to M5 around the 163 cells that the base does not
have, drawn as dark boxes: a group in the spine beside the register unit
and a row in the east channel.

Own checks
----------

The ECO's own checks ran with make eco-checks-layout and make
eco-checks-signed (the partition's final files given as built with
``ECO_CHECK_FLAGS``, since the merged route rules had touched its route
stamp as well).

================================  ============================================
Check                             Result
================================  ============================================
Top scan check                    pass, 16 chains of 1,502 to 1,505 flops
                                  (spread 0.20%), 11,534 scan flops
Top shift simulation              pass, and its broken-chain case fails
Top clock check                   pass at SS, TT and FF; partitions -0.2 to
                                  +8.9 ps from the top's mean; port spread
                                  17.2, 18.1 and 21.4 ps
Target checks                     pass (SLVT 0.3%, 230 of 67,820; IR split
                                  2.056% and 2.288% of 3%; register-file
                                  paths +385.3 ps as an estimate;
                                  utilization; snoop)
Flat timing, func and shift       pass at SS and FF: setup +12.2 ps (func
                                  SS), hold +7.6 ps (FF, u_drain.result_in
                                  [3][20], as in the base)
Partition port budgets            pass; drain results, BIST results and scan
                                  out over their 0 ps hold budget at FF by
                                  63.7, 43.7 and 61.3 ps, with flat slack of
                                  +19.1 to +28.2 ps
Four-state simulation             pass at both levels
================================  ============================================

Sign-off
--------

``signoff run signoff/sre_top-eco.toml --record -j 8 --out
build/signoff/sre_top-eco`` took 30 minutes::

    PASS  frozen       5 of 5 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 506 s
    PASS  mutants      2 of 2 items passed, 1703 s
    PASS  rtl          6 of 6 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 1802 s
    SIGNOFF PASS sre_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure (sign-off)               Release 1.0.1       Release 1.1
==============================  ==================  ==================
Setup, SS                       +13.9 ps            +12.2 ps
Hold, FF                        +14.0 ps            +14.0 ps
Port skew clk_core, SS/TT/FF    12.3, 18.4, 21.2    12.2, 18.1, 21.4 ps
Worst slew, SS                  \-                  298.7 ps (eco_109687/B)
Static IR drop, VDD, VSS        1.717%, 1.960%      1.717%, 1.960%
Power (workload, TT)            256.53 mW           256.56 mW
Wire length                     502,902 um          509,486 um
Cell area                       9,501.9 um2         9,506.2 um2
Synthesized cells               61,412              61,722
Mutants, all and control        30 of 30, 19 of 20  30 of 30, 19 of 20
Coverage, lines and branches    100%, 100%          100% of 1,061, 100% of 365
==============================  ==================  ==================

The worst setup path is ahb_hwdata[2] into u_regs.descriptor[617], which
the ECO did not change. The control mutant that survived is 104 (a stuck
term of u_sram's bist_busy), where the base's survivor was 105; the draw
follows the sources, which differ. The frozen check counted the changes
against the base's final database:

=============================  ===========
Figure (frozen check)          Release 1.1
=============================  ===========
Cells added                    163
Cells removed                  126
Cells resized                  51
Cells moved                    0
Nets rerouted                  680
=============================  ===========

The resized cells are the base cells of the threshold swaps. The stages
routed 310 nets in the patch and 24 in the load splits, and the router
rewired others beside them; the 680 were not traced net by net, nor was
the growth of the wire by 6,584 um over the base's.

``signoff run signoff/sre_top-eco.toml --release -j 8 --out
build/signoff/sre_top-eco_release`` on the same build took 31 minutes::

    SIGNOFF PASS sre_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition was not built again for this release: its database, views
and sign-off are those of release 1.0.1. A clean-checkout build of the
landed flow on the same machine (partition at 4 threads, 10 for routing)
gave the partition's route and final databases, netlist, abstract and
three Liberty views with the same hashes, and GDS and SPEF that differ
from release 1.0.1's only in their write date.

Hand-off
--------

``make handoff-views`` (its default top is now the ECO's build) packed
both levels in 33 minutes, rc 0. Every standalone SDC check read 0.000 ps
of difference at every port and in every internal figure, and the top
LEF's pin order check passed (1,296 signal pins in the frozen order). The
manifest is runs/release_1_1_manifest.txt. Against release 1.0.1's, by
hash:

=================================================  ========
Files                                              Hash
=================================================  ========
Top GDS, netlist, SPEF of SS and FF                changed
Top Liberty of SS, TT and FF                       changed
Top standalone SDCs, func and shift, SS and FF     changed
Top port slack                                     changed
Top LEF                                            same
Every partition file (12)                          same
=================================================  ========

The top's least port slack is +12.2 ps for setup at SS (ahb_hwdata[2],
+14.2 ps in release 1.0.1) and +20.3 ps for hold at FF (ret_data[141],
+19.2 ps).

Not run
-------

The ECO and final stages of this build were run once. Release 1.1 was not
built by one make signoff from a clean checkout: the base is release
1.0.1's build, and the ECO stages ran from it in the steps above, started
with make's -o on the base files. The clean-checkout make signoff of the
landed commit is not finished (see the README).
