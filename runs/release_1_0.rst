==========================================
Release 1.0 build from an empty build tree
==========================================

Release 1.0 is built by make signoff from an empty build tree, in a
checkout of its own whose build/ is a new, empty folder. Each level's
layout runs at the thread counts of its recorded run (partition 4, with 10
for detailed routing; top 6, with 14), which make signoff now pins, so
that the build can repeat runs bucket_08_clean_rebuild and
top_07_west_channel exactly. The build took about eight hours, longer
than one working session, so it went on from its last finished stage in
the next session, since every stage reruns only when the content of its
inputs changes. Its last make signoff ran on commit df09cf1 and ended
with rc 0: SIGNOFF PASS at both levels with --record, and every own check
passed.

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

Sign-off and own checks
-----------------------

make signoff ran once more on commit df09cf1, in the same checkout and
build folder. Every layout stage of both levels was up to date, so the
run went straight to the checks (2 h 16 min in all, from 15:59 to
18:15 UTC). Its results:

================================  ===========================================
Step                              Result
================================  ===========================================
Partition scan check              pass, chains 782, 782, 781, 781
Partition shift simulation        pass, and its broken-chain case fails
Partition sign-off, --record      SIGNOFF PASS, 28 checks (17 figures as before)
Top scan check                    pass, 16 chains of 1,502 or 1,503 flops
Top shift simulation              pass, and its broken-chain case fails
Top clock check                   pass at SS, TT and FF
Top sign-off, --record            SIGNOFF PASS, 29 checks
Target checks                     pass (SLVT, register-file paths, IR split,
                                  utilization, snoop response)
Flat timing, func and shift       pass at SS and FF
Partition port budgets            pass, three outputs over their hold budget
Four-state simulation             pass at both levels
================================  ===========================================

The top's sign-off reads::

    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: setup_slack_ns 0.01177, hold_slack_ns 0.013544,
    wire_length_um 505341, power_mw 256.782, cell_area_um2 9566.1

Its worst setup is at SS in func mode (+11.8 ps) and its worst hold at FF
(+13.5 ps), both modes alike. Port skew is 13.6 ps (SS), 19.0 ps (TT) and
22.0 ps (FF) for clk_core, against the 45.5 ps bar, and 17.6 to 19.4 ps
for clk_fabric. The mutant check caught 30 of 30 and 19 of 20 control
mutants, with survivor 105 as listed in the README. The figures in
runs/signoff.csv that changed against top_07_west_channel:

======================  =====================  ==============
Figure                  top_07_west_channel    release_1_0
======================  =====================  ==============
setup_slack_ns          0.011111               0.01177
hold_slack_ns           0.011541               0.013544
power_mw                256.784                256.782
wire_length_um          505244                 505341
======================  =====================  ==============

The own clock check read the partitions' registers -8.7 to -6.5 ps from
the top's clk_core mean at SS, +0.4 to +2.3 ps at TT and +8.6 to
+10.2 ps at FF, with the port registers at most 19.4 ps (SS, TT) and
22.0 ps (FF) from their mean, against 30 ps. Insertion at SS: mean
538.1 ps over 11,550 registers.

Flat timing of both levels' final netlists and SPEF, against the top's
standalone SDC of each mode and corner::

    sre_top  func  slow setup WNS    11.8 ps  hold WNS    40.2 ps
    sre_top  func  fast setup WNS   169.4 ps  hold WNS     9.6 ps
    sre_top  shift slow setup WNS  1390.8 ps  hold WNS    40.2 ps
    sre_top  shift fast setup WNS  1654.1 ps  hold WNS    13.5 ps

The partition port budgets against flat timing::

    BUDGET OVER Drain results   output u_bucket2/drn_result[22] 47.4 ps over at fast (flat slack 35.4 ps)
    BUDGET OVER BIST results    output u_bucket2/bist_fail[1] 43.5 ps over at fast (flat slack 24.9 ps)
    BUDGET OVER Scan out        output u_bucket0/scan_out[0] 58.3 ps over at fast (flat slack 31.2 ps)
    BUDGET PASS func: 9 interfaces of 4 copies

The three outputs take more hold time from the top than the partition's
0 ps output hold budget allows, while every flat path through them meets.
The IR split read VDD 2.056% and VSS 2.288% of 3%, the same as
top_07_west_channel.

Release runs and hand-off
-------------------------

signoff run --release on the same builds, each with its own --out:

==========  =====================================================  ==========
Level       Result                                                 Folder
==========  =====================================================  ==========
sre_bucket  SIGNOFF PASS, 29 passed (not applicable: frozen,       build/signoff/sre_bucket_release
            antenna, rebuilt, levels, faults)
sre_top     SIGNOFF PASS, 30 passed (not applicable: frozen,       build/signoff/sre_top_release
            antenna, rebuilt, faults)
==========  =====================================================  ==========

make handoff-views packed both levels from the same builds (rc 0). The
top's abstract has its 1,296 signal pins in the frozen order, and each
standalone SDC matched its level's own SDC with a largest slack
difference of 0.000 ps at every port (255 at the partition, 1,294 at the
top) and in every internal figure. The manifest is kept as
runs/release_1_0_manifest.txt.

Not checked
-----------

The build is not an exact repeat of top_07_west_channel from the clock
stage on (see above), so its figures differ from that run's by a few
picoseconds. Tests added after commit df09cf1 (the MBIST request written
directly after a start) were not part of this run's bench and mutant
checks; the continuous-integration run of their commit runs them at both
levels.
