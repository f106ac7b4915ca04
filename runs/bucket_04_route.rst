=================================================
Partition routed and the first whole sign-off run
=================================================

The partition was taken from placement through scan stitching (four chains
by location), the clock tree, timing repair at the slow and fast corners,
global and detailed routing, fill and the GDS, and then through the first
whole ``signoff`` run (``build/so/bucket_full``). Detailed routing ended
clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 151066 um.

The flow's own reports on the routed database (extracted parasitics)::

    6_final slow: WNS -3.6 ps  TNS -3.6 ps  setup violations 1  worst hold 36.1 ps
    6_final fast: WNS 201.6 ps  worst hold -4.4 ps  (hold TNS -6.1 ps)

Sign-off passed 24 checks, among them bench, gatesim, coverage, mutants (27
of 30, 15 of 20), equiv, rtl, structure, crossings, routing, drc, lvs, power,
clocks and sdc, and failed four::

    FAIL  slack        setup/func/SS: -0.003612 ns, read_data[20] -> result_value[8] (lane 0)
                       hold/func/FF: -0.004421 ns, 4 of 6578 endpoints (lane 0 scan inputs)
    FAIL  electrical   slew/func/SS: 23 pins over; worst l1_value[1]/D 0.394 ns (at most 0.32)
    FAIL  ir           drop/VDD: 0.505 % (at most 0.5), 3.53 mV beside lane 3's register file
    ERROR record       runs/signoff.csv has no row for sre_bucket

The figures of that run, below, are the partition's current results.

====================================  ==============
Figure                                Value
====================================  ==============
Utilization (cells, taps, macros)     54.6%
Placed cells                          24,712
Cell area                             3,252 um2
Clock insertion at SS, mean           264 ps
Clock skew                            94 ps
Port skew                             35 ps
Scan chains                           782, 782, 781, 781 flops
Power on the workload                 55.7 mW
Static drop, VDD                      0.505%
Router and deck markers               0
====================================  ==============

The setup miss and the slew misses sit in lane 0, whose column is the
westmost and furthest from the ports. The hold misses are scan-input paths
in the same lane. They are the next work, as a scripted ECO on the routed
database (a few resized or added cells), and the drop is to be met with one
more M5 strap pair over lane 3. The register-file figures rest on its
typical-only view and are estimates.
