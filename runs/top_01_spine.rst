=======================================================
Top placement: spine width and the top's own port paths
=======================================================

The first top placement used the plan's 52 um spine around a stand-in
abstract of the partition (its outline and east-edge pins, with budget arcs
of 364 ps). The die was 263.3 x 194.4 um, an aspect of 1.354. The top's own
logic synthesized to 60,835 cells (11,347 flip-flops), 8,757 um2 after the
scan swap, against the 4,100 um2 that the plan derived. Placed cells covered
61.5% of the free area, the spine's 4.32 um density bins averaged 65% (peak
81%), and the placer raised its density target from 0.70 to 0.84.

Placed at the slow corner::

    WNS -376 ps  TNS -3,445 ns  12,485 failing endpoints   (as constrained)
    WNS -268 ps  TNS   -109 ns   1,142 failing endpoints   (scan_en held at 0)

The causes, by group:

* ``scan_en`` had a port budget in the functional mode and reached about
  11,300 SE pins, so the enable tree failed setup. It is now held at 0 by
  case analysis in the functional mode, and the shift mode times it.
* ``req_ready`` (355 ps budget) ran about 15 logic levels into the address
  generator, because the tracker's line handshake was combinational from it
  (-268 ps).
* The return buffer's read select drove 1,049 loads into the dispatch data
  (-91.5 ps).
* ``res_ready`` drove the enables of 593 result registers (-75.5 ps).
* The AHB read decode sat between the 625 ps input budget and the
  ``ahb_hrdata`` register (-52 ps).

The RTL changes that followed are recorded in the history: a two-entry line
queue in the tracker, one read select per 64-bit group of the return buffer,
a result port whose data registers load only when empty, and AHB read data
from one-hot selects registered in the address phase. The spine was widened
to 64 um, which gives a die of 275.4 x 194.4 um (1.417:1), with the channel at
9.72 um and the south strip at 11.88 um.

The second placement, on the widened spine with the changed RTL and the same
stand-in abstract, reached::

    Corner slow, RVT 55599  LVT 5262  SLVT 0  (SLVT 0.0% of 60861 cells)
    WNS -4.1 ps  TNS -4.1 ps  setup violations 1  worst hold 30.2 ps

The one failing endpoint is the ``ahb_hrdata[6]`` output from its read select
(-4.1 ps). The worst register paths run from the tracker's snoop line register
into the return buffer's credit and slot flags (+8.5 ps). Placement
utilization was 70.1% at a target density of 0.75.

The third placement used the routed partition's own abstract and per-corner
Liberty in place of the stand-in, with ideal clocks::

    WNS -62.1 ps  TNS -225.4 ps  6 failing endpoints   (slow)
    worst hold -8.5 ps  (fast, hold TNS -601 ps)

This misses the aim of -45 ps. The failing setup paths are ``scan_in[4..7]``
into ``u_bucket1``, where the partition model's 193.6 ps internal clock delay
lands on the capture side while the top's clocks are ideal (-62.1 to -39.3
ps). These direct port-to-partition paths go away once the top's chains are
stitched. ``ahb_hrdata[6]`` and ``[0]`` miss by 7.3 and 3.4 ps through four
gates between the read registers and the port buffer. The fast hold misses
run from the partitions into ``u_drain.result_in``, where the fast view gives
-1.39 ps clock to output against ideal top clocks. Both the scan-input and
the hold misses are to be judged again after the top's clock tree. Cells and
taps took 52.6% of the free area, and global routing on M2 to M7 had no
overflow (21.4% usage).

Not run: the top's clock tree, scan stitching and routing.
