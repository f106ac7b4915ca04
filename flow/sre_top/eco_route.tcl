# ----------------------------------------------------------------------
# eco_route.tcl    Top slew repair by load splitting on the routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_repair.tcl

# The database from the ECO's swaps, read from its file so that the
# router's patches are kept. Swaps keep every net, so the routed
# extraction of the route stage still holds.
open_stage 5_2_eco_swapped
read_partition_views
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

define_process_corner -ext_model_index 0 rcx
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
read_constraints $sdc_func
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}

proc eco_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
                [sta::time_sta_ui [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                                             [sta::worst_slack_scene [sta::find_scene fast] min])}]]]
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                  [sta::max_fanout_violation_count]}]
}

# Nets of the pins in an electrical report
proc violating_nets {path} {
    global block
    set nets {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                close $handle
                error "electrical report names $name, which is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {[$net getSigType] ne "SIGNAL"} {
                close $handle
                error "electrical miss on [$net getName], which is not a signal net"
            }
            dict set nets [$net getName] $net
        } elseif {[regexp {VIOLATED} $line]} {
            close $handle
            error "electrical report line not understood: $line"
        }
    }
    close $handle
    return [dict values $nets]
}

report_timing_stage 5_2_eco_route_start_slow slow
report_timing_stage 5_2_eco_route_start_fast fast
lassign [eco_slacks] start_setup start_hold
puts [format "ECO route: start, setup %.1f ps at slow, hold %.1f ps, %d electrical misses" \
          $start_setup $start_hold [electrical_count]]

# ----------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------

# After the swaps, the slew misses of run top_08_padded_rebuild all lay on
# the loads of one net with 99 loads spread over 20 um, whose routed wire
# resistance took the slew from 118 ps at the driver to 341 ps at the far
# loads. A stronger or faster driver cannot mend that, so the loads are
# split among buffers, each near its own group. Nets within 5% of the
# limit are split too, since sign-off extracts the routes again.
set slew_limit_margin 304
set slew_limit 320
set_max_transition $slew_limit_margin [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_eco_route_split.rpt
set split_nets [violating_nets $report_dir/5_2_eco_route_split.rpt]
set_max_transition $slew_limit [current_design]
puts "ECO route: [llength $split_nets] nets over $slew_limit_margin ps of slew or over their load limit"
if {![llength $split_nets]} {
    puts "ECO route: nothing to split"
    file copy -force $build_dir/5_2_eco_swapped.odb $build_dir/5_2_eco.odb
    exit
}

# Loads in groups of at most group_size, halved along the longer side
set group_size 20
proc load_groups {iterms} {
    global group_size
    if {[llength $iterms] <= $group_size} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -command [list compare_at $index] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]]
}
proc compare_at {index a b} {
    return [expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}]
}

remove_fillers
global_route -start_incremental

set buffer_cell BUFx6f_ASAP7_75t_L
set unit [$block getDbUnitsPerMicron]
set changed_nets {}
set new_buffers {}
set handle [open $report_dir/5_2_eco_route_splits.txt w]
foreach net $split_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set groups [load_groups $loads]
    dict set changed_nets [$net getName] $net
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / [llength $group]}]
        # A net with few loads gets one buffer halfway along, which halves
        # the wire that each side drives
        if {[llength $groups] == 1} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set pins {}
        foreach iterm $group {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend pins $pin
        }
        set name eco_split_[llength $new_buffers]
        # insert_buffer appends a number to the names it is given
        set made [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
                      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]]
        set buffer [sta::sta_to_db_inst $made]
        if {$made eq "" || $buffer eq "NULL"} {
            error "insert_buffer made no $name on [$net getName]"
        }
        lappend new_buffers $buffer
        set output [[$buffer findITerm Y] getNet]
        dict set changed_nets [$output getName] $output
    }
    puts $handle [format "%s driver %s, %d loads in %d groups" [$net getName] \
                      [[$driver getInst] getName] [llength $loads] [llength $groups]]
}
close $handle
puts "ECO route: [llength $new_buffers] buffers on [llength $split_nets] nets"

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pad_port_buffers
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect
check_supply_pins

# Routes of the changed nets only; every other wire stays as routed
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_route_congestion.rpt
puts "ECO route: [dict size $changed_nets] nets routed again"

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1
stop_on_route_markers $report_dir/5_2_eco_drc.rpt
# Written before extraction, which drops the router's patches
save_stage 5_2_eco_routed

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_timing_stage 5_2_eco_rerouted_slow slow
report_timing_stage 5_2_eco_rerouted_fast fast
lassign [eco_slacks] routed_setup routed_hold
set routed_electrical [electrical_count]
puts [format "ECO route: rerouted, setup %.1f ps at slow, hold %.1f ps at slow and fast, %d electrical misses" \
          $routed_setup $routed_hold $routed_electrical]
if {$routed_setup < 0 || $routed_hold < 0 || $routed_electrical > 0} {
    error "ECO route: misses left after the splits and the reroute"
}
file rename -force $build_dir/5_2_eco_routed.odb $build_dir/5_2_eco.odb
