# ----------------------------------------------------------------------
# route.tcl    Top detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_1_global_route
read_partition_views
set_routing_layers -signal $signal_layers -clock $clock_layers

set_thread_count $::env(ROUTE_THREADS)
# Capped at 20 passes, as in the partition. Two markers that stood after
# them in a repeat of release 1.0 would not have cleared in later passes,
# so what is left is routed again in its window by the make rule, and the
# stage's database is deleted if any marker stays.
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 20 -verbose 1

save_stage 5_route
