======================================================
Top back end: scan chains, clock tree and global route
======================================================

The top was built again from synthesis through placement, scan stitching,
the clock tree and global route (build/sre_top), around views of the
partition written from its global-route database with placement parasitics
(build/sre_bucket_grt). The routed partition's views did not exist yet, so
every figure below is an estimate, and the top's stages rerun once they do.
The partition's synthesis is now a black box in the top's as well, so the
top's netlist no longer waits for the partition's views.

Placement now repairs setup with scan enable free, as the partition's does.
The placed top met the slow corner with ideal clocks:

    WNS 21.9 ps  TNS 0.0 ps  setup violations 0  worst hold 28.0 ps

Scan chains
-----------

Each of the 16 chains runs from its scan input through a sixteenth of the
top's 999 clk_fabric flops, one lockup latch (DLLx1, transparent while
clk_fabric is low), one partition chain, and a sixteenth of the top's
clk_core flops to its scan output. The first stitch ended each chain at the
partition's scan output, as the plan had it. With the partition's own tree
and chain ahead of it, the partition's clock-to-output was 479 to 544 ps at
the slow corner, and nine scan outputs missed their 545 ps budget by up to
210 ps after repair in a development run. A top flop now drives each scan
output.

The top's scan check on the stitched database::

    length         pass longest chain 1503 flops, limit 1600
    balance        pass lengths 1502 ... 1503, spread 1 flops (0.07%), limit 5%
    domains-0      pass clk_fabric 62, clk_core 1440, lockup scan_lockup_0 (DLLx1_ASAP7_75t_R on clk_fabric)
    SCAN CHECK PASS

The scan shift simulation (Verilator, the top's stitched netlist with the
partition's netlist from its global route) shifted a separate pseudo-random
pattern through each of the 16 chains and compared it at every scan output::

    FIGURE scan_chain0_length 1502
    BENCH PASS

Clock tree
----------

The tree leaves the partitions' clock pins out and feeds each partition
from the point where its registers, 241 ps behind its pin at the slow
corner, line up with the top's. The top's clock check on the tree, with
estimated parasitics:

==========================  ==============  ==============
Figure                      Slow            Typical
==========================  ==============  ==============
clk_core mean insertion     568.8 ps        396.3 ps
clk_core spread             56.8 ps         51.6 ps
clk_fabric mean insertion   233.4 ps        165.0 ps
Partitions from the mean    -19.9 to +29.1  -13.8 to +35.1
Port registers from mean    28.9 ps         27.8 ps
Worst clock slew            36.9 ps         26.0 ps
==========================  ==============  ==============

At the typical corner u_bucket1's registers lie 35.1 ps behind the top's
mean, over the check's 30 ps, and the check fails there. The insertion delay
is high because the tree's root stands far from the clock pin on the east
edge.

Timing by stage
---------------

=================================  ==========  ==========  ==========
Stage                              Slow WNS    Slow hold   Fast hold
=================================  ==========  ==========  ==========
Placement (ideal clocks)           +21.9       +28.0       \-
Stitch (ideal clocks)              -323.5      +28.0       \-
Clock tree, before repair          -340.9      -81.7       \-
Clock tree, after repair           -9.2        +15.5       +13.5
=================================  ==========  ==========  ==========

The stitch's misses are the new scan-output paths before any buffer was
placed on them.

Global route
------------

Global route failed after its 50 congestion passes::

    M2   450804   210442   46.68%   3 / 0 /  6
    M4   486184   175579   36.11%   4 / 0 / 33
    M6   534454    64486   12.07%   2 / 0 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

All 56 overflowed edges lie in one column of cells of the routing grid, at
x = 171.6 to 174.4 um and y = 0 to 17 um, where the south strip meets the
west edge of the east partitions beside the spine. The data of elements 8 to
15 runs west along the strip into the spine there on the horizontal layers,
and the strip's 17 um are all the height that it has below the partitions.
The usage of the horizontal layers elsewhere was under half. The next run
is to give M6 and M7 over the partitions their full capacity, which the 25%
reduction on every layer takes away, and to let the strip's data climb onto
M6 before the spine. Detailed routing, the ECO, the GDS, the top's sign-off
run and flat timing were not run.
