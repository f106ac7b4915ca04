=====================================================
Clean-checkout build of the landed flow, both levels
=====================================================

This run builds commit 492ce11, the flow that release 1.1 was made with,
from an empty build tree in a clone of its own on the same machine, at
the pinned thread counts (partition 4, detailed route 10; top 6). The
partition's layout and the top's synthesis ran side by side, then the top
up to global route. It was started beside the release 1.1 ECO stages and
sign-off, so its stages ran on a shared machine, niced, and the
partition's detailed route was held stopped for the 25 minutes of the
ECO's reroute to keep memory free.

Partition
---------

Every stage database and view has release 1.0.1's hash, except the GDS
and SPEF, which carry their write date (the GDS in its library and
structure headers, the SPEF in its \*DATE line). With those dates zeroed
both are equal to release 1.0.1's.

==================  ================  ================
File                Clean checkout    Release 1.0.1
==================  ================  ================
1_synth.v           dbe75aec1b81      dbe75aec1b81
4_place.odb         dff9260b606d      dff9260b606d
5_clock.odb         fe5b243712c0      fe5b243712c0
5_1_global_route    2cb11dd2219c      2cb11dd2219c
5_route.odb         98f8c83bfb1d      98f8c83bfb1d
6_final.v           20dd858312d8      20dd858312d8
sre_bucket.lef      c3fbbbb22758      c3fbbbb22758
Liberty SS, TT, FF  same three        same three
6_final.gds         2fedf0bef45f      841f42430073
6_final.spef        76587782231a      37460e134a00
==================  ================  ================

The partition's detailed route took 32 markers into its last passes and
left none, as in release 1.0.1.

Top
---

Synthesis, scan insertion, floorplan, power grid, placement and stitch
wrote release 1.0.1's databases. The clock stage did not::

    5_clock.odb   clean eb5bbcc2c9a3271e   release 1.0.1 1e52040756ee84a2

Its log is the release's line for line up to the mirroring that ends the
stage's last legalisation::

    release 1.0.1   [INFO DPL-0020] Mirrored 27966 instances
    clean           [INFO DPL-0020] Mirrored 27965 instances
    both            [INFO DPL-0022] HPWL after           421534.1 u

A dump of every instance's master, place and orientation from both
databases differs in one line: hold buffer hold12786 (BUFx2_ASAP7_75t_R at
264.438, 2.700 um, in the south strip) is MY in release 1.0.1
and R0 here. The HPWL after mirroring is the same to 0.1 um, so the
mirroring gains nothing on that cell either way, and optimize_mirroring
broke the tie differently in the two runs. The inputs, the thread count
and the tool were the same. The cause inside the tool was not found, and
the flow was not changed, since the release's layout depends on it.

In run top_08_padded_rebuild the same stage, run a second time from the
same database, wrote the same database, so the mirroring decided alike in
two runs and differently in a third. A probe ran optimize_mirroring six
more times, in processes of their own at 1 and 6 threads, on release
1.0.1's clock database: each run mirrored the same 3,928 further cells,
hold12786 among them (MY to R0), and reached the same HPWL (421,336.8 um),
so the difference was not reproduced and its cause is not known. The
mirroring is not at a fixed point after one call, which the stage does
not rely on. The top's stages from the clock tree on are therefore not
known to repeat.

The global route that followed differed from release 1.0.1's by 2 pin
vias and one track of M2 and M3 usage in its congestion report. Its
timing and repairs read the same figures at every step (1,500 hold
buffers, setup +16.9 ps and hold +31.3 ps after repair on the stage's
estimate), and it wrote a different database (5eb5ac3b7797f214 against
a02fe5f925db6daa).

The detailed route then took a path of its own, and reached 0 markers
after 10 passes where release 1.0.1 needed 9, in 38 minutes at 14 threads
with a peak of 27.0 GB:

==============  ===========================================================
Build           Markers after each pass
==============  ===========================================================
Release 1.0.1   26,784  5,037  3,852  224  40  13  6  6  0 (pass 9)
Clean checkout  26,650  5,216  4,018  267  32  24  11  10  10  0 (pass 10)
==============  ===========================================================

It wrote 502,843 um of wire and 749,553 vias (502,796 um and 749,067 in
release 1.0.1). No marker stood after the last pass, so the route repair
rounds had nothing to act on.

The top's ECO stage found setup +11.3 ps after 56 threshold swaps (50
in release 1.0.1) with 28 slew misses left, split the loads of 12 nets
among 23 buffers and routed 35 nets again (434 markers after the first
pass, 0 after the sixth). Its final database read setup +12.8 ps at SS
and hold +13.8 ps at FF on the stage's own extraction, with 67,788 cells
(SLVT 184), against +13.7 ps, +14.0 ps and 67,783 cells in release 1.0.1.
make top-layout ended with rc 0 (GDS and picture written) at 18:49.

make signoff-bucket (run beside the top's layout) and make signoff-top
then ran their checks on this build. The partition's sign-off with
--record gave SIGNOFF PASS, 27 checks (its lock check is not applicable
in a clone that has no locked folder beside it), and wrote the same 17
figures as release 1.0.1. At the top, the scan check, the shift
simulation and its fault case and the clock check at SS, TT and FF passed
(partitions -1.0 to +8.8 ps from the top's mean, port spread 15.9, 19.2
and 20.6 ps), and the sign-off with --record gave::

    SIGNOFF PASS sre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure (sign-off)               Release 1.0.1       Clean checkout
==============================  ==================  ==================
Setup, SS                       +13.9 ps            +14.9 ps
Hold, FF                        +14.0 ps            +13.8 ps
Port skew clk_core, SS/TT/FF    12.3, 18.4, 21.2    13.2, 19.2, 20.6 ps
Static IR drop, VDD, VSS        1.717%, 1.960%      1.717%, 1.960%
Power (workload, TT)            256.53 mW           256.53 mW
Wire length                     502,902 um          502,995 um
Mutants, all and control        30 of 30, 19 of 20  30 of 30, 19 of 20
==============================  ==================  ==================

The target checks, flat timing in func and shift at SS and FF (hold
+9.4 ps at FF), the partition port budgets and four-state simulation of
both levels then passed, and make signoff-top ended with rc 0 at 19:50.
So the base release rebuilds from a clean checkout to sign-off with every
own check passing, though not byte for byte. This is not yet the whole
make signoff: it was run as make top-layout beside make signoff-bucket,
then make signoff-top, after the first make signoff had been stopped to
let the two run side by side, and the release 1.1 ECO was not built on
this base. The build folder is kept for the rest of the run.
