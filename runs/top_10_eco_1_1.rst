===========================================================
Release 1.1 functional ECO on the base top, to global route
===========================================================

Release 1.1 is the base release's routed top with the sre_cdc fix as a
functional ECO. This run took the ECO stages of flow/sre_top_eco.mk
through the patch, the placement of the new cells, the incremental global
route and the timing report, on the base top that make top-layout built
from this tree's sources. The detailed route was not run, so the run
stops short of a routed database.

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

Not run
-------

The timing repair on the routed database, the final views, the GDS and
picture of the ECO's area, the clock check and shift simulation of the
ECO and the sign-off of release 1.1 were not run. Extracted timing of the
ECO is therefore not known.
