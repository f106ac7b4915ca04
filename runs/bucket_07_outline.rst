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
