==========================================
Release 1.0 build from an empty build tree
==========================================

Release 1.0 is built by make signoff from an empty build tree, in a
checkout of its own whose build/ is a new, empty folder. Each level's
layout runs at the thread counts of its recorded run (partition 4, with 10
for detailed routing; top 6, with 14), which make signoff now pins, so
that the build can repeat runs bucket_08_clean_rebuild and
top_07_west_channel exactly. The build is not finished: it takes about
eight hours, longer than one working session, and it goes on from its
last finished stage, since every stage reruns only when the content of
its inputs changes.

Partition
---------

make signoff started on commit fcfdd69 with build/ empty. The partition's
layout took 43 minutes (synthesis to GDS and views). Its final DEF, netlist,
abstract and timing views are byte for byte those of
bucket_08_clean_rebuild, and its SPEF differs only in its header.

The first partition sign-off ran in a checkout beside no copy of the
locked limits, so its lock check read "not applicable". The checkout was
then laid again where the locked limits are found, on commit a828c52,
with the same build folder, and make signoff-bucket repeated the own
checks and the sign-off with --record::

    SIGNOFF PASS sre_bucket: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

It wrote the same 17 figures to runs/signoff.csv as before (setup
+41.2 ps at SS, hold +9.6 ps at FF). The scan check passed with
chains of 782, 782, 781 and 781 flops, and the shift simulation and its
fault case behaved as they must. signoff run --release on that build
(build/signoff/sre_bucket_release)::

    SIGNOFF PASS sre_bucket: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Later commits of the same session changed the testbench (the MBIST fault
and sweep runs), which the sign-off's bench, coverage and mutant checks
read, so the partition's sign-off is to be repeated at the release commit.

Top
---

Synthesis ran beside the partition's layout in the first checkout (make
top-synth), and the first make signoff went on to the top's scan,
floorplan and power grid stages before it was stopped early in placement.
Those stages were kept, and make signoff-top in the second checkout began
with placement. The placed DEF differs from top_06_east_channel's in the orientation
of one cell (_100443_, S against FS), as in that run's own repeat, and the
stitched database that the clock stage reads is byte for byte the one of
top_06_east_channel and top_07_west_channel.

Stage times on 6 threads: placement 25 min, stitch 2 min, clock tree
89 min, global route 35 min, detailed route 70 min on 14 threads.

The clock stage's log departs from top_07_west_channel's in two lines of
its last detailed placement (27,987 cells mirrored against 27,986, HPWL
420,666.4 against 420,666.1 um), so the build is not an exact repeat from
the clock stage on, although the stage read the same stitched database.
Its balance report is that run's (28 delay buffers; SS register means
strip 508.9, east 508.3, west 508.2, spine 502.5, partitions 501.7 ps).
The global route stage reported the same figures as in
top_07_west_channel: no overflow (607,190 um), 1,293 hold buffers, and
at its end setup +11.0 ps at SS and hold +8.5 ps at FF with no setup
miss.

Detailed routing converged to 0 violations after 11 passes (27,016 after
the first, against 26,776 in top_07_west_channel), with 505,341 um of
wire and 756,384 vias (505,244 um and 757,135 in that run).

The ECO stage (23 min) read setup -13.3 ps at SS, hold +13.5 ps and 3
electrical misses on the extracted routes, made 9 clock trims and ended
with no miss, keeping the routed database::

    slow  before strip 559.6, east 566.3, west 547.2, spine 539.9, partitions 546.4, clk_core 545.7 ps
    slow  after  strip 539.1, east 542.2, west 538.8, spine 540.0, partitions 532.2, clk_core 539.8 ps
    ECO: 95 threshold swaps, setup 11.2 ps at slow, hold 13.5 ps at slow and fast, 0 electrical misses

top_07_west_channel's ECO ended at +11.1 ps and +12.9 ps with 162 swaps.

The final stage's report, with the flow's extraction, read setup +11.2 ps
at SS and hold +13.5 ps at FF with no violation, and make top-layout
streamed the GDS with the partitions merged and wrote its picture
(rc 0, at the end of the session).

make signoff-top was stopped as the ECO stage began, so that the session
ended between stages, and make top-layout was then started again from
the ECO stage on the same checkout, updated to a later commit that changed
no input of the layout stages.

Not run yet
-----------

The top's own checks and sign-off,
flat timing, the partition port budgets, four-state simulation, make
handoff-views and signoff run --release at the top.
