=========================================================
make signoff from a clean checkout, both levels and ECO
=========================================================

This run is ``make signoff`` in a clone of its own, beside the locked
folder so that the lock check applies, with an empty build tree, on a
machine started afresh with an empty build cache. It started at commit
ab91a3c, and the clone was fast-forwarded to commit 0b89cc7 while the
partition was laid out. The commits between change documents, the ECO's
document patch, the pending list and the CI targets, none of which a
layout stage reads. The layouts ran at the pinned thread counts
(partition 4, detailed route 10; top 6, detailed route 14).

Partition
---------

Every stage database and view has release 1.0.1's hash, as in run
top_11_clean_checkout, and the GDS and SPEF differ from it only in their
write dates. The detailed route took 18 minutes. The scan check, the
shift simulation and its fault case and the clock check passed, and the
sign-off with --record gave SIGNOFF PASS with 28 checks, the lock check
among them, and release 1.0.1's 17 figures.

Top
---

The top wrote release 1.0.1's databases from its stitch to its final
stage. This time the clock stage's last mirroring left hold buffer
hold12786 at MY, as in release 1.0.1, where run top_11_clean_checkout had
left it at R0::

    [INFO DPL-0020] Mirrored 27966 instances
    [INFO DPL-0022] HPWL after           421534.1 u

The stage databases are listed below (first 16 hex digits of SHA-256).

==================  ================  ==============  ==========
Stage               This run          Release 1.0.1   Time
==================  ================  ==============  ==========
placement           c15f370c4d1476f4  13c36785b61fcb5b  16 min
scan stitch         112c008541653a6b  same            1 min
clock tree          1e52040756ee84a2  same            47 min
global route        a02fe5f925db6daa  same            14 min
detailed route      b0439d9020696248  same            36 min
final, 6_final.odb  6fb0fc236c52448d  same            37 min
final, 6_final.v    825e4c87bf4f2185  same
==================  ================  ==============  ==========

The placement database's hash differs from the one that run
top_08_padded_rebuild recorded, while the stitch that reads it writes the
same database. The two placement databases were not compared. The final
row's time covers the ECO stage's threshold swaps, its load splits and
their reroute, and the final views.

The detailed route gave release 1.0.1's marker counts after every pass
(26,784, 5,037, 3,852, 224, 40, 13, 6, 6, 0). The top's sign-off with
--record gave::

    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with release 1.0.1's figures (setup +13.9 ps at SS, hold +14.0 ps at FF,
port skew 21.2 ps, 502,902 um of wire, 749,342 vias, 67,783 cells). The
scan check (chains of 1,502 and 1,503 flops), the shift simulation and
its fault case, the clock check at SS, TT and FF (partitions -0.3 to
+9.1 ps from the top's mean, port spread 16.7, 18.4 and 21.2 ps), the
target checks, flat timing in func and shift at SS and FF (setup +13.9
ps), the partition port budgets and four-state simulation passed.

ECO
---

The ECO's layout was built by ``make eco-layout`` at the top's pinned
counts in the same clone while signoff-top's checks ran, with the make
signoff process held (SIGSTOP) so that it did not reach signoff-eco
before that layout was done. The first attempt was killed by the kernel's
out-of-memory handler in the ECO's detailed route (28.5 GB), which ran
beside the top's sign-off; the machine has 48 GB::

    Out of memory: Killed process 10336 (openroad.bin) total-vm:29478664kB, anon-rss:28501100kB

It was started again from the patch stage once the top's sign-off had
ended, and ran beside the top's flat timing without trouble. make signoff
then went on and found the ECO's layout up to date.

The ECO repeated release 1.1. Its cone copy found 42 changed and 8 added
endpoints with 147 new cells, its route gave run top_10_eco_1_1's marker
counts (2,428, 320, 225, 25, 6, 6, 0), and the repair read setup -176.1
ps on the routed ECO, 108 threshold swaps then brought it to +12.4 ps,
and the load splits and their reroute followed as in that run. The final
netlist has release 1.1's hash (1ef53cee3bef4d9f), and both SPEF files
equal release 1.1's once their DATE lines are set back to the release's
(15:24:39 and 15:25:00 on 2026-12-24). The GDS was not compared, since
its headers carry the write date.

make signoff then ran the ECO's simulations (eco-src-fault, eco-sim with
10 of 10 and 80 of 80 late runs, eco-sim-status-faults), its own checks
and its sign-off with --record::

    SIGNOFF PASS sre_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +12.2 ps at SS, hold +14.0 ps at FF and port skew 21.4 ps. The
scan check, shift simulation and its fault case, clock check, target
checks, flat timing, partition budgets and four-state simulation passed on
the ECO, and make signoff ended with rc 0, so this run gives SIGNOFF PASS
at every level with every own check passing.
