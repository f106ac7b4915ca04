==================================================
Partition on its 304-row outline with a port band
==================================================

The partition was built again from its floorplan (build/sre_bucket) with two
changes. Its core has 304 rows instead of 300, since the routed 300-row core
held 54.6% cells against the 54% target, and the two strap pairs within
4 um of the east edge keep no via stack to the rails north of lane 3's
register file. The cells on the port nets keep one free site on either side
in every legalisation.

Cause
-----

The three router markers of run bucket_06_route sat at x = 98.6 um, on the
via stacks of the strap pair 3.6 um inside the east edge. Each stack puts an
M3 and an M4 landing on every rail, so an M4 route to a port pin crosses the
pair only between two rails, and the rows beside the port registers were
full. The floorplan log now reads::

    Port band: 712 VDD via and landing shapes removed under 2 straps
    Port band: 712 VSS via and landing shapes removed under 2 straps
    Port cells padded: 259

Results
-------

Detailed routing took 44 minutes on 10 threads and converged after its
ninth pass::

    5623. 1212. 677. 114. 57. 10. 5. 5. 0.
    Total wire length = 136569 um.

================================  ================  ================
Figure                            bucket_06_route   This run
================================  ================  ================
Core rows                         300               304
Setup WNS at SS, placement (ps)   \-                +93.3
Setup WNS at SS, global route     +14.4             +42.1
Hold WNS at FF, global route      +11.7             +6.5
Setup WNS at SS, extracted (ps)   +23.0             +41.2
Hold WNS at FF, extracted (ps)    +11.2             +8.5
Router markers                    3                 0
Total wire length (um)            136,666           136,569
Utilization (own check)           54.6%             53.8%
Die area (um2)                    8,901             9,014
================================  ================  ================

The ECO stage found nothing to repair and kept the routed database::

    ECO: setup 41.2 ps at slow, hold 8.5 ps at fast, 0 electrical misses
    ECO: 0 signal nets at routing markers

The utilization check reads 53.8% (cells and taps 3,290 um2 and register
files 1,124 um2 over 8,209 um2). The partition's scan check passes with
four chains of 781 and 782 flops. The rails that lost their strap vias are
fed from the pair 7 um in; their drop is in the partition's sign-off run.

The routed partition is in sre_bucket_route.png.

Supply vias at the edge
-----------------------

The first route of this outline had no via stacks under either strap pair
of the band, and the sign-off's drop check failed there::

    fail drop/VDD: 0.72471 % (at most 0.5), 5.07 mV at hold3301 (101.709, 58.05)
    fail drop/VSS: 0.78186 % (at most 0.5), 5.47 mV at elem_data_q[95]$_DFF_P_ (101.331, 49.68)

The rails beside the port registers were fed only from the pair 7 um in.
Adding the stacks back on the routed database was tried and dropped: the
router had used the freed tracks, and at most 46 of the 176 stack places
under the band's straps were clear of signal shapes on M2 to M4 even with
no spacing allowed. Since every rail needs its own stack, a partial set
leaves the worst drop where it was. The route stage now restores the stacks
under the edge pair before routing, and the inner pair, where the markers
of run bucket_06_route stood, stays without. The same global route was
routed again in 43 minutes on 10 threads::

    5647. 1243. 630. 113. 58. 33. 32. 32. 0.

The ECO stage again kept the routed database (setup +41.2 ps at SS, hold
+9.6 ps at FF, no electrical miss, no marker).

Whole sign-off
--------------

The partition's whole sign-off run with --record (build/signoff/sre_bucket,
16 minutes on 5 cores) ends::

    PASS  ir           2 of 2 items passed, 737 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 958 s
    SIGNOFF PASS sre_bucket: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ================  ================
Figure                            First route       Edge pair kept
================================  ================  ================
Router markers                    0                 0
Static drop VDD, sign-off         0.725%            0.338%
Static drop VSS, sign-off         0.782%            0.328%
Setup WNS at SS, sign-off (ps)    \-                +41.2
Hold WNS, sign-off (ps)           \-                +9.6
Mutants caught                    \-                28 of 30, 16 of 20
Power (mW, sign-off workload)     \-                55.3
================================  ================  ================

Own checks on the final database: scan check and shift simulation pass
(the broken-chain copy fails, as it must), clock check passes at all three
corners (247 port registers within 14.2 ps of their mean), four-state
passes (79 checks), register-file paths +385.3 ps at SS (estimate),
utilization 53.8%, and the floorplan check passes with chains of 782, 782,
781 and 781 flops.

The floorplan check read the routed database only after two fixes: it now
reads signal wire layers from a DEF of the database, and it traces each
chain through buffers and hold buffers. On a copy of the final database
with one scan input cut it fails, as it must::

    chains       FAIL lengths 782 782 781 97 of 3126 scan flops, limit 1600, within 5.0%

Its wiring item was not run on a database with a wire above M5.
