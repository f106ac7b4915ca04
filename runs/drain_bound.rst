=========================================
Drain start and the first result line
=========================================

A drain of a stream starts only when every partition's retired-beat count
has reached the beats and init commands dispatched up to the drain request
(the specification, section 3). Beats and drain reads take one in-order
path into each lane, and a drain read gets the same forwarding as an
update, so a drain that starts early still writes the right lines, and the
interface leaves the time of the result lines free. Before this run no test
could tell a drain that skips the wait: with line 134 of rtl/sre_drain.sv
(the margin ``retire_margin[s][p] = retired[p] - snapshot[s];``) replaced by
an empty statement, every run of ``make sim`` and of the sign-off's bench
passed. This run measured what the wait does at the result port and turned
it into a check.

Measurement
-----------

Two scratch copies of rtl/, tb/ and tests/ at commit fb9c5a6 were built
with tb/tb.mk (``make sim``'s build, Verilator, default seeds): one as
committed and one with the fault above. In both, the slice model printed, at
each stream's first result line, the edge at which the line was first
sampled valid and the edge R at which the stream's last return was sampled.
These print lines were never committed.

Distance from the last return to the first result line, less
31 + min(2^K, 8), for the drains of streams with lines:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Run
     - Drains
     - Least, as committed
     - At 0, as committed
     - Least, with the fault
     - Below 0, with the fault
   * - workload
     - 4
     - +5
     - 0
     - -3
     - 2
   * - ops
     - 25
     - 0
     - 3
     - -6
     - 12
   * - distance
     - 51
     - 0
     - 42
     - -6
     - 45
   * - snoop
     - 8
     - 0
     - 6
     - -6
     - 7
   * - drain
     - 24
     - 0
     - 18
     - -6
     - 20
   * - core_reset
     - 54
     - 0
     - 51
     - -6
     - 52
   * - fabric_reset
     - 50
     - 0
     - 50
     - -6
     - 50
   * - mbist
     - 28 (29 with the fault)
     - 0
     - 28
     - -6
     - 29
   * - mbist_fault
     - 1
     - 0
     - 1
     - -6
     - 1
   * - ahb
     - 1
     - 0
     - 1
     - -6
     - 1

The least distance was 32, 33, 35 and 39 cycles for K = 0, 1, 2 and 3 or
more, and no drain of the committed RTL came below 31 + min(2^K, 8).

A third scratch build added a module that printed internal signals by
hierarchical name in the ahb run (never committed; the sign-off's bench may
not reach inside the design). For the stream 0 drain of that run, with its
last line committed in cycle D = R + 2:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - As committed
     - With the fault
   * - drain_request of the stream is 1
     - D + 2
     - D + 2
   * - Last drn_retired pulse of every partition
     - D + 7
     - D + 7
   * - Retired count equal to the snapshot
     - D + 9
     - D + 9
   * - ordered of the stream all ones
     - D + 10
     - D + 4
   * - First drain read command out of sre_drain
     - D + 12
     - D + 6
   * - First result line valid (K = 0)
     - D + 30
     - D + 24

The specification, section 3, states these cycles and the bound
R + 31 + min(2^K, 8).

Check
-----

The slice model (tb/sre_slice_pkg.sv, check_drain_start) now fails a run
when a stream with lines shows its first result line before edge
R + 31 + min(2^K, 8). It acts in every run of the sign-off's bench and of
``make sim``.

- ``make sim`` on the tree's RTL: 10 of 10 runs pass.
- The same build with the fault: 10 of 10 runs fail on the bound.
- ``signoff run signoff/sre_top.toml --only design,bench`` on a clean clone
  of commit 75f0cd7 with the fault: design passes, bench 0 of 10, every run
  failing on the bound (first line 3 to 6 cycles early).
- ``make sim-status-faults`` (14 of 14) and ``make eco-sim-status-faults``
  (16 of 16) still report each status relation on its faulty copy.
- A local ``.ci/run`` on a clean clone of commit 75f0cd7 with an empty HOME
  passed (rc 0, 16.8 minutes).
- ``make sim-drain-faults`` applies tests/cases/drain_faults/retire_margin_lost.patch
  (the fault above) to a copy of the RTL and requires the drain run to fail
  on the bound: caught. With tb/sre_slice_pkg.sv of commit fb9c5a6 in place
  of the new one it reports MISSED and fails.
- ``signoff run`` with lock, design, bench, coverage and mutants: PASS at
  the top and at the partition, with the survivors as before (top 105;
  partition 3, 18, 99, 102 and 105). Partition mutant 91, which resets
  drn_retired to 1, is now caught in the ahb run by the bound (first result
  line 26 cycles after the last return, bound 32); it was caught before only
  in the mbist run.

Not checked
-----------

- A stream with no lines has no return to count from, and its drain's wait
  for its own init commands is not checked.
- A drain that another stream's drain or init holds back for longer than
  the wait shows no early start, and an early start of 1 cycle is seen only
  where a drain came exactly at the bound (nine of the ten runs above; not
  workload).
- The gate-level runs of the sign-off (gatesim) and the four-state
  simulation were not run with the new check.
