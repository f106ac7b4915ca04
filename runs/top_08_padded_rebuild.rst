==============================================
Clean rebuild with padded port buffers
==============================================

A make signoff of release 1.0's sources in a clean checkout reproduced
the partition, but the top's detailed route left two markers after its
20 passes, in the first rows of the south strip just east of the spine:
an M2 short between net255 and net908 at (176.43, 1.49) um and an M3
spacing between _006264_ and VDD at (176.49, 4.57) um. The port buffers
input255 and output908 stood side by side there under the south pins.
The ECO stage then kept that routed database, so the markers reached the
GDS, and the top's sign-off failed on routing and lvs.

This run rebuilt both levels from an empty build tree on a new machine,
with these flow changes (commits 4233c3e, ca8d27f and 9fe6560):

- The top's port buffers keep one free site on either side in every
  legalisation, as the partition's port cells already did (1,279 buffers
  at placement).
- Markers that stand after detailed routing are routed again in windows
  around them, and the route stage fails when any stay. Rounds after the
  first also legalise the windows' cells with a free site on either side.
- Both ECO stages refuse a routed database with markers and repair their
  own reroutes the same way.

Thread counts were those that make signoff pins (partition 4, detailed
route 10; top 6, detailed route 14). Every OpenROAD stage sets four
threads when it starts (flow/common/openroad.tcl), so the count that
takes effect outside detailed routing is 4.

Where builds part
-----------------

The partition was built once from an empty tree (23:51 to 00:27 UTC, to
views and scan check). Its final netlist, abstract and three Liberty
views are byte for byte those of the release 1.0 manifest
(runs/release_1_0_manifest.txt). The GDS and SPEF hashes differ from the
manifest's, and both files carry their write time, which was not
separated from their content. The route stage ran a second time, when the
repair script had changed, at 10 threads and under a different machine
load, and wrote the same routed database byte for byte (98f8c83bfb1df8ea).

Each of the top's stages up to detailed route was run a second time from
the first build's own input database, in a folder of its own, at the
same thread count, beside the first build:

===============  =========  ==================  ===========
Stage            Time       Database sha256     Repeat
===============  =========  ==================  ===========
placement        22 min     13c36785b61fcb5b    same
scan stitch      1 min      112c008541653a6b    same
clock tree       52 min     1e52040756ee84a2    same
global route     15 min     a02fe5f925db6daa    same
detailed route   53 min     b0439d9020696248    same
===============  =========  ==================  ===========

A first repeat of the detailed route was stopped within minutes, when
the ECO stage's full reroute needed the cores and memory (27 to 31 GB a
route). It was run again to its end after the release's sign-off, at 14
threads, beside the local CI run (38 minutes). Its marker counts after
each pass were those of the build (26,784, 5,037, 3,852, 224, 40, 13, 6,
6 and 0), and it wrote the same database byte for byte. Release 1.0 and the
clean-checkout repeat that left the two markers were built on another
machine, whose databases were not available here. Their layouts could
therefore not be compared stage by stage with this run's.

The markers' cause
------------------

The layout at the two markers was not read: the repeat's databases were
not on this machine. The cause taken is the one that the repeat's report
names, two port buffers abutting under the south edge, whose 1,163 pins
take 82% of the core's width (doc/pin_order.rst). The partition had met
the same problem at its port band and pads every port cell by one site.
The top now does the same.

In this run's routed database input255 stands at (174.47, 1.08) um in R0
and output908 at (176.69, 1.35) um in MX, in different rows, and no two
of the 1,281 port buffers in one row are closer than one site.

Detailed routing reached 0 markers after 9 passes (26,784 after the
first, against 27,016 in release 1.0 and 26,774 in the repeat) in 53
minutes, with 502,796 um of wire and 749,067 vias. The route repair read
0 markers and had nothing to do.

Route repair cases
------------------

The first form of make route-repair-case routed the partition's global
route in passes 0 to 5 without the supply via stacks that the route stage
adds under the edge strap. Its 10 markers stood through round 1 (142 nets
routed again) and round 2 (53 of 69 window cells moved), and round 3 was
stopped for memory. The reports of rounds 1 and 2 were byte for byte the
report of the capped route. make route-repair-fault was stopped in round 1.

The case now routes the same database with the stage's stacks (88 VDD and
88 VSS stacks of 4 shapes) in passes 0 to 7 on 4 threads. The router's
counts followed the stage's own route of that database on 10 threads
exactly::

    5647. 1243. 630. 113. 58. 33. 32. 32.

The 32 markers left (6 shorts, 2 spacing, 22 end-of-line and 2 cut
spacing, on M2 to M4 and V3) lie between x = 97.05 and 98.56 um and
y = 62.14 and 64.97 um, at the strap pair 3.6 um inside the east edge,
which keeps no via stack in the port band. The stage's route cleared them
in its stubborn tile pass 8 (1 min 43 s on 10 threads), so they are
markers that the router's passes 6 and 7 left and its next pass removes.

Cause
~~~~~

Handed to the repair as it was, with every round in the process that had
routed, round 1 routed 240 nets again and wrote the same 32 markers again,
byte for byte. Its router began from the first call's 32 markers
("Completing 10% with 32 violations" before any work), went 826, 227,
195, 80, 35, 34, 34 and 32 in iterations 0 to 7, and its iterations 8 to
20 took no time::

    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, ...

Round 2 then moved 96 of 129 window cells and was stopped. Within one
process the router carried the first call's markers into the second and
did not act on them. The same round 1, run in a fresh process on the
capped database, cleared all 32.

Fix
~~~

Each round now runs in an OpenROAD process of its own
(flow/common/route_repair_round.tcl), which reads the stage's database
and report, routes the nets in the markers' windows again (rounds 2 and 3
also legalise the window cells with a free site on either side), and
writes both back. The route stage's make rule runs up to three rounds at
both levels, and the database is deleted when a marker stays after the
third. The ECO stages, which go on after their full reroute in the same
process, stop on any marker instead of running rounds that could not act.

Results
~~~~~~~

make route-repair-case and make route-repair-fault ran on 4 threads. The
following table gives the markers before and after each round.

=======  =============================================  =======  ======  =======
Case     Step                                           Markers  Nets    Time
=======  =============================================  =======  ======  =======
capped   detailed route, passes 0 to 7                  32       \-      1,735 s
capped   round 1, 1 um windows                          0        240     974 s
capped   rounds 2 and 3                                 0        \-      none
blocked  round 1, 1 um windows                          2        240     1,034 s
blocked  round 2, 11 of 13 window cells moved           1        31      859 s
blocked  round 3, 2 um windows, 35 of 60 cells moved    1        111     864 s
=======  =============================================  =======  ======  =======

Round 1 of the capped case went 856, 257, 225, 84, 1, 1 and 0 markers,
the last in its stubborn tile pass 6, with a peak resident size of
8,704,748 kB.

The fault case put a VSS shape on M2 over the QN pin of
bist_addr_q[0]$_DFF_P_ at (101.938, 41.067) um, held FIRM, on the capped
database. Round 1 cleared the 32 markers of the capped route and left two
at the shape, a short and an end-of-line keep-out on M2 between _00064_
(the QN net) and VSS. Rounds 2 and 3 left the short, and the target
failed as it must (2,763 s for the whole target)::

    Route repair: round 3 left 1 markers
      Short                M2   (101.965, 41.148) - (101.988, 41.166)  net:_00064_ net:VSS
    Error: route_repair_round.tcl, 32 route repair: 1 markers left after 3 rounds
    route_repair_fault.log: fails on the bad input, as it must

The fault's first form, the same shape on M1 over the pin itself, gave no
marker. Round 1 ended with 0 markers in 1,058 s, and the target reported
that the repair passed on a bad input. The router reports nothing between
a pin and a supply shape that covers it, so such a short is left to the
sign-off's DRC and LVS.

Not checked
~~~~~~~~~~~

No marker that stands after the router's 20 passes, such as the top's two
in the repeat of release 1.0, was given to the repair, so the case does not
show it clearing what the router cannot. The repaired database was read
only by the router's own report, not by the sign-off's DRC. The route
stages' make rules were not run end to end in this session. Their rounds
are the ones that the case targets run. The capped database of both
targets was written once, by the case script before its rounds were moved
out of it and before the fault's shape moved to M2, with the same capped
route commands, and its date was then brought forward so that make kept
it.

ECO and final
-------------

The ECO stage read setup -48.4 ps at SS, hold +14.0 ps and 34 slew misses
on the extracted routes, up to 386.8 ps against 320 ps on the output of
_066746_, which drives about 30 gates::

    ECO: 50 threshold swaps, setup 13.4 ps at slow, hold 14.0 ps at slow and fast, 28 electrical misses
    ECO: threshold swaps leave misses, so the design is repaired and routed again

Its repair then inserted 66 buffers on 71 nets and resized 2 cells, and
the reroute of every wire reached 0 markers after 8 passes in 37 minutes
(503,010 um). The final stage read setup -69.5 ps at SS on scan_out[1]
(func mode), -10.3 ps on scan_out[0], hold +14.3 ps at FF, and 29 slew
misses up to 335.6 ps. On scan_out[1] the repair's wire15833, a BUFx2 on
31.1 fF, took 80.8 ps at a slew of 207.7 ps, and the next buffer 128.5 ps.

The repair had run without parasitics. After global_route
-start_incremental nothing was estimated, so repair_design and
repair_timing fell back to wire load models (EST-0027), which in this kit
carry no wire, and the setup repair found no miss. Nothing after the
ECO's reroute had timed the new routes either. The ECO stage now extracts
and times the rerouted database and stops with an error if any miss is
left (commit 2c16b0b).

The first fix estimated global-route parasitics before each repair. Run
again, the stage repeated its trims and swaps exactly (50 swaps, setup
+13.4 ps, 28 misses) and then stopped in repair_design::

    [WARNING EST-0026] Missing route to pin u_dispatch.elem_data\[411\]$_DFF_P_/SE in net ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_regs.descriptor\[343\]$_SDFFE_PN0P_/QN' and net '_008823_'

On the routed database read back, global_route -start_incremental held
no route for many nets (the warning stopped printing at 1,000). The repair now estimates placement parasitics
instead (commit f79fe05). Run a third time, the stage repeated its trims
and swaps, and its repair found 1 slew miss and inserted 62 buffers on 63
nets and 1 hold buffer. The reroute of every wire reached 0 markers after
its passes, and the new check read the extracted routes::

    ECO: rerouted, setup 7.7 ps at slow, hold 13.0 ps at slow and fast, 21 electrical misses
    Error: eco.tcl, 628 ECO: misses left after the repair and reroute

The setup miss on scan_out[1] is gone. The 21 slew misses, up to 327.2 ps
against 320 ps, are on the loads of one net (_074247_/A2, _074246_/B and
their neighbours), which read up to 340.9 ps before the repair. The
placement estimate saw 1 of them, so the repair left the rest. The stage
stopped, as it now must, and kept no database.

Load splits on the routed database
----------------------------------

A probe on the routed database compared the extracted slew at each of the
154 nets with more than 40 loads against the placement estimate. The
extracted worst slew was 1.1 to 2.3 times the estimate. On net7958 (one
BUFx10 driving 99 AO21 and NOR2 inputs over about 20 um) the estimate read
145.8 ps and the extraction 340.9 ps, with 118.3 ps at the driver, so the
wire's resistance and not the driver sets the slew. A repair on the
estimate cannot see such a net, and each full reroute moves every other
net as well.

A fourth run of the stage capped the repair's fanout at 40 before the
full reroute. It split 154 nets with 272 buffers, and the rerouted
database read setup -56.9 ps at SS (u_core_reset.release_stage[1] into
u_tracker.request_line) and 39 slew misses on other nets. That approach
was dropped.

The stage now keeps the routed database (commit 4783580). After the
threshold swaps, every net over 304 ps of slew (5% under the limit, since
sign-off extracts again) has its loads split into groups of at most 20.
Each group is driven by a BUFx6f placed at the group's centre, and a net
with only a few loads gets one buffer halfway along. Only the new buffers
move. Just the changed nets lose their wires and are routed again, in a
session of its own that reads the swapped database from its file
(flow/sre_top/eco_route.tcl)::

    ECO route: start, setup 13.4 ps at slow, hold 14.0 ps, 28 electrical misses
    ECO route: 10 nets over 304 ps of slew or over their load limit
    ECO route: 18 buffers on 10 nets
    ECO route: 28 nets routed again
    Route repair: 0 markers after detailed routing
    ECO route: rerouted, setup 13.7 ps at slow, hold 14.0 ps at slow and fast, 0 electrical misses

net7958 took 8 buffers, net7964 (26 loads) 2, and eight nets with one to
four loads 1 each. The detailed route started from the other nets' wires.
Its first pass swept the whole die and left 324 markers, and the sixth
left none. The route took 17 minutes at 14 threads with a peak of 33.4 GB,
and the session 24 minutes (502,902 um of wire, 749,342 vias).

============================  ===========  ===========  ===========
Figure at SS (setup), FF      Routed       After swaps  After splits
============================  ===========  ===========  ===========
Setup                         -48.4 ps     +13.4 ps     +13.7 ps
Hold                          +14.0 ps     +14.0 ps     +14.0 ps
Slew misses                   34           28           0
Threshold swaps               \-           50           50
New buffers                   \-           \-           18
============================  ===========  ===========  ===========

The first session of eco_route.tcl was killed by the kernel for memory at
the start of its detailed route, while another top-level route of 23 GB
ran beside it. make had also started it seconds before the last edit of
the script. make's stamp of the stage was therefore brought up to date
with `make build/sre_top/stamps/eco.sha`, and the script was run again by
hand with make's command line and thread counts. make top-layout then
found the stage up to date and ran only the final stage.

The final stage read setup +13.7 ps at SS and hold +14.0 ps at FF with no
violation (67,783 cells, 0.3% SLVT), and make top-layout streamed the GDS
(rc 0). Its routed picture is runs/sre_top_route.png.

Partition sign-off
------------------

make signoff-bucket ran on the rebuilt partition, after its route stage
had run the second time. The scan check passed (chains of 782, 782, 781
and 781 flops), the clock check passed at SS, TT and FF, the shift
simulation passed and its broken-chain case failed, as it must. The
sign-off with --record read::

    SIGNOFF PASS sre_bucket: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with the same 17 figures as release 1.0 in runs/signoff.csv (setup
+41.2 ps at SS, hold +9.6 ps at FF). Its mutant check caught 28 of 30
and 17 of 20, with the survivors that the README lists. The top's bench,
coverage and mutant checks on the same commit caught 30 of 30 and 19 of
20 (survivor 105).

Top sign-off and own checks
---------------------------

The steps of make signoff-top ran on the final database, the own checks
beside the sign-off rather than one after the other (about an hour in
all, from 08:20 UTC)::

    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: setup_slack_ns=0.013928 hold_slack_ns=0.014023
    wire_length_um=5.029e+05 power_mw=256.53 cell_area_um2=9501.9

================================  ===========================================
Step                              Result
================================  ===========================================
Top scan check                    pass, 16 chains of 1,502 or 1,503 flops
Top shift simulation              pass, and its broken-chain case fails
Top clock check                   pass at SS, TT and FF; partitions -0.3 to
                                  +9.1 ps from the top's mean; port spread
                                  16.7, 18.4 and 21.2 ps
Top sign-off, --record            SIGNOFF PASS, 29 checks
Top sign-off, --release           SIGNOFF PASS, 30 checks
Target checks                     pass (SLVT 0.3%, register-file paths
                                  +385.3 ps as an estimate, IR split 2.056%
                                  and 2.288% of 3%, utilization, snoop)
Flat timing, func and shift       pass at SS and FF: setup +13.9 ps (func SS),
                                  hold +8.1 ps (FF, u_drain.result_in[3][20]
                                  from u_bucket3/drn_result[20])
Partition port budgets            pass; drain results, BIST results and scan
                                  out over their 0 ps hold budget at FF by
                                  63.3, 43.1 and 61.5 ps, with flat slack of
                                  +19.5 to +28.1 ps
Four-state simulation             pass at both levels
================================  ===========================================

Port skew in the sign-off is 12.3 ps (SS), 18.4 ps (TT) and 21.2 ps (FF)
for clk_core against the 45.5 ps bar. Static IR drop reads 1.717% on VDD
and 1.960% on VSS. The mutant check caught 30 of 30 and 19 of 20 (survivor
105), coverage was 100% of 1,040 lines and 365 branches, and DRC ran its
258 rules on 112 of the die's 560 windows with no marker outside the 17
rules that stock blocks break.

make handoff-views packed both levels (rc 0), and its manifest is
runs/release_1_0_1_manifest.txt. Against release 1.0's, the partition's
netlist, abstract, Liberty views and standalone SDCs and the top's LEF have
the same hashes. The top's GDS, netlist, SPEF, Liberty and standalone SDCs
changed.

The build is release 1.0.1. It was not one make signoff run: the top's ECO
stage was changed three times after its detailed route, each change
rerunning the stage from the same routed database, and the last was run
by hand as described above. No input of the stages up to detailed routing
changed after they ran. The route repair script changed after the top's
route stage ran (commit 9fe6560), but it read 0 markers and acted on
nothing, and make accepted the stage as up to date.
