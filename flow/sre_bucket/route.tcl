# ----------------------------------------------------------------------
# route.tcl    Bucket partition detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router stops after 20 passes. In the first run of the paired
# floorplan three markers stood from pass 19 on, and each later pass on
# stubborn tiles took 5 to 25 minutes without removing one. What is left
# goes to the ECO stage, which routes the marked nets again.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 20 -verbose 1

save_stage 5_route
