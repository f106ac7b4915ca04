# ----------------------------------------------------------------------
# finish.tcl    Top final database, netlist and reports
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_2_eco
read_partition_views
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $sdc_func

# The database, DEF and netlist are written before any extraction, which
# drops the router's patches from the database in memory. Setup misses left
# after routing are the ECO stage's.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 rcx

# Supplies of every cell, fill included
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/6_final_grid_$net.rpt
}
check_placement -verbose

# Database, DEF and netlist
# The netlist leaves out taps, fill and decaps, which have no function.
save_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# ----------------------------------------------------------------------
# Reports with extracted parasitics
# ----------------------------------------------------------------------

# Each corner gets its own copy of the SPEF from the one set of extraction
# rules. Sign-off holds scan enable low in this mode.
# The constraints are read once the parasitics are, so that the port
# delays count from the routed tree's mean arrival, and the parasitics are
# read again for the loads that the constraints set.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
    write_spef $build_dir/6_final_$corner.spef
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
unset ::scan_enable_free
read_constraints $sdc_func
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_timing_stage 6_final_slow slow
report_timing_stage 6_final_fast fast
report_design_area
