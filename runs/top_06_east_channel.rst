=====================================================
Top with an east channel clock branch: closing run
=====================================================

Run top_05_closing left the top's sign-off open on the port skew of
clk_core (55.0 ps at SS against 45.45 ps) and one slew miss, and flat
timing failed hold at FF at the same port registers. This run rebuilt the
top from its clock tree stage on the same placement, with a clock branch
of its own for the channel east of the spine (commit of this record), and
with the ECO's driver swaps for slew misses repeated (commit b144ef8).
The partition's build is run bucket_08_clean_rebuild's, as in
top_05_closing.

Cause of the port skew
----------------------

A probe on top_05_closing's final database (the own clock check with each
register's arrival, position and clock driver written out, SS, extracted)
placed the late port registers in the channel east of the spine, not at
the strip's west end as that run's record said:

==============================  =======  =========  ================
clk_core registers              Count    Mean (ps)  Range (ps)
==============================  =======  =========  ================
spine's tree, east channel      379      530.1      504.2 to 551.4
spine's tree, elsewhere         7,867    489.9      468.2 to 521.9
strip's tree                    2,305    510.5      497.7 to 521.0
==============================  =======  =========  ================

The east channel's registers, u_return.port_data[4xx] and [5xx] among
them, hung on the spine's tree, whose path to them ran from the spine's
centre south to y = 50 um and back north into the channel
(clkbuf_1_1_0, clkbuf_2_3_0, clkbuf_3_7_0 of clock_tap_spine_net). The
clk_fabric registers there (81, u_regs.descriptor among them) were 28 ps
after their clock's mean for the same reason. The one slew miss of that
run (_088765_/B) was also in this channel.

Placement reproduced
--------------------

top_05_closing's placement and stitch stages had read the constraints from
before the shift D-pin exception. Both stages were run again here with the
committed constraints on 6 threads, in a scratch folder first: the placed
DEF was the same as that run's except for the orientation of one cell
(_100443_, S against FS), and the stitched database that the stitch stage
then wrote in build/sre_top was byte for byte the scratch one. This run
continues from that placement, so every stage of it reads the committed
constraints.

Clock tree
----------

The stage's plan (the specification, section 6.3): taps for the strip, the
east channel and the spine, the partition tree, and two clk_fabric taps
behind one head buffer at the pin. Sinks: 2,305 in the strip, 380 in the
east channel, 7,866 elsewhere, 4 partitions; clk_fabric 82 in the east
channel and 917 elsewhere.

Two attempts of the stage were stopped:

- The first balanced each branch to within 10 ps of the latest branch, as
  before. With four branches and a BUFx4 step of 31 ps, each step left
  another branch 11 to 27 ps behind the new latest, and the target rose
  with it. It was stopped after 13 steps.
- The second fixed the target and followed each branch at its head's
  output between full measurements. After three delay buffers on the
  strip, the full measurement read the strip 42 ps earlier than the
  following had, and the next estimate stopped with EST-0104
  (inconsistent parasitics state).

The third, committed form judges each step on a full measurement, against
a fixed target (the latest branch as the trees came out), within 5 ps, and
trims an overshoot by moving its own delay buffers one threshold flavour
faster through replace_cell.

The balance log of the stage (slow corner)::

    Balance: group means strip 407.3 east 309.0 spine 445.2 fabric 249.4 fabric_east 204.0 partitions 499.0
    Balance: strip at +6.9 ps from its target (3 delay buffers)
    Balance: east at +1.3 ps from its target (6 delay buffers)
    Balance: spine 11.5 ps after its target, clock_delay_1010658 one flavour faster: -0.9 ps
    Balance: partitions at -2.6 ps from its target (0 delay buffers)
    Balance: fabric_east 9.4 ps after its target, clock_delay_1210660 one flavour faster: +2.5 ps
    Balance: fabric_all at +0.6 ps from its target (8 delay buffers)

and its report, after legalisation::

    Delay buffers added: 21
    slow  register means: strip 505.2, east 502.8, spine 498.1, partitions 496.4, clk_core 499.8;
          clk_fabric east 508.0, elsewhere 502.2, all 502.7 ps
          partitions' registers -3.9 to -3.0 ps from the clk_core mean
    fast  register means: strip 290.7, east 283.4, spine 286.2, clk_core 287.1;
          clk_fabric east 278.2, elsewhere 277.1, all 277.2 ps
          partitions' registers +3.6 to +4.5 ps from the clk_core mean

The east channel's own tree came out 190 ps earlier than the latest branch
(the partitions), since it has 380 sinks against the spine's 7,866, and
took six delay buffers. The clk_core mean at SS rose from 482.5 ps
(top_05_closing's clock stage) to 499.8 ps, since the target is the
latest branch rather than a window below it. The stage's repair then
inserted 702 buffers on 605 long wires and 2,789 hold buffers, and ended
at setup +13.9 ps and hold +28.6 ps at SS, hold +12.7 ps at FF.

Stages
------

Stage times on THREADS=6 (detailed route ROUTE_THREADS=14): placement
29 min and stitch 1 min (the scratch run), clock tree 47 min (the third
attempt; the balance took 35 min at about a minute a full measurement),
global route 25 min, detailed route 55 min (0 markers after 8 passes,
501,850 um, 750,254 vias), ECO 10 min, final 8 min.

=====================  ==========  ==========  ==========  ==========
Stage                  WNS SS      TNS SS      Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
clock tree             +13.9 ps    0           +28.6 ps    +12.7 ps
global route, before   -49.8 ps    -1,248.2    -30.9 ps    -36.6 ps
repair
global route, after    -46.8 ps    -155.7      +31.5 ps    \-
legalisation
global route, final    +10.2 ps    0           +31.5 ps    +9.8 ps
detailed route,        -44.5 ps    \-          \-          +4.6 ps
extracted
ECO (threshold swaps)  +15.7 ps    0           +29.5 ps    +4.6 ps
=====================  ==========  ==========  ==========  ==========

Figures up to the global route are the flow's own, with placement or
global-route parasitics; the later rows use the flow's extraction of the
routed database.

Global route. No overflow on any layer (608,406 um). repair_design
inserted 10 buffers on 8 nets, and hold repair 7 buffers, against 1,463
in top_05_closing: with the D-pin exception read from placement on, the
crossings into scan flops' D pins are no longer repaired for hold. Hold at
FF stayed positive through legalisation and the incremental route
(+9.8 ps), where top_05_closing's fell to -38.8 ps.

Sign-off
--------

ECO. The stage read, with the flow's extraction of the routed database::

    ECO: setup -44.5 ps at slow, hold 4.6 ps at slow and fast, 13 electrical misses
    ECO: pass 1 round 1, 12 setup paths, 71 cells one flavour faster, setup 15.7 ps
    ECO: electrical round 1, 0 drivers one flavour faster, 5 misses left, setup 15.7 ps, hold 4.6 ps
    ECO: 76 threshold swaps, setup 15.7 ps at slow, hold 4.6 ps at slow and fast, 5 electrical misses

Its first attempt stopped on a bus name in the electrical report
(u_regs.descriptor[389], whose brackets the database keeps escaped); the
lookup now tries the escaped name too. The second went on to the full
repair and reroute, which was stopped, since it takes over an hour and a
sign-off would not have followed it in the session; the stage was run a
third time with ECO_REROUTE=0, which keeps the swapped routed database.
The five misses left are the input pins of one net, net6883: its driver
place6883 (BUFx3, already SLVT) stands in the spine at x = 127 um and
drives eight loads in the east channel at x = 193 um, 66 um away, with
slews up to 396.9 ps against 320 ps (_072467_/A2). The global route
stage's repair, which keeps a 15% slew margin on global-route parasitics,
did not buffer it.

Sign-off
--------

The whole sign-off run of the top with --record (build/signoff/sre_top,
42 minutes at -j 11), with the pending list as committed here, ended::

    SIGNOFF OPEN sre_top (not signed off): 28 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===========================================
Item                               Figure
=================================  ===========================================
setup, func                        +15.7 ps SS, +113.9 ps TT, +152.8 ps FF
hold, func                         +29.5 ps SS, +18.8 ps TT, +4.3 ps FF
setup, shift                       +1,392.0 ps SS
hold, shift                        +29.5 ps SS, +18.8 ps TT, +4.3 ps FF
port skew                          33.5 ps (clocks passes; was 55.0 ps)
clock latency, skew                537.5 ps, 99.8 ps
static IR drop                     1.96% (13.7 mV), against the top's 2.5%
electrical                         open: the five pins of net6883 (ECO above)
wire length                        501,851 um
power                              257.4 mW
=================================  ===========================================

clocks, slack, ir, lvs, drc, rtl, routing, gatesim, equiv, crossings,
sdc, levels and goals passed; the clocks row of the pending list was
removed before the run.

Own checks
----------

- Clock check at SS on the ECO database (flow/check_clock.tcl, extracted):
  the partitions' registers lie +2.1 to +8.0 ps from the top's clk_core
  mean (limit 30 ps); port spread fails the own 30 ps limit at 33.5 ps
  (res_data[88], south strip), against 55.0 ps in top_05_closing. The
  farthest port registers are now the strip's, which read later after
  routing than at the clock stage, as in top_05_closing.
- Flat timing (make flat-timing, both netlists and SPEF): func SS setup
  +11.0 ps, hold +29.5 ps, pass; func FF hold -9.0 ps at one endpoint,
  ret_data[141] to u_return.port_data[141] (was -13.2 ps at 8 endpoints);
  shift SS pass (hold +29.5 ps); shift FF hold -2.6 ps (was -6.3 ps). In
  that path the input counts from a port clock of 283.4 ps (the mean over
  both levels' registers) and the capture register's clock arrives at
  376.9 ps; why that register is clocked so late at FF was not read in
  this session.
- Top scan check (make top-check-scan): pass, 11,530 scan flops in 16
  chains, all scan enables fed from scan_en.
- Four-state simulation of both final netlists (make four-state): pass at
  both levels.
- Not run on this run's databases: the shift simulation of the final
  netlists, the clock check at TT and FF, the target scripts and the
  hand-off views.
