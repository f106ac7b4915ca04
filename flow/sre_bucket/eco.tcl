# ----------------------------------------------------------------------
# eco.tcl    Bucket partition repair with extracted parasitics
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_repair.tcl

open_stage 5_route
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wire resistance and capacitance for the nets that the repair makes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routed parasitics
# Wires that detour around the register files show only once routed, so
# the last slew, setup and hold misses are repaired here, each corner with
# its own copy of the SPEF.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_timing_stage 5_2_eco_before_slow slow
report_timing_stage 5_2_eco_before_fast fast

# A routed database without misses is kept as it is, since routing every
# wire again costs half an hour and changes slack by a few picoseconds.
set setup_margin 5
set hold_margin  10
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                       [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps at fast, %d electrical misses" \
          $setup_worst $hold_worst $electrical]

# The route stage leaves no marker, and a database with one is never kept
set markers [read_route_markers $report_dir/5_route_drc.rpt]
if {[llength $markers]} {
    error "ECO: [llength $markers] routing markers in the routed database"
}

if {$setup_worst >= 0 && $hold_worst >= $hold_margin / 2.0 && $electrical == 0} {
    # Extraction drops the router's patches, so the routed database is
    # kept as it was written.
    file copy -force $build_dir/5_route.odb $build_dir/5_2_eco.odb
    file mtime $build_dir/5_2_eco.odb [clock seconds]
    exit
}

# Cells as routed, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The slew margin keeps the repaired nets clear of the limit once routed
# again.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move: the rest stay locked where they were
# routed while the new ones are legalised.
set locked {}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moved
    }
}
pad_port_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: $moved new or resized cells placed"

# Fill goes back before routing, as in the first pass
filler_placement $fill_masters
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

# Every signal wire is routed again along its guide. Routing only the
# changed nets beside the old wires left the router with hundreds of
# thousands of markers and a crash.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1
stop_on_route_markers $report_dir/5_2_eco_drc.rpt

save_stage 5_2_eco
