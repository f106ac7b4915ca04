=============================================================
Partition placement: the scan enable as a placer-buffered net
=============================================================

The first placement of ``sre_bucket`` with scan flops and clock gates missed
the slow corner by far::

    WNS -747.5 ps  TNS -720717.6 ps  setup violations 2302  worst hold -6.5 ps
    scan_en (input port clocked by clk_core) -> g_lane[0].u_lane.result_value[0]/SE

The worst 2,302 endpoints were the SE pins of the scan flops. The placer had
buffered the 2,854-pin ``scan_en`` net as one chain of 18 buffers. The
functional constraint gives ``scan_en`` the partition's 545 ps input budget,
so the chain failed setup in the functional mode.

The fix holds the net out of global placement and then builds a tree by
location (256, 16 and 1 buffers) before ``repair_design``. The next placement
met the slow corner::

    WNS 8.0 ps  TNS 0.0 ps  setup violations 0  worst hold -6.5 ps

Its worst paths were still ``scan_en`` into lane 3's SE pins (+8 ps), and the
worst register path was the lane's accumulate loop from ``l3_addend`` (+66 ps),
whose register drove all three accumulate units.
