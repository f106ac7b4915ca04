=====================================
Continuous integration of release 1.1
=====================================

Release 1.1 is the base release's RTL with the patches of eco/1.1, which
make eco-src applies to a copy in build/eco/src. Up to commit ab91a3c,
make ci ran the sign-off's lock, design, bench, coverage and mutants checks
on signoff/sre_bucket.toml and signoff/sre_top.toml, the partition through
global placement, and the early checks, all on the base RTL. Nothing in it
applied the patches or simulated the patched copy. A landing that broke a
patch, or whose patched copy lost the sre_cdc fix, therefore met no check
in CI, since the base RTL is expected to carry the defect.

make ci now has a group ci-eco. It runs make eco-src, which fails when a
patch does not apply exactly, then ``signoff run signoff/sre_top-eco.toml
--only lock,design,bench,coverage,mutants`` (build/so/ci_top_eco), then make
eco-sim. The late synchronizer runs of make eco-sim stand in for the
sign-off's bench on release 1.1 (pending row bench_late_sync), and the ten
runs on the RTL synchronizer come with them. The sign-off and make eco-sim
both run when one of them fails. make ci runs its four groups under
make -k and fails when any group failed. ci-early still waits for ci-flow,
whose placed partition it reads. In the runs below a failing partition
sign-off in ci-function still stopped the top's. After them ci-function
was changed to run both sign-offs and fail at the end, which the final
.ci/run of the landing exercised only on passing checks.

Runs
----

Each run is .ci/run in a fresh clone with an empty HOME (``env -i
HOME=$(mktemp -d) PATH=$PATH bash .ci/run``), at nice 5, on the machine
that a layout run shared. The two bad landings are one commit each on top
of commit 337077c.

=======================================  ======  ==============================  ============
Clone                                    Exit    First failing step              Time
=======================================  ======  ==============================  ============
Commit 337077c                           0       none                            14.5 min
Patch no longer applies                  2       ci-eco, make eco-src            9.8 min
Release 1.0's sre_cdc in patched copy    2       ci-eco, make eco-sim-late-sync  14.7 min
=======================================  ======  ==============================  ============

On commit 337077c every group passed. The sign-off of release 1.1 gave
bench 14 of 14, lines and branches 100%, and mutants 30 of 30 and 19 of 20
in control logic, and make eco-sim passed 10 of 10 runs and 80 of 80 late
runs. The times of the groups, read from the dates of their reports and
logs, are below.

==========================  ===========================================  =======
Group                       Steps                                        Time
==========================  ===========================================  =======
ci-function                 sign-off checks, partition and top           4.7 min
ci-eco                      eco-src, sign-off checks, eco-sim            4.7 min
ci-flow                     partition to global placement, floorplan     3.1 min
ci-early                    early checks, placed partition and top       2.1 min
==========================  ===========================================  =======

Patch that no longer applies
----------------------------

The landing changed the comment above ``core_reset_stretch`` in
rtl/sre_cdc.sv ("Core reset seen in the fabric" to "Core reset as seen in
the fabric"), a context line of the first sre_cdc hunk of eco/1.1/rtl.patch.
The design is unchanged, and ci-function, ci-flow and ci-early passed.
ci-eco stopped at make eco-src::

    patching file rtl/sre_cdc.sv
    Hunk #1 FAILED at 137.
    1 out of 4 hunks FAILED -- saving rejects to file rtl/sre_cdc.sv.rej
    patching file rtl/sre_regs.sv
    eco: eco/1.1/rtl.patch does not apply to build/eco/src
    make[1]: *** [flow/sre_top_eco.mk:59: build/eco/src/design.json] Error 1
    make[1]: Target 'ci-eco' not remade because of errors.
    make: *** [signoff/signoff.mk:17: ci] Error 2

Release 1.0's sre_cdc in the patched copy
-----------------------------------------

The landing removed the four sre_cdc hunks from eco/1.1/rtl.patch and kept
the sre_regs hunk, so every patch applied and the copy's sre_cdc was the
base's. The base groups passed. In ci-eco the sign-off of
signoff/sre_top-eco.toml passed all five checks on the copy, with bench 14
of 14, lines and branches 100%, mutants 30 of 30 and 19 of 20 in control
logic, and make eco-sim-rtl passed 10 of 10. make eco-sim-late-sync failed
73 of 80 runs, and only it caught the landing::

    drain         seed 1   FAIL
    ...
    7 passed, 73 failed
    make[4]: *** [tb/tb.mk:103: sim-late-sync] Error 1
    make[3]: *** [flow/sre_top_eco.mk:107: eco-sim-late-sync] Error 2
    make[2]: *** [flow/sre_top_eco.mk:98: eco-sim] Error 1
    make[1]: *** [signoff/signoff.mk:28: ci-eco] Error 1
    make: *** [signoff/signoff.mk:17: ci] Error 2

Each failing run failed first on a status relation written inside the
patched sre_regs: busy_falls_with_done in 68 runs, core_reset_aborts in 4
and no_done_from_core_reset in 1. The first failure of drain with seed 1::

    [447000] %Error: sre_regs.sv:486: Assertion failed in sre_top_tb.dut.u_regs.g_relation[0].busy_falls_with_done_late:
    relation busy_falls_with_done, stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before EVENT.done[0] was set

The runs that passed were workload with seeds 4 and 8 and mbist_fault with
seeds 1, 2, 3, 5 and 7, the same runs as on release 1.0 in run
cdc_late_sync.

Before and after
----------------

=========================================  ========================  ==============================
Release 1.1 in make ci                     Commit ab91a3c            Commit 337077c
=========================================  ========================  ==============================
Patches of eco/1.1 applied                 no                        make eco-src
Sign-off checks on the patched sources     none                      lock, design, bench, coverage,
                                                                     mutants
Runs on the patched sources                none                      10, and 80 late
Landing whose patch no longer applies      not seen (no step reads   fails at make eco-src
                                           eco/1.1)
Landing with release 1.0's sre_cdc         not seen (no step reads   fails in eco-sim-late-sync,
                                           eco/1.1)                  73 of 80
Time on a clean clone                      not measured              14.5 min
=========================================  ========================  ==============================

Not checked
-----------

make ci of commit ab91a3c was not run on the two bad landings; that it
misses them follows from its steps, none of which reads eco/1.1. The
landing with release 1.0's sre_cdc is caught by the late synchronizer runs
alone, since the sign-off's bench cannot carry the model and the patched
copy's bench, coverage and mutants pass it. make eco-src-fault and make
eco-sim-status-faults stay in make signoff and are not part of CI. Each
clone was run once.
