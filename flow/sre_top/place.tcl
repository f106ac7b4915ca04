# ----------------------------------------------------------------------
# place.tcl    Top placement around the partitions and electrical repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_pdn
read_partition_views
read_constraints $sdc_func
check_constraints 4_place

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Synthesis buffers go first, so that the placer sizes the nets itself. Each
# port then gets its own buffer beside the pin, in the south strip for the
# wide interfaces.
remove_buffers
buffer_ports -buffer_cell $port_buffer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# Electrical repair
estimate_parasitics -placement
repair_design
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie /]] 0]
}

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_stage 4_place slow
report_design_area

save_stage 4_place
write_def $build_dir/4_place.def
