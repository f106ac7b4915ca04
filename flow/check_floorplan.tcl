# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed partition against its floorplan targets
# ----------------------------------------------------------------------

# Flow settings under test
set block_name $::env(BLOCK)
set database   $::env(CHECK_DB)
source [file dirname [info script]]/common/platform.tcl
source [file dirname [info script]]/$block_name/setup.tcl
set flow_signal_layers $signal_layers
set flow_clock_layers  $clock_layers

# Targets
# They are the plan's and are written here, not read from the flow's
# settings, so a wrong setting shows as a failure.
set target_utilization 54.0
set lane_count         4
set lane_width         25.0
set sram_master        fakeregfile_128x64
set sram_sides         {west east west east}
set sram_orients       {MY R0 MY R0}
set keep_out           1.0
set pin_edge           east
set top_layer          M5
set supply_layer       M5
set chain_count        4
set chain_limit        1600
set chain_balance      0.05
set interfaces         {bist_ elem_ {clk_core rst_core_n scan_ test_mode} drn_}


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
# Utilization: standard cells, taps and macros over the core
# ----------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%%" \
         $utilization $cell_area $macro_area $core_area $target_utilization]

# ----------------------------------------------------------------------
# Lanes and register files
# ----------------------------------------------------------------------

set width [um [$core dx]]
verdict lanes [expr {abs($width - $lane_count * $lane_width) < 0.1}] \
    [format "core %.3f um wide for %d columns of %.1f um" $width $lane_count $lane_width]

set found {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $sram_master} {
        verdict macro 0 "$name is no $sram_master"
        continue
    }
    if {![regexp {g_lane\[([0-9]+)\]} $name -> lane]} {
        verdict macro 0 "$name has no lane in its path"
        continue
    }
    lappend found $lane
    set box [$inst getBBox]
    set side [lindex $sram_sides $lane]
    set column [expr {[um [$core xMin]] + $lane * $width / $lane_count}]
    set edge [um [$box xMin]]
    if {$side eq "east"} {
        set column [expr {$column + $width / $lane_count}]
        set edge [um [$box xMax]]
    }
    set orient [lindex $sram_orients $lane]
    set ok [expr {[$inst getOrient] eq $orient}]
    verdict orientation $ok "$name [$inst getOrient], plan $orient"
    set ok [expr {abs($edge - $column) < 0.1 && [$box yMin] == [$core yMin]}]
    verdict position $ok [format "%s %s edge at (%.3f, %.3f), %s edge of the column of lane %d at %.3f" \
                              $name $side $edge [um [$box yMin]] $side $lane $column]
}
verdict sram [expr {[lsort -integer $found] eq {0 1 2 3}}] "register files of lanes [lsort -integer $found]"

# ----------------------------------------------------------------------
# Keep-outs around the register files
# ----------------------------------------------------------------------

set intruders {}
set margin [expr {round($keep_out * $unit)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
}
verdict keep-out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $keep_out um of a register file [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Ports: side, interface order, layers
# ----------------------------------------------------------------------

set wrong_side {}
set high_layer {}
set supply_pins {}
set order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $layer
                continue
            }
            if {[layer_number $layer] > [layer_number $top_layer]} {
                lappend high_layer $name
            }
            if {[$box xMax] != [$die xMax]} {
                lappend wrong_side $name
            }
            lappend order [list [$box yMin] $name]
        }
    }
}
verdict pin-side [expr {![llength $wrong_side]}] \
    "[llength $wrong_side] signal ports off the $pin_edge edge [lrange $wrong_side 0 4]"
verdict pin-layer [expr {![llength $high_layer]}] "[llength $high_layer] signal ports above $top_layer"

# Each interface holds one unbroken stretch of the edge
proc interface_of {name} {
    global interfaces
    set index 0
    foreach group $interfaces {
        foreach pattern $group {
            if {[string match ${pattern}* $name]} {
                return $index
            }
        }
        incr index
    }
    return -1
}
set runs {}
set previous ""
foreach entry [lsort -integer -index 0 $order] {
    set group [interface_of [lindex $entry 1]]
    if {$group ne $previous} {
        lappend runs $group
        set previous $group
    }
}
set unique [lsort -unique $runs]
verdict pin-order [expr {[llength $runs] == [llength $unique] && [lsearch $runs -1] < 0}] \
    "interfaces along the edge in runs $runs"

set supply_ok [expr {[llength $supply_pins] > 0 && [llength [lsort -unique $supply_pins]] == 1 &&
                     [lindex $supply_pins 0] eq $supply_layer}]
verdict supply-pins $supply_ok "[llength $supply_pins] supply pin shapes on [lsort -unique $supply_pins]"

# ----------------------------------------------------------------------
# Routing layers: the flow's settings and any wiring
# ----------------------------------------------------------------------

set signal_top [lindex [split $flow_signal_layers -] 1]
set clock_top  [lindex [split $flow_clock_layers -] 1]
verdict route-layer [expr {[layer_number $signal_top] <= [layer_number $top_layer] &&
                          [layer_number $clock_top] <= [layer_number $top_layer]}] \
    "flow routes signals on $flow_signal_layers, clocks on $flow_clock_layers, limit $top_layer"

# Signal wires are read from a DEF of the database, since odb gives a
# routed net's wire as one encoded stream.
set high_wires 0
set def_path [file join [file dirname $database] check_floorplan_[pid].def]
write_def $def_path
set handle [open $def_path]
set in_nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*(?:\+ ROUTED|NEW)\s+(M[0-9]+)\s} $line -> layer] &&
              [layer_number $layer] > [layer_number $top_layer]} {
        incr high_wires
    }
}
close $handle
file delete $def_path
set high_straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $supply_layer]} {
                incr high_straps
            }
        }
    }
}
verdict wiring [expr {!$high_wires && !$high_straps}] \
    "$high_wires signal and $high_straps supply shapes above $top_layer"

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
set scan_flops {}
set loose_enable {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend loose_enable [$inst getName]
        }
    } elseif {[string match DFFH* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan-flops [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flip-flops, [llength $plain] plain ones [lrange $plain 0 4]"
verdict scan-enable [expr {![llength $loose_enable]}] \
    "[llength $loose_enable] scan enables not fed from scan_en [lrange $loose_enable 0 4]"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The scan input that a net reaches, directly or through buffers, lockup
# latches and hold buffers; the functional loads of a flop's output may have
# buffers of their own, so every branch is searched
proc next_scan_input {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB|DLL)} [[[$iterm getInst] getMaster] getName]]} {
                lappend front [output_net [$iterm getInst]]
            }
        }
    }
    return "NULL"
}

# Chains: from each scan input, the flops whose scan input the previous
# stage drives
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        continue
    }
    set length 0
    set net [$bterm getNet]
    set visited {}
    while {$net ne "NULL"} {
        set scan_input [next_scan_input $net]
        if {$scan_input eq "NULL" || [dict exists $visited [[$scan_input getInst] getName]]} {
            break
        }
        dict set visited [[$scan_input getInst] getName] 1
        incr length
        set net [[[$scan_input getInst] findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length} {
        set stitched 1
    }
}
if {!$stitched} {
    puts [format "%-12s %-4s %s" chains "--" "not stitched yet: no scan input reaches a scan flip-flop"]
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    verdict chains [expr {[llength $lengths] == $chain_count && $longest <= $chain_limit &&
                          $longest - $shortest <= $chain_balance * $longest && $total == [llength $scan_flops]}] \
        "lengths $lengths of [llength $scan_flops] scan flops, limit $chain_limit, within [expr {100 * $chain_balance}]%"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
