# ----------------------------------------------------------------------
# place.tcl    Bucket partition placement and electrical repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_pdn
read_constraints $sdc_func
check_constraints 4_place

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
# Synthesis buffers go first, so that the placer sizes the nets itself.
# The placer would chain buffers on scan enable, so that net waits for a
# tree of its own.
remove_buffers
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# Scan enable tree
build_fanout_tree scan_en {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R} 16

# Electrical repair
estimate_parasitics -placement
repair_design
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie /]] 0]
}

# Detailed placement
pad_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_stage 4_place slow
report_design_area

save_stage 4_place
write_def $build_dir/4_place.def
