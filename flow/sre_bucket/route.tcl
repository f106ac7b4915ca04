# ----------------------------------------------------------------------
# route.tcl    Bucket partition detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/port_band.tcl

open_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Supply vias under the edge pair
restore_edge_vias
check_power_grid -net VDD
check_power_grid -net VSS

# The router stops after 20 passes. In the first run of the paired
# floorplan three markers stood from pass 19 on, and each later pass on
# stubborn tiles took 5 to 25 minutes without removing one. Markers left
# then are routed again in their windows by the make rule, one round to a
# process, and the stage's database is deleted if any stay.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 20 -verbose 1

save_stage 5_route
