===================================================
Status relations with late synchronizer resolution
===================================================

In the release 1.0 RTL of sre_cdc each stream's busy level and done toggle
cross into clk_fabric through separate two-flop synchronizers
(u_core_busy_sync, u_done_sync), and the register unit ends STATUS.busy[s]
on whichever edge it sees first: the done event or the fall of the busy
level (busy_end_event). The interface specification, section 8.2, states
that busy falls in the cycle in which EVENT.done[s] is set. In RTL
simulation every synchronizer takes its input at the first edge, both
levels arrive together and the relation holds. In silicon a first stage
that resolves late lets the busy level arrive one fabric edge before the
done toggle.

The fixed sre_cdc ends STATUS.busy on the done event alone, takes the busy
level one flop after the done toggles, and raises core_reset_seen at its
synchronizer's output, so that the edges of the levels that a core reset
clears are masked for either resolution of each first flop (specification,
section 6.1).

Model and checks
----------------

tb/models/sre_sync.sv has the name, parameters and ports of rtl/sre_sync.sv
and replaces it in the build/tb_late build alone. With +late_sync=SEED each
bit whose input differs from its first stage is held back at that edge with
a chance of 50%, and taken at the next one. Every instance prints its seed
at the start of the log::

    late_sync: sre_top_tb.dut.u_cdc.u_core_busy_sync seed 1, 50% of input changes taken one edge late
    late_sync: sre_top_tb.dut.u_cdc.u_done_sync seed 1, 50% of input changes taken one edge late

The status relations and the two crossing assertions are written inside
sre_regs and sre_cdc, under `ifndef SYNTHESIS`, with the copies of the
register state that they compare. They replace the modules that were bound
into sre_top and sre_cdc from tb/, whose bind the sign-off's design check
rejected (bench/inside). make sim runs the ten runs on the RTL synchronizer
and then each run with seeds 1 to 8 on the model. The time that a failing
assertion prints is the simulation time of its clk_fabric edge, rounded to
the nanosecond, and the core cycle below is derived from it (first core edge
at 0.455 ns, period 0.909 ns).

Result
------

The release 1.0 case is a copy of the tree of this commit whose
rtl/sre_cdc.sv is that of release 1.0 with the two crossing assertions
appended, run with make sim. Its ten runs on the RTL synchronizer pass, and
73 of the 80 runs on the model fail, every one first on a status relation.
The first failures of seed 1::

    [447000] %Error: sre_regs.sv:486: Assertion failed in sre_top_tb.dut.u_regs.g_relation[0].busy_falls_with_done_late:
    relation busy_falls_with_done, stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before EVENT.done[0] was set

    [323000] %Error: sre_regs.sv:496: Assertion failed in sre_top_tb.dut.u_regs.g_relation[0].core_reset_aborts_late:
    relation core_reset_aborts, stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before STATUS.core_reset rose, with
    neither EVENT.done[0] nor EVENT.aborted[0] set

The first is the drain run and the second the core_reset run. The table
below gives, for each run, the seeds that fail and the earliest failing
edge over them, with its seed.

=============  ============  ==============================  ====  =================================
Run            Seeds failed  First failing edge              Seed  First relation
=============  ============  ==============================  ====  =================================
workload       6 of 8        3,191 ns, core cycle 3,510      2     busy_falls_with_done
ops            8 of 8        357 ns, core cycle 393          2     busy_falls_with_done
distance       8 of 8        223 ns, core cycle 245          8     busy_falls_with_done
snoop          8 of 8        460 ns, core cycle 506          8     busy_falls_with_done
drain          8 of 8        360 ns, core cycle 396          4     busy_falls_with_done
core_reset     8 of 8        321 ns, core cycle 353          2     core_reset_aborts (4 seeds),
                                                                   busy_falls_with_done (3),
                                                                   no_done_from_core_reset (1)
fabric_reset   8 of 8        328 ns, core cycle 361          8     busy_falls_with_done
mbist          8 of 8        2,712 ns, core cycle 2,983      4     busy_falls_with_done
mbist_fault    3 of 8        47,893 ns, core cycle 52,688    4     busy_falls_with_done
ahb            8 of 8        1,313 ns, core cycle 1,444      8     busy_falls_with_done
=============  ============  ==============================  ====  =================================

The core_reset_aborts and no_done_from_core_reset failures come from a core
reset that clears the core's busy levels and done toggles while
u_core_reset_sync takes the reset one edge late: the cleared level reaches
the register unit before STATUS.core_reset masks it. The runs that passed
are workload with seeds 4 and 8 and mbist_fault with seeds 1, 2, 3, 5 and 7.
The bound checks of the previous testbench also failed 73 of the 80 runs on
release 1.0, and named the fall cycle rather than the edge at which the
late event was seen.

On the fixed RTL, make sim passes all 90 runs:

===================  ==================  ==================
Build                Release 1.0 RTL     Fixed RTL
===================  ==================  ==================
RTL synchronizer     10 of 10 pass       10 of 10 pass
Model, seeds 1 to 8  7 of 80 pass        80 of 80 pass
===================  ==================  ==================

Checks on bad inputs
--------------------

make sim-status-faults applies each patch of tests/cases/status_faults to
a copy of the RTL, builds it with the RTL synchronizer, runs one run past
its first failing assertion (+verilator+error+limit) and requires the
relation named by the patch. The patches now include the crossing
assertions (descriptor writes taken while a start is pending, and the fail
vector cleared in the cycle after the done toggle flips), and
no_done_from_core_reset removes the fixed sre_cdc's mask of the toggle
edges. All 16 were reported on their own faulty RTL.

Synthesis
---------

The top was synthesized (make top-synth, partition as a black box) from
the commit before the checks moved into the RTL (2b1546e) and from this
tree. The two netlists are byte for byte the same (SHA-256
f6ba4940...f3572334d7, 61,726 cells). The model is under tb/, which the
flow's RTL list leaves out, and synthesis reads the RTL with SYNTHESIS
defined and ignores assertions.

Sign-off bench
--------------

signoff run signoff/sre_top.toml --only design,bench,coverage,mutants -j 4
ran on this tree (build/so_fn). The bench's runs carry the relation and
crossing assertions, because they are part of the RTL.

Every check passed, and the figures are those of release 1.0 or above.
The lines now include the assertions' own bookkeeping in sre_regs, which is
written without branches and runs at every edge::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        14 of 14 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 320 s
    SIGNOFF PARTIAL sre_top (not signed off): 4 passed; not run: lock, gatesim, ...

=====================  ==========================  ==========================
Figure                 Release 1.0                 This tree
=====================  ==========================  ==========================
Bench runs             10 of 10                    10 of 10
Lines covered          100% (1,040 of 1,040)       100% (1,061 of 1,061)
Branches covered       100% (365 of 365)           100% (365 of 365)
Mutants, all           30 of 30                    30 of 30
Mutants, control       19 of 20                    19 of 20
=====================  ==========================  ==========================

The survivor is mutant 104, a partition's bist_busy stuck at 0 in
sre_sram, which the earlier sign-off benches also left (there numbered 105).

A copy with the busy_falls_with_done patch of tests/cases/status_faults
failed the sign-off's bench in all ten runs on the assertion inside the
RTL::

    FAIL  bench        0 of 10 items passed, 21 s
          fail run/test=workload: %Error: sre_regs.sv:491: Assertion failed in
          sre_top_tb.dut.u_regs.g_relation[0].busy_falls_with_done_late: relation busy_falls_with_done,
          stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before EVENT.done[0] was set

The sign-off's bench cannot carry the model. Three forms were tried with
signoff 1.6d, each in its own output folder:

* ``[sim] models = ["tb/models/sre_sync.sv"]``, with two runs given
  ``+late_sync=1``: the model file is listed among the run's inputs, but it
  is not in the bench's models.sv or on the Verilator command line, which
  compiles rtl/sre_sync.sv. No run printed a late_sync line. The help
  describes these models as modules that replace cells of their names in
  RTL and netlists.
* An ``[[extra_bench]]`` that lists tb/models/sre_sync.sv among its files:
  the bench check does not run it, and the coverage build compiles
  rtl/sre_sync.sv before the model, so the RTL's module is kept and no
  late_sync line is printed.
* The model inside rtl/sre_sync.sv under a SYNTHESIS guard: the design
  check fails it::

    fail rtl/system_tasks: 3 system tasks outside assertions: rtl/sre_sync.sv:40 $value$plusargs,
    rtl/sre_sync.sv:43 $display, rtl/sre_sync.sv:49 $urandom
    fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside:
    rtl/sre_sync.sv:31 `ifdef SYNTHESIS

After the sign-off's help was corrected, the forms were tried again with
signoff 1.6d on signoff/sre_top-eco.toml, after make eco-src, each with
``--only lock,design,bench -j 4`` and its own output folder. Two runs were
added to the copy's bench, drain with +late_sync=1 and core_reset with
+late_sync=2, since both fail on release 1.0's sre_cdc. The help's
function page now keeps ``[sim] models`` for delay lines, oscillators and
own cells, and counts an ``[[extra_bench]]`` for coverage and mutants
only. The table below gives what each form did on the patched copy.

========================  ===============================  ===============  ==============
Form                      Model in the bench build         late_sync lines  Result
========================  ===============================  ===============  ==============
``[sim] models``          not in models.sv or the command  none             bench 16 of 16
Model in the bench files  after rtl/sre_sync.sv            none             bench 16 of 16
``[[extra_bench]]``       not built by the bench check     none             bench 14 of 14
``[[macro]]`` sre_sync    not in models.sv                 none             design fails
========================  ===============================  ===============  ==============

The model was placed first among design.json's bench files, and the
build still compiled it after the RTL. The coverage build of the
``[[extra_bench]]`` (ten runs with +late_sync=1, coverage 3 of 3) also
compiled rtl/sre_sync.sv first, and its runs printed no late_sync line. The
macro form ran on the copy with release 1.0's sre_cdc described below.

The bench's Verilator command carries -Wno-MODDUP and lists the RTL ahead
of every bench file, and the missing late_sync lines show that the RTL's
sre_sync is the module that was kept. The design check refused the macro
form::

    fail macros: 1 macros of the RTL are missing from "macros": sre_sync

A copy of the patched sources with release 1.0's sre_cdc shows what the
sign-off's bench misses. With the first three forms at once its bench
passed 16 of 16, the two late runs included, while make eco-sim-late-sync
on the same copy failed 73 of 80 runs, among them those two::

    [447000] %Error: sre_regs.sv:486: Assertion failed in sre_top_tb.dut.u_regs.g_relation[0].busy_falls_with_done_late:
    relation busy_falls_with_done, stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before EVENT.done[0] was set
    [321000] %Error: sre_regs.sv:496: Assertion failed in sre_top_tb.dut.u_regs.g_relation[0].core_reset_aborts_late:
    relation core_reset_aborts, stream 0: STATUS.busy[0] fell 1 fabric cycle(s) before STATUS.core_reset rose, with
    neither EVENT.done[0] nor EVENT.aborted[0] set

On signoff/sre_top.toml with the base's RTL the same two runs passed
16 of 16 with ``[sim] models`` and with the model among the bench files,
where make sim-late-sync failed 73 of 80 (drain seed 1 at core cycle 489,
core_reset seed 2 at core cycle 350). The base's relation checks are bound
from tb/, so its sign-off bench would not see the fault even with the
model in place.

The late-resolution runs therefore stand in make sim alone, and
signoff/pending lists the model's absence from the sign-off's bench under
bench_late_sync with a tool: reason.

A third try, with signoff 1.6d, repeated the ``[sim] models`` form in the
same way: signoff/sre_top-eco.toml with ``[sim] models =
["tb/models/sre_sync.sv"]`` added, the copy of the patched sources from
make eco-src (commit 705d4ef) with release 1.0's sre_cdc in place, and the
two runs drain with +late_sync=1 +seed=1 and core_reset with +late_sync=2
+seed=2 added to the copy's bench, run with ``--only lock,design,bench -j 4``
in an output folder of its own. The bench's models.sv held no sre_sync, its
Verilator command compiled the copy's rtl/sre_sync.sv, no run printed a
late_sync line, and the bench passed 16 of 16 (22 s). On such a copy make
eco-sim-late-sync failed 73 of 80 in runs/ci_release_1_1.rst; it was not
run again for this try.

Release 1.1 sources
-------------------

The base release keeps release 1.0's sre_cdc, so the fixed RTL, the
assertions inside it and the moved fault patches became the patches of
eco/1.1, which make eco-src applies to a copy in build/eco/src. There the
same runs gave 10 of 10 with the RTL synchronizer and 80 of 80 on the
model (make eco-sim), and the 16 fault patches were all caught (make
eco-sim-status-faults). On the base's own RTL, make sim-late-sync failed
73 of 80 runs, as above, and make sim, which runs the copy's runs first,
passed. The sign-off's design and bench checks of signoff/sre_top-eco.toml
passed 14 of 14 each on the copy (runs/top_10_eco_1_1.rst).

Not checked
-----------

The model holds back first stages only, by one edge, and leaves the reset
synchronizers (sre_reset_sync) as they are. The gate-level runs of the
sign-off (gatesim) were not run, because no final netlist of this RTL
exists, and they carry no assertions. The partition was not run, since
none of its RTL changed.
