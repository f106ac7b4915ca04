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

The top's global route and later stages are given below as far as they ran.
