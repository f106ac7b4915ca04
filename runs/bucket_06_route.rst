========================================
Partition routed on the paired floorplan
========================================

The partition of run bucket_05_file_pairs was routed in detail, taken
through the ECO stage and the final stage, streamed to GDS, and its views
were written. Detailed routing took 74 minutes on 10 threads and stopped,
as the flow now sets, after its 20th pass::

    [INFO DRT-0199]   Number of violations = 3.
    Total wire length = 136666 um.

The three markers lie on M4 near the east edge, where the port nets meet
the supply via stacks (two shorts with VSS and one spacing to VDD). In the
first route of this floorplan they stood from pass 19 to pass 43, and each
pass on stubborn tiles took 5 to 25 minutes. Routing the three marked nets
again on the routed database made the router report over 300,000 markers
half-way through its first pass, so that run was stopped, and the ECO stage
now keeps the routing and leaves the markers to the sign-off's DRC.

The ECO stage read the extracted parasitics and found nothing to repair::

    ECO: setup 23.0 ps at slow, hold 11.2 ps at fast, 0 electrical misses
    ECO: 3 signal nets at routing markers

================================  ===============  ===============
Figure                            bucket_04_route  This run
================================  ===============  ===============
Setup WNS at SS, extracted (ps)   -3.6             +23.0
Hold WNS at FF, extracted (ps)    -4.4             +11.2
Slew misses at SS                 23               0
Router markers                    0                3
Total wire length (um)            151,066          136,666
================================  ===============  ===============

A sign-off run of some checks on the final database
(build/so/bucket_partial, with --only) passed grid, slack (42 of 43 items,
the 43rd being the stale pending row), electrical and clocks. It failed
routing and drc by thousands of markers::

    fail rules/Min_Area/M2: 8441
    fail rules/Corner_Spacing/M3: 1856
    fail rule/M3.S.6: 739 of 'Min. corner-to-corner spacing between two M3'
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

Both the ECO stage and the final stage extracted parasitics before they
wrote their databases, which dropped the router's patches. The ECO stage now
keeps the routed database file when it has nothing to repair, and the final
stage writes its database, DEF and netlist before it extracts. Checked again with the patches in
(build/so/bucket_routing), routing and drc fail only at the router's three
markers::

    fail shorts: 2 shorts: VSS to net2583 on M4 at 98.592 64.806 um,
                 VSS to net2525 on M4 at 98.592 66.432 um
    fail rules/Metal_Spacing/M4: 1, VDD and net2082 at 98.784 65.085 um
    fail rule/M4.AUX.3: 4 of 'M4 may not bend'
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm'

The three nets run from port registers to ports beside the supply via
stacks at the east edge, and are the next ECO.

It also failed ir against the stale pending row only. The static drop,
with every M5 supply pin as a source, is within the partition's 0.5% share::

    drop/VDD  0.33829 % (at most 0.5), 2.37 mV at g_lane[1].u_lane.u_sram.u_regfile
    drop/VSS  0.32786 % (at most 0.5), 2.3 mV at g_lane[1].u_lane.u_sram.u_regfile

against 0.505% on VDD in run bucket_04_route, before the straps were set to
the register files' edges.

The own checks on the final layout: SLVT 0% (RVT 21,492, LVT 3,432),
register-file paths +369.6 ps at the slow corner, partition utilization
54.6% (cells and taps 3,299 um2 and register files 1,124 um2 over 8,101 um2),
0.6 points over the 54% target, and the four-state simulation of the final
netlist passes. Flat timing of the partition alone, from its final netlist
and SPEF in sta::

    sre_bucket func  slow setup WNS    26.9 ps  hold WNS    46.0 ps
    sre_bucket func  fast setup WNS   189.4 ps  hold WNS    11.2 ps
    sre_bucket shift fast setup WNS  1823.7 ps  hold WNS    18.8 ps

The whole sign-off run, with its record, has not been made on this layout.

The register-file figures rest on its typical-only timing view and are
estimates.
