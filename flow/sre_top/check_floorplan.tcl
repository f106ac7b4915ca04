# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed top level against its floorplan targets
# ----------------------------------------------------------------------

# Flow settings under test
set database $::env(CHECK_DB)
source flow/common/platform.tcl
source flow/sre_top/setup.tcl
set flow_signal_layers $signal_layers
set flow_clock_layers  $clock_layers
set flow_pin_order     $pin_order_file

# Targets
# They are the plan's and are written here, not read from the flow's
# settings, so a wrong setting shows as a failure. Tree and repair add 7 to
# 10 points after placement, so the free area is held to 65% here.
set target_utilization 65.0
set target_aspect      1.40
set aspect_tolerance   0.05
set channel_limit      12.0
set keep_out           1.0
set partition_master   sre_bucket
set partition_places   {u_bucket0 {west south R0} u_bucket1 {west north R0}
                        u_bucket2 {east south MY} u_bucket3 {east north MY}}
set south_prefixes     {req_ ret_ snp_ res_}
set east_prefixes      {ahb_ clk_ rst_ scan_ test_mode}
set top_layer          M7
set supply_layer       M9

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
    global unit
    return [expr {$value / double($unit)}]
}

proc verdict {item ok text} {
    global failures
    puts [format "%-12s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

proc layer_number {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------
# Partitions: count, places and orientation
# ----------------------------------------------------------------------

set partitions {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        dict set partitions [$inst getName] $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
verdict partitions [expr {[lsort [dict keys $partitions]] eq [lsort [dict keys $partition_places]]}] \
    "instances of $partition_master: [lsort [dict keys $partitions]]"

set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {name inst} $partitions {
    if {![dict exists $partition_places $name]} {
        continue
    }
    lassign [dict get $partition_places $name] column row orientation
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found_column [expr {$x < $die_centre_x ? "west" : "east"}]
    set found_row    [expr {$y < $die_centre_y ? "south" : "north"}]
    verdict orientation [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        "$name [$inst getOrient] [$inst getPlacementStatus], plan $orientation"
    verdict place [expr {$found_column eq $column && $found_row eq $row}] \
        "$name in the $found_column column, $found_row row, plan $column $row"
}

# ----------------------------------------------------------------------
# Outline: aspect, spine and channels
# ----------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.3f:1, target %.2f:1 within %.2f" \
         [um [$die dx]] [um [$die dy]] $aspect $target_aspect $aspect_tolerance]

# Every gap between two partitions, or between a partition and the core's
# edge, is a plain channel, except the spine between the columns.
set west {}
set east {}
dict for {name inst} $partitions {
    set box [$inst getBBox]
    if {[$box xMin] < $die_centre_x} {
        lappend west $box
    } else {
        lappend east $box
    }
}
if {[llength $west] == 2 && [llength $east] == 2} {
    set spine_x0 [tcl::mathfunc::max {*}[lmap box $west {$box xMax}]]
    set spine_x1 [tcl::mathfunc::min {*}[lmap box $east {$box xMin}]]
    puts [format "%-12s %-4s %s" spine "--" [format "%.3f um between the columns" [um [expr {$spine_x1 - $spine_x0}]]]]
    foreach {side boxes} [list west $west east $east] {
        set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
        lassign $boxes south north
        set gaps [list \
            "$side strip"   [expr {[$south yMin] - [$core yMin]}] \
            "$side channel" [expr {[$north yMin] - [$south yMax]}] \
            "$side north"   [expr {[$core yMax] - [$north yMax]}]]
        if {$side eq "west"} {
            lappend gaps "west edge" [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]] - [$core xMin]}]
        } else {
            lappend gaps "east edge" [expr {[$core xMax] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]}]
        }
        foreach {gap size} $gaps {
            verdict channel [expr {$size >= 0 && [um $size] <= $channel_limit}] \
                [format "%s %.3f um, limit %.1f um" $gap [um $size] $channel_limit]
        }
    }
} else {
    verdict channel 0 "the channels need two partitions in each column"
    set spine_x0 $die_centre_x
    set spine_x1 $die_centre_x
}

# ----------------------------------------------------------------------
# Utilization: standard cells and taps over the free core
# ----------------------------------------------------------------------

set partition_area 0.0
dict for {name inst} $partitions {
    set box [$inst getBBox]
    set partition_area [expr {$partition_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% (cells and taps %.0f um2, free core %.0f um2 of %.0f um2), target %.1f%%" \
         $utilization $cell_area $free_area $core_area $target_utilization]

# ----------------------------------------------------------------------
# Keep-outs around the partitions
# ----------------------------------------------------------------------

set intruders {}
set unplaced {}
set margin [expr {round($keep_out * $unit)}]
foreach cell $cells {
    if {![$cell isPlaced]} {
        lappend unplaced [$cell getName]
        continue
    }
    set other [$cell getBBox]
    dict for {name inst} $partitions {
        set box [$inst getBBox]
        if {[$other xMin] < [$box xMax] + $margin && [$other xMax] > [$box xMin] - $margin &&
            [$other yMin] < [$box yMax] + $margin && [$other yMax] > [$box yMin] - $margin} {
            lappend intruders [$cell getName]
        }
    }
}
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] cells not placed [lrange $unplaced 0 4]"
verdict keep-out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $keep_out um of a partition [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Ports: sides, layers and the south order
# ----------------------------------------------------------------------

proc has_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string match ${prefix}* $name]} {
            return 1
        }
    }
    return 0
}

# The east pins stand in the channel between the east partitions.
set channel_y0 [$die yMin]
set channel_y1 [$die yMax]
if {[llength $east] == 2} {
    set channel_y0 [tcl::mathfunc::min {*}[lmap box $east {$box yMax}]]
    set channel_y1 [tcl::mathfunc::max {*}[lmap box $east {$box yMin}]]
}

set wrong_side {}
set high_layer {}
set supply_layers {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend wrong_side "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        lappend high_layer $name
    }
    if {[has_prefix $name $south_prefixes]} {
        if {[$box yMin] != [$die yMin]} {
            lappend wrong_side "$name (not south)"
        }
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    } elseif {[has_prefix $name $east_prefixes]} {
        if {[$box xMax] != [$die xMax] || [$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} {
            lappend wrong_side "$name (not east in the channel)"
        }
    } else {
        lappend wrong_side "$name (no interface)"
    }
}
verdict pin-side [expr {![llength $wrong_side]}] \
    "[llength $wrong_side] signal ports off their edge [lrange $wrong_side 0 4]"
verdict pin-layer [expr {![llength $high_layer]}] "[llength $high_layer] signal ports above $top_layer"
verdict supply-pins [expr {[llength $supply_layers] && [lsort -unique $supply_layers] eq $supply_layer}] \
    "[llength $supply_layers] supply pin shapes on [lsort -unique $supply_layers], plan $supply_layer"

# The frozen order is the committed pin order file, west to east.
set frozen {}
set handle [open $flow_pin_order]
while {[gets $handle line] >= 0} {
    if {[lindex $line 1] eq "south"} {
        lappend frozen [lindex $line 0]
    }
}
close $handle
set south [lsort -integer -index 0 $south]
set placed_order [lmap entry $south {lindex $entry 1}]
set first_difference [lsearch -exact -not -all [lmap a $placed_order b $frozen {expr {$a eq $b}}] 1]
verdict pin-order [expr {[llength $frozen] && ![llength $first_difference]}] \
    "[llength $placed_order] south ports, [llength $frozen] in $flow_pin_order,\
     [llength $first_difference] out of place [lmap i [lrange $first_difference 0 2] {lindex $placed_order $i}]"

# The plan's rules: the data of elements 0 to 7 west of the spine and of 8
# to 15 east of it, in element order, each return word beside the result
# word of the same bits, and the narrow interfaces under the spine.
set misplaced {}
set previous -1
foreach entry $south {
    lassign $entry x name
    if {[regexp {^(ret|res)_data\[([0-9]+)\]$} $name -> bus bit]} {
        set element [expr {$bit / 32}]
        set wanted [expr {$element < 8 ? $x <= $spine_x0 : $x >= $spine_x1}]
        set word [expr {2 * $element + ($bus eq "res")}]
        if {!$wanted || $word < $previous} {
            lappend misplaced $name
        }
        set previous $word
    } elseif {$x < $spine_x0 || $x > $spine_x1} {
        lappend misplaced $name
    }
}
verdict pin-plan [expr {![llength $misplaced]}] \
    "[llength $misplaced] south ports against the plan's order [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------
# Routing layers: the flow's settings and any wiring
# ----------------------------------------------------------------------

set signal_top [lindex [split $flow_signal_layers -] 1]
set clock_top  [lindex [split $flow_clock_layers -] 1]
verdict route-layer [expr {[layer_number $signal_top] <= [layer_number $top_layer] &&
                          [layer_number $clock_top] <= [layer_number $top_layer]}] \
    "flow routes signals on $flow_signal_layers, clocks on $flow_clock_layers, limit $top_layer"

set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
            incr high_wires
        }
    }
}
verdict wiring [expr {!$high_wires}] "$high_wires signal shapes above $top_layer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Follows a net back through buffers and inverters to its source
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set plain {}
set scan_flops 0
set loose_enable {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend loose_enable [$inst getName]
        }
    } elseif {[string match DFFH* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan-flops [expr {![llength $plain] && $scan_flops}] \
    "$scan_flops scan flip-flops, [llength $plain] plain ones [lrange $plain 0 4]"
verdict scan-enable [expr {![llength $loose_enable]}] \
    "[llength $loose_enable] scan enables not fed from scan_en [lrange $loose_enable 0 4]"
puts [format "%-12s %-4s %s" chains "--" "not judged: the top's chains are stitched after placement"]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
