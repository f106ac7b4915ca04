================================================================
Top with a planned clock tree, a closed strip grid and port margin
================================================================

The top was built again from its scan stage (build/sre_top) on the views of
the partition's 304-row outline (run bucket_07_outline), with four changes
drawn from the misses of run top_03_route:

- a planned clk_core tree (the specification, section 6.3): a trunk from
  the east pin to the spine's centre, taps of their own for the strip's
  port registers and for the rest of the top, a symmetric buffer tree to the
  four partition clock pins, and each branch delayed to the latest at SS;
  clk_fabric delayed at its pin to clk_core's mean, so that shift times the
  crossings between the domains with no tree skew,
- the core grid stops 0.54 um from each partition, so that the last VSS
  rail under the south partitions gets its straps,
- port inputs keep 10 ps of hold beyond the repair's margin, and the
  port clock reference is chosen again once the tree is balanced and, in
  the ECO and final stages, once the routed parasitics are read,
- the flow keeps hold on the crossings between the clocks in functional
  mode, so that its hold repair covers the crossings that shift times.

The die is 275.4 x 197.6 um (54,430 um2, limit 54,500) with a 10.8 um
channel.

Clock plan on the earlier placement
-----------------------------------

The clock stage was first run on the placement of run top_03_route
(build/top_clock_dev). The balance report at the slow corner, with
placement parasitics::

    Delay buffers added: 12
    slow  register means: strip 487.6, spine 479.5, partitions 478.9, clk_core 481.3, clk_fabric 492.5 ps
          u_bucket0  clock pin 249.9 ps, registers -2.1 ps from the clk_core mean

=====================================  ================  ================
Figure at SS (placement parasitics)    top_03_route      Planned tree
=====================================  ================  ================
Partition registers from clk_core mean  -35.4 to +14.4    -2.9 to -2.1
clk_core mean register latency (ps)    572               481
clk_fabric mean register latency (ps)  184               493
Setup WNS after the stage's repair     +5.8              +10.4
Hold WNS after the stage's repair      +16.2 SS, +13.4   +14.0 SS, +13.7
                                       FF                FF
Hold buffers of the clock stage        2,409             3,258
=====================================  ================  ================

Most of the latency is the partition branch (250 ps to the pins at SS)
plus the partition's own 229 ps, and the rest of the tree is delayed to
match it. The spine's registers spread from 455 to 515 ps; the latest are
return buffer registers that the placer put in the channel's west end.

Stages of this run
------------------

The first placement of this run stopped in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire10672
    [ERROR DPL-0036] Detailed placement failed.

repair_design had put a buffer on a wire that crosses a partition, up to
160 rows from the nearest row, beyond the legaliser's default reach of 100
rows. Placement, stitch and clock stages now legalise with the reach that
global route already used (1,000 sites, 200 rows).

=====================  ==========  ==========  ==========  ==========
Stage                  WNS SS      Hold SS     Hold FF     Note
=====================  ==========  ==========  ==========  ==========
placement              +10.6 ps    +29.7 ps    \-          ideal clocks
clock tree             -10.9 ps    +15.1 ps    +13.0 ps    scan_out[0]
global route, before   -64.4 ps    -7.0 ps     -21.3 ps    \-
repair
=====================  ==========  ==========  ==========  ==========

The balance report of this run's clock stage::

    Partition insertion from the view at slow: 226.6 ps
    Delay buffers added: 12
    slow  register means: strip 487.0, spine 481.7, partitions 476.9, clk_core 482.8, clk_fabric 502.8 ps
          u_bucket0  clock pin 250.6 ps, registers -5.7 ps from the clk_core mean
    fast  register means: strip 283.3, spine 275.8, partitions 377.7, clk_core 277.4, clk_fabric 268.9 ps
          u_bucket0  clock pin 151.4 ps, registers +5.2 ps from the clk_core mean

The clock stage read the views of the partition's first route on this
outline; the partition was routed again from the same global route with
the edge pair's supply vias (run bucket_07_outline), and the later stages
read those views. The insertion that the slow view gives moved from 226.6 to
227.8 ps.

Global route, and the run stopped before detailed routing
---------------------------------------------------------

The global route had no overflow (602,536 um of wire). Its repair met setup
(+25.1 ps at SS before hold repair), and hold repair added 472 buffers, but
after the repaired cells were legalised and their nets routed again the
stage ended::

    WNS -135.5 ps  TNS -5085.1 ps  setup violations 137  worst hold 30.3 ps

The misses are AHB paths in the clk_fabric domain and a few clk_core paths
in the address generator. The worst::

    625.0 1180.6 v input external delay
     29.8 ...    v hold14557/Y ... hold14553/Y   (four BUFx2 hold buffers)
     58.9 1460.9 v place9497/Y (BUFx5_ASAP7_75t_L)      47.8 fF
    257.5 1718.3 ^ _077068_/Y (INVx1_ASAP7_75t_R)      10.7 fF, slew 226.7
          -135.5   slack (VIOLATED)

The reference register of the port delays sits at 555.6 ps and this
capture register at 484.9 ps, and an INVx1 on a rerouted fanout net takes
257 ps. Detailed routing was stopped in its first minutes, since routing
takes 1.5 hours and a miss of this size would then need the ECO's full
repair and a second route. The stage now repairs setup once more on the
rerouted nets and routes what that changes again.

The reference registers of the port delays are chosen when the constraints
are read, and the global route stage read them before any parasitics were
estimated: the chosen clk_fabric register sat 71 ps after the capture
register of the worst path once the routes were estimated. The stage now
reads the constraints after the first estimate of the routes' parasitics.

By then the partition had been routed again with its edge supply vias, so
its views had changed under the top's finished stages. The top was started
again from its scan stage on the partition's final views; the scan,
floorplan, power grid, placement and stitch stages gave the same databases
and were kept, and the clock tree stage onwards runs again, with the new
global route stage. The clock spread of clk_fabric's registers
(70 ps between the reference register and this capture register with
global-route parasitics, against 32 ps at the clock stage) is not yet
explained.

Second global route
-------------------

With the constraints read after the first estimate, the stage started from
a better reference::

    before repair   WNS -62.6 ps  TNS -1110.5 ps  setup violations 48  worst hold -42.2 ps (SS)
                    worst hold -48.0 ps (FF)

and then stopped inside repair_design, whose own legalisation of the
buffers it inserts runs with the default reach (500 sites, 100 rows)::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  wire14169
    [ERROR DPL-0036] Detailed placement failed.

repair_design buffers every wire over 100 um, and a wire that crosses a
partition gets its buffer near the partition's middle, up to 52 um from the
nearest row, beyond that reach. The first global route of this run passed
the same step only because no such buffer fell that far. The next step is a
length limit or a buffer position that keeps repair buffers within reach of
the rows; this stop came first, so the top stands at its clock tree stage
(build/sre_top/5_clock.odb on the partition's final views).
