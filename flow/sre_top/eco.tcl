# ----------------------------------------------------------------------
# eco.tcl    Top repair with extracted parasitics
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_route
read_partition_views
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wire resistance and capacitance for the nets that the repair makes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routed parasitics, one extraction read by each corner
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_timing_stage 5_2_eco_before_slow slow
report_timing_stage 5_2_eco_before_fast fast

# A routed database without misses is kept as it is, since routing every
# wire again costs most of an hour and changes slack by a few picoseconds.
# Extraction drops the router's patches, so the database is copied as it
# was written rather than saved from this session.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                       [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps at fast, %d electrical misses" \
          $setup_worst $hold_worst $electrical]
if {$setup_worst >= 0 && $hold_worst >= 5 && $electrical == 0} {
    puts "ECO: no misses, routed database kept"
    file copy -force $build_dir/5_route.odb $build_dir/5_2_eco.odb
    file mtime $build_dir/5_2_eco.odb [clock seconds]
    exit
}

# Setup misses alone are first repaired by threshold swaps. A swap keeps
# the cell's footprint and pins, so the routing stands. The swaps are made
# on a second copy of the routed database, read from its file, since the
# copy in this session lost the router's patches to extraction.
proc eco_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
                [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}
if {$setup_worst < 0 && $hold_worst >= 5 && $electrical == 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down
    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
            lappend swaps [list $name $master]
        }
    }
    lassign [eco_slacks] swap_setup swap_hold
    puts [format "ECO: %d threshold swaps, setup %.1f ps at slow, hold %.1f ps at fast" \
              [llength $swaps] $swap_setup $swap_hold]
    if {$swap_setup >= 0 && $swap_hold >= 0} {
        set handle [open $report_dir/5_2_eco_swaps.txt w]
        set copy [odb::dbDatabase_create]
        odb::read_db $copy $build_dir/5_route.odb
        set copy_block [[$copy getChip] getBlock]
        foreach swap $swaps {
            lassign $swap name master
            [$copy_block findInst $name] swapMaster [$copy findMaster $master]
            puts $handle "$name $master"
        }
        close $handle
        report_timing_stage 5_2_eco_swaps_slow slow
        report_timing_stage 5_2_eco_swaps_fast fast
        odb::write_db $copy $build_dir/5_2_eco.odb
        exit
    }
    puts "ECO: threshold swaps leave misses, so the design is repaired and routed again"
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

set setup_margin 5
set hold_margin  10
repair_design -slew_margin 10 -max_wire_length 100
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
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: $moved new or resized cells placed"

filler_placement $fill_masters
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

# Every signal wire is routed again along its guide, as in the partition,
# where routing only the changed nets beside the old wires crashed the
# router.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1

save_stage 5_2_eco
