# ----------------------------------------------------------------------
# finish.tcl    Bucket partition final database, netlist and reports
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_2_eco
set block [ord::get_db_block]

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

# The one set of extraction rules serves both corners, and each corner
# reads the SPEF for itself. Extraction drops the router's patches, so it
# comes after the database and the DEF are written.
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_timing_stage 6_final_slow slow
report_timing_stage 6_final_fast fast
report_design_area
