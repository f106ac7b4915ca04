===================================================
Status relations with late synchronizer resolution
===================================================

In sre_cdc each stream's busy level and done toggle cross into clk_fabric
through separate two-flop synchronizers (u_core_busy_sync, u_done_sync),
and the register unit ends STATUS.busy[s] on whichever edge it sees first:
the done event or the fall of the busy level (busy_end_event). The
interface specification, section 8.2, states that busy falls in the cycle
in which EVENT.done[s] is set. In RTL simulation every synchronizer takes
its input at the first edge, both levels arrive together and the relation
holds. In silicon a first stage that resolves late lets the busy level
arrive one fabric edge before the done toggle.

This run puts the testbench's synchronizer model in place of sre_sync
and checks the status and event relations of the register unit at every
clk_fabric edge, on the release 1.0 RTL (commit 8b12e82 and the
testbench commits on top of it, with no RTL change).

Model and checks
----------------

tb/models/sre_sync.sv has the name, parameters and ports of
rtl/sre_sync.sv and replaces it in the build of make sim-late-sync
(build/tb_late) alone. Synthesis and make sim still read the RTL file.
With +late_sync=SEED each bit whose input differs from its first stage is
held back at that edge with a chance of 50%, and taken at the next one.
Every instance prints its seed at the start of the log::

    late_sync: sre_top_tb.dut.u_cdc.u_core_busy_sync seed 1, 50% of input changes taken one edge late
    late_sync: sre_top_tb.dut.u_cdc.u_done_sync seed 1, 50% of input changes taken one edge late

The relation checks are tb/sre_status_checks.sv, bound into sre_top and
listed in the specification, section 12. They read the register state
that STATUS, EVENT and MBIST_RESULT reads return, so every clk_fabric
edge is judged.

Without +late_sync the model build ran all ten runs with logs identical
to the RTL build's, and make sim, which now carries the relation checks,
passed 10 of 10 with logs identical to those before the checks were added.

Result
------

The command is make sim-late-sync, which runs each of the ten runs with
seeds 1 to 8::

    build/tb_late/obj/sre_top_tb +test=RUN +late_sync=SEED +period_ns=0.909

73 of the 80 runs fail, and every one of them fails first on a relation
check. The first failure of the lowest seed::

    BENCH FAIL workload, core cycle 3538: relation busy_falls_with_done,
    stream 2, fabric edge at 3215.935 ns: STATUS.busy[2] fell 1 fabric
    cycle(s) before EVENT.done[2] was set

    BENCH FAIL core_reset, core cycle 353: relation core_reset_aborts,
    stream 0, fabric edge at 320.935 ns: STATUS.busy[0] fell 1 fabric
    cycle(s) before STATUS.core_reset rose, with neither EVENT.done[0] nor
    EVENT.aborted[0] set

The runs are listed below with the number of seeds that fail and the core
cycle of the first failure over those seeds.

=============  ============  ===========  ===============================
Run            Seeds failed  First cycle  First relation
=============  ============  ===========  ===============================
workload       6 of 8        3,508        busy_falls_with_done
ops            8 of 8        390          busy_falls_with_done
distance       8 of 8        243          busy_falls_with_done
snoop          8 of 8        503          busy_falls_with_done
drain          8 of 8        139          busy_falls_with_done
core_reset     8 of 8        350          core_reset_aborts (5 seeds),
                                          busy_falls_with_done (3)
fabric_reset   8 of 8        359          busy_falls_with_done
mbist          8 of 8        2,981        busy_falls_with_done
mbist_fault    3 of 8        52,685       busy_falls_with_done
ahb            8 of 8        1,442        busy_falls_with_done
=============  ============  ===========  ===============================

With +status_checks_continue every failing edge is reported. Over the
same 80 runs busy_falls_with_done failed 434 times, core_reset_aborts 7
times and no_done_from_core_reset 6 times. The last two come from a core
reset: it clears the core's busy levels and done toggles at once, and
when the busy or toggle bit is taken in time while u_core_reset_sync takes
the reset one edge late, the edge reaches the register unit before
STATUS.core_reset masks it. The stream then shows idle without
EVENT.aborted, or gets EVENT.done from the reset. The testbench's own
checks of the core_reset run agree (EVENT 0x60 where 0x70 was expected,
EVENT.done[2] set before the last result line was accepted). The MBIST
relations, busy against pending at the acknowledge, and the other core
reset rows held in every run. In the register unit each of them rests on
one crossing.

With the model on, a fault-free MBIST run read 2,585 or 2,587 cycles and
the mbist_fault runs 2,585 to 2,588, within the 3 cycles that the
interface specification, section 10, allows for late resolution. The
testbench accepts them only with +late_sync.

Checks on bad inputs
--------------------

make sim-status-faults applies each patch of tests/cases/status_faults to
a copy of the RTL, builds it with the RTL synchronizer, runs one run with
+status_checks_continue and requires the relation named by the patch.
All 14 relations were reported on their own faulty register unit (13 in
one pass, mbist_done_or_refused after its patch was added).

Sign-off bench
--------------

signoff run signoff/sre_top.toml --only bench,coverage,mutants -j 4 gave
the same figures on the released testbench and with each change below,
each in its own output folder. The bench column counts the ten runs and
the bench's four checks of dut, clocks and reset, and the mutant column
gives all mutants and those in control logic.

===========================  ========  ========================  ============
Bench                        Runs      Lines, branches covered   Mutants
===========================  ========  ========================  ============
8b12e82 as released          14 of 14  1,040/1,040, 365/365      29/30, 19/20
tb/sre_cdc_checks.sv added   14 of 14  1,040/1,040, 365/365      29/30, 19/20
Assertions inside sre_cdc    14 of 14  1,040/1,040, 365/365      29/30, 19/20
===========================  ========  ========================  ============

The survivors are the same in all three: mutant 3, bit 7 of
u_drain.retired[p] stuck at 1, and mutant 105, a partition's bist_busy
stuck at 0. The crossing assertions were not added. Listed among the
bench files of design.json, the design check fails::

    fail bench/inside: 1 places where the bench reaches inside the design:
    tb/sre_cdc_checks.sv:48 bind sre_cdc

The same two properties written at the end of sre_cdc, in a scratch copy,
pass design and bench, and a copy whose register unit takes descriptor
writes while a start is pending fails the sign-off bench on them::

    fail run/test=drain: %Error: sre_cdc.sv:208: Assertion failed in
    sre_top_tb.dut.u_cdc.g_descriptor_check[3].descriptor_held_in_start

The relation checks are bound into sre_top in the same way, so the same
design check keeps them out of the sign-off's bench. Nor can that bench
take the model. A [sim] models entry for tb/models/sre_sync.sv left it
out of the bench's build (rtl/sre_sync.sv was compiled and no late_sync
line was printed), and an [[extra_bench]] listing it compiled both files
and kept the RTL's module, while such benches count for coverage and
mutants alone and not at a release.

Not checked
-----------

The model holds back first stages only, by one edge, and leaves the reset
synchronizers (sre_reset_sync) as they are. Synthesis and equivalence of
sre_cdc with the assertions inside were not run.
