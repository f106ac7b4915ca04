# ----------------------------------------------------------------------
# openroad.tcl    Shared views, checks and reports for OpenROAD stages
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set block_name $::env(BLOCK)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# The fast RVT library is a later release whose XOR and half-adder arcs are
# split differently from the slow one's; the mismatch warnings say nothing.
suppress_message STA 1111

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_timing_views {} {
    global corners macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# One corner alone, for checks and timing views
proc read_corner_views {corner} {
    global macro_libs
    define_corners $corner
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Scan flops may be resized once they are in; the rest of the list holds.
proc apply_dont_use {} {
    global dont_use_patterns dont_use_except
    foreach pattern $dont_use_patterns {
        set_dont_use [get_lib_cells -quiet $pattern]
    }
    foreach pattern [concat $dont_use_except SDFH*] {
        unset_dont_use [get_lib_cells -quiet $pattern]
    }
}

proc open_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_timing_views
    apply_dont_use
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every object query in a constraint file must match, pattern by pattern,
# so a renamed port or pin stops the flow instead of dropping a constraint.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set valued_options {-filter -of_objects -hsc}

proc strict_query {command args} {
    global valued_options
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $valued_options} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            if {$word ne "-quiet"} {
                lappend options $word
            }
        } else {
            lappend patterns {*}$word
        }
    }
    if {![llength $patterns]} {
        set found [::strict::$command -quiet {*}$options]
        if {![llength $found]} {
            error "$command $args matches nothing"
        }
        return $found
    }
    set found {}
    foreach pattern $patterns {
        set matched [::strict::$command -quiet {*}$options $pattern]
        if {![llength $matched]} {
            error "$command $pattern matches nothing"
        }
        lappend found {*}$matched
    }
    return $found
}

proc read_constraints {sdc} {
    global strict_queries
    namespace eval ::strict {}
    foreach command $strict_queries {
        rename ::$command ::strict::$command
        proc ::$command {args} "strict_query $command {*}\$args"
    }
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach command $strict_queries {
        rename ::$command {}
        rename ::strict::$command ::$command
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

proc check_constraints {stage} {
    global report_dir
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
                   -generated_clocks > $report_dir/${stage}_check_setup.rpt]
    if {!$clean} {
        puts [read_file $report_dir/${stage}_check_setup.rpt]
        error "check_setup is not clean (see $report_dir/${stage}_check_setup.rpt)"
    }
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Block terminals of the named ports, buses in bit order
proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set term [$bterm getName]
            if {$term eq $name} {
                lappend bits [list -1 $term]
            } elseif {[regexp {^(.+)\[([0-9]+)\]$} $term -> base bit] && $base eq $name} {
                lappend bits [list $bit $term]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Ports of each group in order along one edge, on the layer's tracks,
# spread over the core's span, or from start (um) to its end, with four
# empty slots between groups
proc place_edge_pins {edge layer groups {start {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    if {$edge in {north south}} {
        set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    }
    set lists {}
    set slots 0
    foreach {group names} $groups {
        set ports [ports_in_order $names]
        lappend lists $ports
        incr slots [llength $ports]
    }
    incr slots [expr {4 * ([llength $lists] - 1)}]
    if {$edge in {east west}} {
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set low [$core xMin]
        set high [$core xMax]
    }
    if {$start ne ""} {
        set low [expr {max($low, round($start * $unit))}]
    }
    set first [lsearch -bisect -integer $grid $low]
    set last [lsearch -bisect -integer $grid $high]
    set step [expr {($last - $first) / $slots}]
    if {$step < 2} {
        error "[expr {$slots}] pin slots do not fit on the $edge edge"
    }
    set index [expr {$first + ($last - $first - $step * ($slots - 1)) / 2}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
    set length 0.192
    foreach ports $lists {
        foreach port $ports {
            set along [expr {[lindex $grid $index] / double($unit)}]
            set half [expr {$length / 2}]
            switch $edge {
                east  { set location [list [expr {[$die xMax] / double($unit) - $half}] $along]; set size [list $length $width] }
                west  { set location [list [expr {[$die xMin] / double($unit) + $half}] $along]; set size [list $length $width] }
                north { set location [list $along [expr {[$die yMax] / double($unit) - $half}]]; set size [list $width $length] }
                south { set location [list $along [expr {[$die yMin] / double($unit) + $half}]]; set size [list $width $length] }
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr index $step
        }
        incr index [expr {4 * $step}]
    }
}

# ----------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------

# Halves a list of {x y pin} entries along its longer side until each part
# holds at most size entries
proc split_by_location {entries size} {
    if {[llength $entries] <= $size} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_location [lrange $sorted $half end] $size]]
}

# A buffer tree by location for a placed high-fanout net: each level gives
# every cluster of loads a buffer at its centre, and the new buffers are the
# loads of the next level, up to one root buffer at the centre of all.
# Buffers are named by level, leaves first; the last one serves the rest.
# Nets take a prefix of their own, since insert_buffer numbers both names
# and an instance that shares a net's name stops Verilator.
proc build_fanout_tree {net_name buffers size} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set level 0
    while {1} {
        set entries {}
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend entries [list $x $y $pin]
        }
        if {[llength $entries] <= 1} {
            break
        }
        incr level
        set buffer [lindex [get_lib_cells */[lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]] 0]
        set index 0
        foreach cluster [split_by_location $entries $size] {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
            insert_buffer -buffer_cell $buffer -net $net_name -load_pins [lmap entry $cluster {lindex $entry 2}] \
                -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
                -buffer_name ${net_name}_tree${level}_$index -net_name ${net_name}_tree${level}_net$index
            incr index
        }
        puts "Fanout tree of $net_name: level $level has $index buffers"
    }
}

# ----------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------

# Macros inside the core, on the manufacturing grid, placed and apart
proc check_macros {} {
    set top_block [ord::get_db_block]
    set core [$top_block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$top_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        return
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach coordinate [$inst getLocation] {
            if {$coordinate % $grid} {
                error "macro $name is off the manufacturing grid"
            }
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    puts "Macros: [llength $macros] placed, legal and apart"
}

# Every supply pin of every instance on its net
proc check_supply_pins {} {
    set open {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on their net, first: [lrange $open 0 9]"
    }
    puts "Supply pins: $count connected"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc vt_mix {} {
    set count(R) 0
    set count(L) 0
    set count(SL) 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
            incr count($tag)
            incr total
        }
    }
    set share [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
    return [format "RVT %d  LVT %d  SLVT %d  (SLVT %.1f%% of %d cells)" $count(R) $count(L) $count(SL) $share $total]
}

proc report_timing_stage {stage corner} {
    global report_dir
    set path $report_dir/${stage}_timing.rpt
    set handle [open $path w]
    set scene [sta::find_scene $corner]
    puts $handle "Corner $corner, [vt_mix]"
    puts $handle [format "WNS %.1f ps  TNS %.1f ps  setup violations %d  worst hold %.1f ps  (hold TNS %.1f ps)" \
                      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                      [sta::endpoint_violation_count max] \
                      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    close $handle
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format summary >> $path
    set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        {*}$registers -format summary >> $path
    report_checks -scenes $corner -path_delay max -group_path_count 1 {*}$registers \
        -fields {slew cap fanout} -digits 1 >> $path
    report_checks -scenes $corner -path_delay max -group_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $path
    set macros {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
    }]] {
        lappend macros {*}[get_cells -filter "ref_name == $master" *]
    }
    if {[llength $macros]} {
        set handle [open $path a]
        puts $handle "Macro pins"
        close $handle
        report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
            -to [get_pins -of_objects $macros -filter "direction == input"] >> $path
        report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
            -through [get_pins -of_objects $macros -filter "direction == output"] >> $path
    }
    report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -format summary >> $path
    puts [read_file $path]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}
