=====================================================
Top on the routed partition's views: routed to GDS
=====================================================

The top was built again from its scan stage (build/sre_top) around the
routed partition's views (build/sre_bucket/views, one session a corner from
the final database, with an SDC without a driving cell on the clock port).
The top's synthesis is a black box for the partition and did not change.

Placement and clock tree
------------------------

====================  ==========  ==========  =========  =========
Stage                 WNS SS      TNS SS      Hold SS    Hold FF
====================  ==========  ==========  =========  =========
placement (ideal)     +11.8 ps    0           +29.3 ps   \-
clock tree            +5.8 ps     0           +16.2 ps   +13.4 ps
====================  ==========  ==========  =========  =========

The placer worked for 1,590 iterations, 1,246 of them in its routability
mode (final weighted congestion 1.035), and took about 30 minutes.

The top's clock check on the global-route database (estimated parasitics)
puts the partitions' registers between -35.5 and +14.3 ps from the top's
clk_core mean at the slow corner, and fails balance-u_bucket0 against the
check's 30 ps; at the typical corner all four pass (-25.3 to +24.4 ps). All
four partition buffers are fed from the same net, the first one below the
delay buffer, and the south partitions' shorter wires make them early: the
next fix adds delay to the early partitions' feeds.

    clk_core  10551 registers, mean 572.0, earliest 545.8, latest 599.1, spread 53.3
    balance-u_bucket0 FAIL clock pin 307.2, registers 536.5, -35.5 ps from the top's clk_core mean, limit 30.0 ps

Global route
------------

The first global route of the top (run top_02_back_end) failed with 56
overflowing edges, all in one column at x = 171.6 to 172.7 um, y = 6 to
17 um: the south strip where it meets the east partitions' west edge, and
M6 over their first rows. The east half of the return and result buses
crosses there to the spine, about 600 wires through the strip's 12 um. The
congestion report named only horizontal edges (M2 6, M4 33, M6 16).

Two global routes of that same placement were started with less taken
from the upper layers:

=======================================  ==================================
Adjustment                               Result
=======================================  ==================================
0.25 on M2 to M7 (stock)                 56 edges overflow (failed)
0.25 on M2 to M5, 0.10 on M6 and M7      stopped at its 14th of 50 extra
                                         iterations, once the run below
                                         had passed; no result
0.25 on M2 and M3, 0.10 on M4 to M7      no overflow after 11 extra
                                         iterations, 5 min 38 s
=======================================  ==================================

M4 to M7 carry no cell pins in the top's strip and channels, and the
straps' shapes already block their tracks, so the flow now takes 10% from
them and keeps 25% on M2 and M3. On this run's placement the global route
had no overflow either (wire length 607,597 um).

After repair at the global route, the first run missed setup on four
output paths from the spine to the east pins by up to 80.5 ps::

    1     5.6   15.1   50.3  779.7 v wire13084/Y (BUFx16f_ASAP7_75t_R)
    1    34.8   17.8   37.8  817.5 v wire13083/Y (BUFx16f_ASAP7_75t_R)
    1     4.8   41.0  243.1 1060.6 v scan_out_port_15/Y (BUFx4_ASAP7_75t_R)

A single wire of 34.8 fF into the port buffer cost 243 ps, but its slew
stayed within the limit, so repair_design left it. The repair now buffers
wires longer than 100 um as well, and the rerun of the stage reached:

====================  ==========  ==========  =========  =========
Global route          WNS SS      TNS SS      Hold SS    Hold FF
====================  ==========  ==========  =========  =========
before repair         -52.6 ps    -942.6 ps   -7.1 ps    -15.6 ps
after repair, run 1   -80.5 ps    -187.7 ps   +22.0 ps   +7.6 ps
after repair, run 2   -30.8 ps    -31.2 ps    +22.6 ps   +2.1 ps
====================  ==========  ==========  =========  =========

Run 2 left two misses, scan_out[15] (-30.8 ps, still a 33.5 fF wire of
166 ps between two repair buffers) and one address-generator path
(-0.4 ps).

Detailed route
--------------

Detailed routing ran on 10 threads for 1 h 28 min (peak 25.7 GB) and ended
clean after eight passes::

    markers after each pass: 26684 4712 3468 243 42 5 5 0
    Total wire length = 502101 um.
    Total number of vias = 743792.

ECO
---

The ECO stage extracted the routed top and read it at both corners::

    ECO: setup -43.0 ps at slow, hold 4.8 ps at fast, 1 electrical misses

The worst path ran from the fabric reset synchronizer's last stage through
an OR3x1 driving 20 fF (190 ps) into the address generator; the slew miss
was one driver at 327 ps against 320. Repair and a full reroute would have
cost another hour and a half, so the stage first tries threshold swaps,
which keep every footprint and pin. Three tries on this database:

==============================================  ===========  =========
Swaps                                           Setup SS     Hold FF
==============================================  ===========  =========
repair_timing, sequence vt_swap                 no step in 15 minutes
every cell on the failing paths, clock tree in  +10.3 ps     -5.0 ps
every cell on the failing paths, no clock cell  +1.0 ps      +4.8 ps
==============================================  ===========  =========

A path's pins include its launch clock's tree, and speeding up tree
buffers moved hold on paths that had no swapped cell of their own. With
clock cells left alone, 34 swaps (26 to LVT, 8 to SLVT) met setup and left
no slew miss::

    ECO: pass 1 round 1, 8 setup paths, 33 cells one flavour faster, setup 1.0 ps
    ECO: 34 threshold swaps, setup 1.0 ps at slow, hold 4.8 ps at fast, 0 electrical misses

The swaps were applied to a second copy of the routed database read from
its file, so the router's patches stay in (extraction drops them from the
copy in memory).

Final
-----

The final stage wrote the database, DEF and netlist before extracting, and
reported with the partition's views and extracted parasitics::

    Corner slow  WNS 1.0 ps    TNS 0.0 ps  setup violations 0  worst hold 6.4 ps
    Corner fast  WNS 105.9 ps  TNS 0.0 ps  setup violations 0  worst hold 4.8 ps
    SLVT 236 of 67,329 standard cells (0.4%), own check

The GDS holds the four partitions' GDS merged (runs/sre_top_route.png).

Own checks on the final top
---------------------------

The top's scan check passes on the final database: 16 chains of 1,502 to
1,503 flops, one clock change each through its lockup latch (one was sized
to DLLx2 by repair), every scan flop in a chain. The scan shift simulation
of the final netlists (the top's and the partition's, Verilator) shifts a
pattern through every chain and compares it at each scan output::

    FIGURE scan_chain15_length 1502
    BENCH PASS

The four-state simulation (Icarus) of both final netlists passes: no
control output is unknown after reset (156 checks at the top, 79 in the
partition).

The top's clock check on the final database, with extracted parasitics::

    clk_core  10551 registers, mean 541.5, earliest 510.3, latest 590.0, spread 79.7
    balance-u_bucket0 FAIL clock pin 280.6, registers 509.9, -31.7 ps from the top's clk_core mean, limit 30.0 ps
    port-spread    FAIL 2192 port registers, farthest 48.5 ps from the mean (res_data[16]$_DFFE_PP_), limit 30.0 ps

Flat timing
-----------

Both levels flat in sta (make flat-timing), from the top's final netlist and
SPEF and the partition's final netlist and SPEF, read for each of the four
copies by its path::

    sre_top    func  slow setup WNS     1.4 ps  hold WNS    -5.4 ps  TNS     -5.4 ps
    sre_top    func  fast setup WNS   105.1 ps  hold WNS    -1.4 ps  TNS     -3.0 ps
    sre_top    shift slow setup WNS  1376.9 ps  hold WNS  -284.1 ps  TNS -167742.0 ps
    sre_top    shift fast setup WNS  1641.3 ps  hold WNS  -159.6 ps  TNS -99431.2 ps

The func hold miss is the port ret_data[99] into its port register, where
the flat script sets the port's clock at the mean arrival of the top's
registers (500 ps) and the register's clock arrives at 560.9 ps. The shift
hold misses are the clock-crossing D pins described below. With a cut of
hold on them (tried, and withdrawn for now), the shift runs gave::

    sre_top    shift slow setup WNS  1376.9 ps  hold WNS    -3.2 ps  TNS     -3.2 ps
    sre_top    shift fast setup WNS  1641.3 ps  hold WNS    -0.2 ps  TNS     -0.2 ps

and the one miss left in each is ret_data[99] into its port register again.

Sign-off
--------

The first whole sign-off run of the top (build/signoff/sre_top, with
--record) took 46 minutes and ended SIGNOFF FAIL, on pending rows written
before the top was routed as much as on misses. Its results, check by
check:

============  =====================================================================
Check         Result
============  =====================================================================
placement,    pass (each failed only on its pending row, written before the top
grid,         was routed, which the run asked to remove)
macros,
parasitics,
electrical,
corners,
gatesim,
power, lvs,
routing,
exceptions,
constrained,
sdc
design,       pass
bench,
coverage
size          56,429 cells against 48,000 (listed)
structure     12 constant outputs and 15 unread inputs not yet under [[allow]]
slack         func hold -1.8 ps (SS), -2.7 ps (TT), -1.4 ps (FF) at ret_data[99];
              shift hold -284 ps (SS) on 818 clock-crossing D pins
crossings     864 crossings with no [[crossing]] entry; reset check stops at the
              partitions' rst_core_n pins
equiv         the 16 partition scan inputs differ from the synthesized netlist
rtl           512 of 10,550 registers miss the comparison with the RTL (135 with
              differing next states, from u_drain.assembly[1][0], 170 undecided,
              377 unmatched by name) and 103 partition inputs are unmatched; the
              gate-level simulation of the final netlist passes; cause not found
ir            VSS 27.3% (191 mV) at (273.0, 11.9 um), the strip's east end; VDD
              passes
clocks        port skew 48.5 ps at SS against 45.5 ps, 43 of 1,259 port registers
drc           six markers inside u_bucket3 at (175.3 to 175.6, 172.8 to 174.4 um):
              the partition's three router markers through its mirrored GDS (the
              deck ran on 112 of the die's 560 windows)
levels        the partition's whole run is OPEN, not PASS
mutants,      pass
goals
record        17 figures written to runs/signoff.csv
============  =====================================================================

In shift, scan enable holds every scan flop on its scan input, so no D pin
is captured, and the functional crossings' D pins need no hold check. A cut
of hold from each clock to the other's register data pins was tried: the
chains' own crossing, from each lockup latch into a partition's scan input,
is a pin of the partition's view and kept its check. Flat timing then
passed shift but for the port input above, and the sign-off's shift hold
report (build/so/top_shift_sdc2) held that one miss::

    Startpoint: ret_data[99] (input port clocked by clk_core)
    Endpoint: u_return.port_data[99]$_DFF_P_
                                       -0.0018   slack (VIOLATED)

With the cut on about 11,500 pins, the sign-off's shift timing step had run
for 16 minutes and its per-register table grew at 409 bytes a second, about
85 minutes still to go, where the whole step had taken about 5 minutes
without it; so the cut was withdrawn for now and the shift
hold misses stand in the pending list. A cut that names fewer pins, such as
the synchronizers' first stages and the descriptor's registers, is the
next try.
