=====================================================
Top with a west channel clock branch and routed trims
=====================================================

Run top_06_east_channel left three misses: one net's slew (net6883,
0.397 ns against 0.32 ns), hold in flat timing at FF at
u_return.port_data[141] (-9.0 ps), and the own clock check's port spread
at SS (33.5 ps against 30 ps). This run rebuilt the top from its clock
tree stage on the same placement, with a clock branch of its own for the
channel west of the spine, a last design repair in the global route stage,
and a clock trim in the ECO on the extracted routes (commits 677f4a4 and
63ddcbb). The partition's build is run bucket_08_clean_rebuild's, as
before.

Causes
------

Probes on top_06_east_channel's final database, with the flow's
extraction and one corner loaded, measured each clk_core branch's mean
arrival (registers grouped by position, as the clock stage groups them):

=============  =========  ==================  ===========  ===========
Branch         Registers  Clock stage, SS     Routed, SS   Routed, FF
                          (placement est.)
=============  =========  ==================  ===========  ===========
strip          2,305      501.5               559.0        333.9
east channel   380        500.7               558.0        327.0
west channel   696        499.3               542.0        329.5
spine          7,170      494.8               529.1        312.6
all clk_core   10,551     496.8               537.5        318.9
=============  =========  ==================  ===========  ===========

The clock stage's column was measured on that run's clock stage database
with the stage's own placement parasitics. The west channel hung on the
spine's tree there; the clock stage balanced it as part of the spine.

- Flat hold at FF. The west channel's registers hung on the spine's tree
  by leaves up to 80 um from their parents at the spine
  (clkbuf_leaf_49_clock_tap_spine_net at x = 8.9 um, fed from x = 89.2
  um). The leaf's wire took 66.9 ps to u_return.port_data[141] against
  29.9 ps for its neighbours at the spine, so that register came
  32.4 ps after the clk_core mean at FF, where long wires shrink less than
  the cells. The own clock check at FF failed there too (32.4 ps against
  30 ps), which top_06_east_channel had not run.
- Port spread at SS. The routed branches part from the clock stage's
  placement estimate by 34 to 58 ps, the long-wired strip and east channel
  most. Global-route parasitics (strip 566.1, east 577.4, west 560.4,
  spine 554.2 ps at SS, from the global route database) and the platform's
  correlated clock wire values at placement (572.3, 555.6, 585.0, 550.8
  ps) missed the routed offsets between branches by 12 to 43 ps, so no
  estimate ahead of routing was found that would balance them. The strip's
  port registers therefore lay up to 33.5 ps from the routed mean.
- Slew. net6883 read within the limit after the global route stage's first
  design repair, and 356 ps at its far loads once the hold buffers and the
  incremental routes were in, with no design repair after them.

Fixes
-----

- Clock stage: a clk_core tap at the centre of the west channel's 696
  registers; its five clk_fabric registers stand beside the spine and stay
  on the spine's clk_fabric tap.
- Global route stage: repair_design runs once more after the last setup
  repair, with the same 15% slew margin, and its buffers are legalised and
  routed with the setup repair's changes.
- ECO: a clk_core branch whose mean at SS lies more than 5 ps after the
  clk_core mean, on the extracted routes, gets its delay buffers, then its
  tap, then the first buffer of its tree, one threshold flavour faster, a
  step at a time, with hold and setup guards. Tried first on a copy of
  top_06_east_channel's routed database (its west channel not trimmable,
  since it had no tap)::

      Clock trims on the routed trees: 9
      slow  before strip 559.0, east 558.0, west 542.0, spine 529.1, partitions 542.5, clk_core 537.5 ps
      slow  after  strip 534.6, east 533.9, west 542.1, spine 529.2, partitions 528.3, clk_core 531.4 ps
      fast  before strip 333.9, east 327.0, west 329.5, spine 312.6, partitions 327.7, clk_core 318.9 ps
      fast  after  strip 326.8, east 320.0, west 329.5, spine 312.6, partitions 322.7, clk_core 317.1 ps

  The ECO's swaps then ended at setup +15.7 ps and hold +3.0 ps on that
  copy, against +4.6 ps without the trims, since the port delays count
  from the trimmed trees' mean.

Stages
------

Stage times on THREADS=6 (detailed route ROUTE_THREADS=14), with probes
and a trial ECO running beside them: clock tree 101 min (28 delay
buffers), global route 43 min, detailed route 92 min (0 markers after
8 passes, 505,244 um, 757,135 vias), ECO 21 min, final 13 min. The
placement and stitch are top_06_east_channel's.

Clock tree. Sinks: 2,305 in the strip, 380 in the east channel, 696 in the
west channel, 7,170 elsewhere, 4 partitions; clk_fabric 82 in the east
channel and 917 elsewhere. The stage's balance report::

    Delay buffers added: 28
    slow  register means: strip 508.9, east 508.3, west 508.2, spine 502.5, partitions 501.7, clk_core 504.5;
          clk_fabric east 508.0, elsewhere 502.2, all 502.7 ps

The report's fast line adds the partitions' slow view insertion to their
pins, so its partitions figure (389.5 ps) is not a fast figure; the lines
per partition use the fast view and read +10.5 to +11.4 ps.

=====================  ==========  ==========  ==========  ==========
Stage                  WNS SS      TNS SS      Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
clock tree             +14.9 ps    0           +28.6 ps    +12.2 ps
global route, before   -77.6 ps    -1,256.2    -48.1 ps    -59.1 ps
repair
global route, after    -33.8 ps    -427.6      +33.7 ps    \-
legalisation
global route, final    +11.0 ps    0           +33.7 ps    +8.5 ps
detailed route,        -20.2 ps    -21.8       +42.6 ps    +11.6 ps
extracted
ECO (trims and swaps)  +11.1 ps    0           +39.6 ps    +12.9 ps
=====================  ==========  ==========  ==========  ==========

Figures up to the global route are the flow's own, with placement or
global-route parasitics; the later rows use the flow's extraction of the
routed database.

Global route. No overflow on any layer (607,190 um). Hold repair inserted
1,293 buffers, against 7 in top_06_east_channel, from a worst hold of
-48.1 ps at SS and -59.1 ps at FF before repair (-30.9 and -36.6 ps in
that run). The stage's reports list setup paths only, so which paths the
new west channel tree put into hold was not read; the hold repair's last
endpoint was a scan input in the return buffer
(u_return.slot_data[6][79]/SI). The
last design repair found 7 slew misses and inserted 8 buffers on them; the
stage ended with no electrical miss.

A later probe on this run's clock and global route databases replayed the
stage up to its hold repair and traced each new buffer to its endpoint.
The repair runs on the first global route of the clock nets, made before
the constraints are read, where clock_centre_net's wires to the strip's
and east channel's first delay buffers took 81.1 and 102.9 ps against 50.8
and 53.7 ps on the final routes. Median late FF capture arrivals there
were 381.8 ps (strip) and 408.1 ps (east) against 350.3 and 379.0 ps in
top_06_east_channel, so ret_data into u_return.port_data took 856 buffers
(227 before), and about 370 buffers are not needed on the final routes.
About 1,100 buffers in both runs are short scan hops that the step from
the clock stage's 15 ps margin to this stage's 20 ps catches. The database
holds 2,506 new hold buffers where the log reports 1,293, and
top_06_east_channel's holds 1,667; the difference from the log was not
explained.

ECO. The stage read 2 setup misses (-20.2 ps), hold +11.6 ps at FF and 3
slew misses (_088765_/B at 354 ps the worst). The trims::

    Clock trims on the routed trees: 10
    slow  before strip 562.2, east 570.1, west 551.5, spine 542.2, partitions 551.9, clk_core 548.2 ps
    slow  after  strip 541.8, east 538.4, west 543.1, spine 542.2, partitions 537.6, clk_core 542.1 ps
    fast  before strip 334.1, east 335.7, west 321.5, spine 313.4, partitions 334.1, clk_core 319.2 ps
    fast  after  strip 328.0, east 326.4, west 319.0, spine 313.4, partitions 329.2, clk_core 317.4 ps

and the swaps::

    ECO: setup -20.2 ps at slow, hold 12.9 ps at slow and fast, 3 electrical misses
    ECO: pass 1 round 1, 25 setup paths, 152 cells one flavour faster, setup 11.1 ps
    ECO: 162 threshold swaps, setup 11.1 ps at slow, hold 12.9 ps at slow and fast, 0 electrical misses

The 162 swaps include the 10 trims. With no miss left the stage kept the
routed database with its swaps; it did not reach its repair and reroute.

Own checks
----------

- Clock check on the final database (flow/check_clock.tcl, extracted, one
  corner at a time): CLOCK CHECK PASS at SS, TT and FF.

  =======  ===========  ====================  ===============================
  Corner   clk_core     Partitions from the   Port spread (limit 30 ps)
           mean (ps)    top's mean (ps)
  =======  ===========  ====================  ===============================
  SS       542.1        -6.5 to -2.7          15.0 ps, u_regs.descriptor[394]
  TT       400.7        +2.3 to +5.3          16.2 ps, res_data[256]
  FF       317.4        +10.3 to +12.8        19.0 ps, res_data[256]
  =======  ===========  ====================  ===============================

  The port spread was 33.5 ps at SS and 32.4 ps at FF in
  top_06_east_channel. The worst clock-pin slew at TT is 30.4 ps (limit
  60 ps).
- Flat timing (make flat-timing, both final netlists and SPEF):

  =====  ======  ===========  ===========  ======
  Mode   Corner  Setup WNS    Hold WNS     Result
  =====  ======  ===========  ===========  ======
  func   SS      +6.3 ps      +26.6 ps     pass
  func   FF      +159.0 ps    -0.5 ps      FAIL
  shift  SS      +1,391.6 ps  +37.8 ps     pass
  shift  FF      +1,655.5 ps  +13.5 ps     pass
  =====  ======  ===========  ===========  ======

  The one miss is ret_data[183] to u_return.port_data[183], whose capture
  clock arrives at 341.1 ps (late) against the port clock's 283.5 ps
  (early). The report now names that reference: a partition register,
  u_bucket0/g_lane[2].u_lane.result_value[37], nearest the mean over both
  levels' registers. Sign-off, which counts the top's own registers, reads
  +11.5 ps at the same endpoint.
- Scan check of the final database (make top-check-scan): SCAN CHECK PASS,
  and the shift simulation of the final netlists through all 16 chains
  (make top-scan-sim): BENCH PASS, chains of 1,502 and 1,503 flops.
- Four-state simulation of the final netlists (make four-state-sre_top):
  pass, control outputs known from the first edge in reset on.
- Standalone SDC write step for func at SS and FF on the final database,
  for the integration notes' clock arrival table; the rest of
  make handoff-views was not run.
- Target scripts (make targets-check): SLVT share 0.3% at the top (240 of
  68,678 cells), 0.0% in the partition; IR split 2.056% VDD and 2.288% VSS
  of 3%; partition SRAM paths +385.3 ps (estimate) and utilization 53.8%;
  snoop response 3 cycles. All pass.

Sign-off
--------

The whole sign-off run of the top with --record (build/signoff/sre_top,
47 minutes at -j 8, beside the own checks), with the pending list as
committed here, ended::

    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===========================================
Item                               Figure
=================================  ===========================================
setup, func                        +11.1 ps SS, +116.4 ps TT, +169.4 ps FF
hold, func                         +37.9 ps SS, +25.4 ps TT, +11.5 ps FF
setup, shift                       +1,391.6 ps SS
hold, shift                        +37.9 ps SS, +25.4 ps TT, +11.5 ps FF
port skew                          19.0 ps (was 33.5 ps)
clock latency, skew                542.1 ps, 95.7 ps
static IR drop                     1.96% (13.7 mV), against the top's 2.5%
electrical                         13 of 13 items pass
wire length, vias                  505,244 um, 757,135
router and DRC markers             0, 0
power                              256.8 mW
=================================  ===========================================

The electrical row of the pending list was removed before the run, since
the ECO left no miss; the top_clock row was removed after the own clock
check passed. runs/signoff.csv carries the run's figures.

Flat timing against the stated port reference
---------------------------------------------

Flat timing was run again on the same final databases after it was
changed to read the top's standalone SDC of each mode and corner (written
by the hand-off's write step from the top's final database, one corner a
session), so that its port delays count from the reference that the
integration notes state: the register nearest the mean over the top's own
registers (u_agen.address[3][28] at FF, early 295.5 ps, late 339.3 ps;
u_drain.merged_partial[123] at SS, early 504.0 ps, late 580.1 ps).

=====  ======  ===================  ===================  ======
Mode   Corner  Setup WNS            Hold WNS             Result
=====  ======  ===================  ===================  ======
func   SS      +11.1 ps (was +6.3)  +37.9 ps (was +26.6) pass
func   FF      +169.4 ps            +9.6 ps (was -0.5)   pass
shift  SS      +1,391.6 ps          +37.9 ps             pass
shift  FF      +1,655.5 ps          +11.5 ps             pass
=====  ======  ===================  ===================  ======

ret_data[183] to u_return.port_data[183] now reads +11.5 ps at FF, the
sign-off's figure. The worst hold at FF is inside the partitions,
g_lane[1].u_lane.l2_value[7]/SI at +9.6 ps in each copy, the partition's
own sign-off figure (run bucket_07_outline). The flat run's fault target
(make flat-timing-fault) was seen to fail on the project's own SDC in
place of a standalone one, on a standalone SDC without its reference
lines and on one with an unread header line.

Not run
-------

- The rest of make handoff-views (Liberty by corner, the standalone SDC of
  shift mode and of the partition, their checks and the manifest).
- A build from an empty tree: the top continued from top_06_east_channel's
  placement and stitch, and the partition's build is bucket_08's.
