# ----------------------------------------------------------------------
# eco_function.tcl    Functional ECO cones into the base top
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/route_repair.tcl
source [file dirname [info script]]/setup.tcl

# The stage runs beside long layout runs, at the thread count that make gives
set_thread_count $::env(THREADS)

set base_dir $::env(ECO_BASE)
set patch    $::env(ECO_PATCH)
set detailed $::env(ECO_DETAILED_ROUTE)

# The base's final database is written before its extraction, so it still
# holds the router's patches.
read_db $base_dir/6_final.odb
read_timing_views
apply_dont_use
read_partition_views
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set ::scan_enable_free 1
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------

# Slack of the base is taken on placement parasitics, the only estimate
# that the patched database has for its new nets before routing.
read_constraints $sdc_func
estimate_parasitics -placement
report_timing_stage 5_1_eco_patch_before_slow slow
report_timing_stage 5_1_eco_patch_before_fast fast

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Fill goes back in once the new cells are placed. From here on the router
# tracks every net whose pins change.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Registers by their RTL name: the database escapes bus brackets and
# every name carries the mapper's cell suffix.
proc register_key {name} {
    return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [register_key [$inst getName]] $inst
    }
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_register {name} {
    global registers
    set key [register_key $name]
    if {![dict exists $registers $key]} {
        error "ECO: no register $key in the base database"
    }
    return [dict get $registers $key]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Port nets: an input's logic hangs on its port buffer's output
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO: no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# The database net for a reference of the patch: kind, name and pin
set new_nets {}
set touched {}
set added_cells {}
proc reference_net {kind name pin} {
    global new_nets block tie_high tie_low added_cells
    switch $kind {
        register { return [output_net [find_register $name] $pin] }
        cell -
        macro {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                error "ECO: the base database has no $name for a cone boundary"
            }
            return [output_net $inst $pin]
        }
        port { return [port_net $name] }
        new  { return [dict get $new_nets $name] }
        const {
            lassign [expr {$name ? $tie_high : $tie_low}] master tie_pin
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[llength $added_cells]"]
            lappend added_cells $tie
            set net [odb::dbNet_create $block "[$tie getName]_net"]
            [$tie findITerm $tie_pin] connect $net
            return $net
        }
    }
    error "ECO: reference $kind $name $pin not understood"
}

proc connect_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    return $old
}

set handle [open $patch]
set lines [split [read $handle] \n]
close $handle

# New cells and their output nets first, so that cones can reference
# each other in any order
set cell_lines {}
set new_registers {}
foreach line $lines {
    set words [split [string trim $line] " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco[string trimright $name _]"]
            if {$cell eq "NULL"} {
                error "ECO: cannot create $master for $name"
            }
            lappend added_cells $cell
            foreach connection [lrange $words 3 end] {
                lassign [split $connection =] pin reference
                lassign [split $reference :] kind ref_name ref_pin
                if {$kind eq "new" && $ref_name eq $name} {
                    set net [odb::dbNet_create $block "[$cell getName]_$pin"]
                    [$cell findITerm $pin] connect $net
                    dict set new_nets $name $net
                    dict set touched [$net getName] 1
                }
            }
            lappend cell_lines [list $cell [lrange $words 3 end]]
        }
        register {
            # Scan twin of the synthesized flop, as the scan stage swaps them
            lassign $words - name master instance
            set twin ""
            foreach {plain scan} $scan_flop_map {
                if {[string match ${plain}_* $master]} {
                    set twin [[ord::get_db] findMaster [string map [list $plain $scan] $master]]
                }
            }
            if {$twin eq "" || $twin eq "NULL"} {
                error "ECO: no scan twin for $master"
            }
            set flop [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $instance]]
            lappend added_cells $flop
            dict set registers [register_key $instance] $flop
            lappend new_registers $flop
        }
    }
}

foreach entry $cell_lines {
    lassign $entry cell connections
    foreach connection $connections {
        lassign [split $connection =] pin reference
        lassign [split $reference :] kind ref_name ref_pin
        set iterm [$cell findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        set net [reference_net $kind $ref_name $ref_pin]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# Endpoints take their new cones; the nets they leave are swept below
set released {}
set clock_pins {}
set changed_endpoints 0
set endpoint_pins {}
foreach line $lines {
    set words [split [string trim $line] " "]
    if {[lindex $words 0] ni {connect add}} {
        continue
    }
    lassign $words action kind name pin ref_kind ref_name ref_pin
    switch $kind {
        register {
            set iterm [[find_register $name] findITerm $pin]
        }
        macro {
            set iterm [[find_inst $name] findITerm $pin]
        }
        port {
            # An output's function ends at its port buffer's input
            set driver [[[$block findBTerm $name] getNet] getFirstOutput]
            set iterm [[$driver getInst] findITerm A]
        }
    }
    if {$pin eq "CLK"} {
        if {$ref_kind ne "port"} {
            error "ECO: $name is clocked from $ref_kind $ref_name, not from a clock port"
        }
        dict set clock_pins $iterm $ref_name
        continue
    }
    set old [connect_pin $iterm [reference_net $ref_kind $ref_name $ref_pin]]
    if {$old ne "NULL"} {
        lappend released [$old getName]
    }
    lappend endpoint_pins $iterm
    incr changed_endpoints
}

# Registers that the new netlist no longer has
set removed_registers {}
foreach line $lines {
    set words [split [string trim $line] " "]
    if {[lrange $words 0 1] eq {remove register}} {
        lappend removed_registers [find_register [lindex $words 2]]
    }
}

# ----------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------

# A net that lost its last load takes its driver with it, back to the
# registers, ports and partitions, which stay.
set removed_cells {}
# Nets go by name, since one net can be queued twice and is gone after
# the first time.
proc sweep {names} {
    global removed_cells touched block
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            # Port buffers stay with their ports
            set port_buffer 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                    set port_buffer 1
                }
            }
            if {$port_buffer} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                    dict set touched [$input getName] 1
                    lappend names [$input getName]
                }
            }
            lappend removed_cells [list [$inst getName] [$master getName] dead]
            odb::dbInst_destroy $inst
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# Removed registers leave their chain position to a new flop, or are
# bridged over
set scan_places {}
foreach flop $removed_registers {
    set scan_input [[$flop findITerm SI] getNet]
    # The next flop's scan input, or the lockup latch at a segment's end
    set successors {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set load [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $load]) || ($pin eq "D" && [string match DLL* $load])} {
            lappend successors $iterm
        }
    }
    lappend scan_places [list $scan_input $successors [centre_of $flop]]
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            lappend released [[$iterm getNet] getName]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    lappend removed_cells [list [$flop getName] [[$flop getMaster] getName] "register removed from the RTL"]
    set output [[$flop findITerm QN] getNet]
    odb::dbInst_destroy $flop
    foreach iterm $successors {
        connect_pin $iterm $scan_input
    }
    if {$output ne "NULL"} {
        lappend released [$output getName]
    }
}
sweep $released

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to,
# counting new cells' places once the base pins have set them. Clock and
# scan pins join after placement.
proc pin_point {iterm} {
    return [centre_of [$iterm getInst]]
}

set targets {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} {
                    continue
                }
                if {[$inst isPlaced]} {
                    lassign [pin_point $other] x y
                } elseif {[dict exists $targets $inst]} {
                    lassign [dict get $targets $inst] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                lassign [centre_of $bterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets $cell [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach cell $added_cells {
    if {![dict exists $targets $cell]} {
        error "ECO: no place for [$cell getName], which connects to nothing placed"
    }
}

# Every base cell is held while the new ones are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
dict for {cell target} $targets {
    lassign $target x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
}
pad_port_buffers
detailed_placement -max_displacement {40 10}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set displacement {}
dict for {cell target} $targets {
    lassign [centre_of $cell] x y
    lassign $target tx ty
    lappend displacement [expr {(abs($x - $tx) + abs($y - $ty)) / double($unit)}]
}

# A new input on a net that the base buffered takes the copy of the
# signal whose driver is nearest, as a load of the buffer tree rather than
# of its root. Placed on the roots, the new loads took the fabric reset's
# slew to 402 ps and ahb_hwdata[2] to -19.8 ps of setup on placement
# parasitics. Only the base's buffers count: a new buffer's own output is
# a copy of its input, and taking it closed a loop.
set added_set {}
foreach cell $added_cells {
    dict set added_set $cell 1
}
proc buffered_copies {net} {
    global added_set
    set copies [dict create [$net getName] $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
                [dict exists $added_set $inst]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && ![dict exists $copies [$output getName]]} {
                dict set copies [$output getName] $output
                lappend queue $output
            }
        }
    }
    return [dict values $copies]
}

proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [centre_of [$driver getInst]]
    }
    return [centre_of [lindex [$net getBTerms] 0]]
}

set retapped 0
foreach cell $added_cells {
    lassign [centre_of $cell] x y
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set best $net
        lassign [driver_point $net] bx by
        set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
        foreach copy [lrange [buffered_copies $net] 1 end] {
            lassign [driver_point $copy] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            connect_pin $iterm $best
            incr retapped
        }
    }
}
puts "ECO: $retapped new inputs moved to a nearer buffered copy"

# Fill goes back into every gap
filler_placement $fill_masters

# ----------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through the tree's buffers and
# inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
    return ""
}

# Each new flop joins the clock leaf and the scan enable net of the
# nearest scan flop of its clock, and takes the chain place of a removed
# flop, or else the place just ahead of that neighbour.
set new_flop_set {}
foreach flop $new_registers {
    dict set new_flop_set $flop 1
}
set scan_report {}
foreach flop $new_registers {
    set clock [dict get $clock_pins [$flop findITerm CLK]]
    lassign [centre_of $flop] x y
    set best ""
    foreach inst [scan_flops] {
        if {[dict exists $new_flop_set $inst]} {
            continue
        }
        lassign [centre_of $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "ECO: no scan flop on $clock for [$flop getName]"
    }
    connect_pin [$flop findITerm CLK] [[$best findITerm CLK] getNet]
    connect_pin [$flop findITerm SE] [[$best findITerm SE] getNet]
    set output [output_net $flop QN]
    if {[llength $scan_places]} {
        set scan_places [lassign $scan_places place]
        lassign $place scan_input successors
        connect_pin [$flop findITerm SI] $scan_input
        foreach iterm $successors {
            connect_pin $iterm $output
        }
        set position "removed flop's place"
    } else {
        connect_pin [$flop findITerm SI] [[$best findITerm SI] getNet]
        connect_pin [$best findITerm SI] $output
        set position "ahead of [$best getName]"
    }
    dict set touched [$output getName] 1
    lappend scan_report [format "%s  clock leaf %s  scan %s  (%.1f um away)" [$flop getName] \
                             [[[$best findITerm CLK] getNet] getName] $position [expr {$best_distance / double($unit)}]]
}
if {[llength $scan_places]} {
    error "ECO: [llength $scan_places] removed flops' chain places are left open"
}

global_connect
check_supply_pins
check_placement -verbose

# ----------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------

# Wires of the nets whose pins changed go; the rest keep their routes.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
}
global_route -end_incremental -congestion_report_file $report_dir/5_1_eco_patch_congestion.rpt

# ----------------------------------------------------------------------
# Threshold flavours of the new cells
# ----------------------------------------------------------------------

# The new cells come from synthesis unrepaired. Each round moves the new
# cells on every path that misses setup at the slow corner one flavour
# faster, on placement parasitics, and takes a round back if it costs
# hold. Base cells keep their flavour here; the top's ECO script repairs
# the routed database.
estimate_parasitics -placement
proc new_cell_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
                [sta::time_sta_ui [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                                             [sta::worst_slack_scene [sta::find_scene fast] min])}]]]
}
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped_new 0
for {set round 1} {$round <= 4} {incr round} {
    lassign [new_cell_slacks] setup_before hold_before
    set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max 0.0]
    set round_swaps {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![dict exists $added_set [$iterm getInst]]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach {from to} $flavours {
                if {[string match *$from $master] && ![dict exists $round_swaps $inst]} {
                    set faster [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
                    if {$faster ne "NULL"} {
                        dict set round_swaps $inst [$inst getMaster]
                        $inst swapMaster $faster
                    }
                    break
                }
            }
        }
    }
    if {![dict size $round_swaps]} {
        break
    }
    lassign [new_cell_slacks] setup_after hold_after
    if {$hold_after < 0 && $hold_after < $hold_before} {
        dict for {inst master} $round_swaps {
            $inst swapMaster $master
        }
        puts [format "ECO: round %d of new cell swaps taken back, hold %.1f ps" $round $hold_after]
        break
    }
    incr swapped_new [dict size $round_swaps]
    puts [format "ECO: round %d, %d new cells one flavour faster, setup %.1f ps, hold %.1f ps" $round \
              [dict size $round_swaps] $setup_after $hold_after]
}

# ----------------------------------------------------------------------
# Record and reports
# ----------------------------------------------------------------------

# Fill and decaps are placed again over the whole die, so they are
# counted apart from the logic.
set fill_pattern {^(FILLER|DECAP)}
set moved {}
set resized {}
set fill_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[regexp $fill_pattern $master] || [regexp $fill_pattern [[$inst getMaster] getName]]} {
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            incr fill_changed
        }
        continue
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
    }
}
set added [lmap inst [$block getInsts] {expr {[dict exists $base_cells [$inst getName]] ? [continue] : $inst}}]
set logic_added [lmap inst $added {expr {[regexp $fill_pattern [[$inst getMaster] getName]] ? [continue] : $inst}}]

set handle [open $report_dir/5_1_eco_patch_record.txt w]
puts $handle "Endpoints given new cones: $changed_endpoints"
puts $handle "Cells added: [llength $logic_added] logic and flops"
puts $handle [format "Fill and decaps: %d added, %d changed in place" \
                  [expr {[llength $added] - [llength $logic_added]}] $fill_changed]
puts $handle "Cells removed: [llength $removed_cells]"
puts $handle "Cells resized: [llength $resized]"
puts $handle "New cells made faster: $swapped_new"
puts $handle "Base cells moved: [llength $moved]"
puts $handle "Nets rerouted: [llength $rerouted]"
puts $handle [format "Legalisation displacement: mean %.2f um, largest %.2f um" \
                  [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}] \
                  [tcl::mathfunc::max {*}$displacement]]
puts $handle "\nNew flops"
foreach line $scan_report {
    puts $handle "  $line"
}
puts $handle "\nAdded"
foreach inst $added {
    lassign [centre_of $inst] x y
    puts $handle [format "  %-40s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}
puts $handle "\nRemoved"
foreach entry $removed_cells {
    puts $handle [format "  %-40s %-26s %s" {*}$entry]
}
puts $handle "\nResized"
foreach entry $resized {
    puts $handle [format "  %-40s %-26s %s" {*}$entry]
}
puts $handle "\nMoved"
foreach name $moved {
    puts $handle "  $name"
}
puts $handle "\nRerouted"
foreach net $rerouted {
    puts $handle "  [$net getName]"
}
close $handle
puts [exec head -n 8 $report_dir/5_1_eco_patch_record.txt]

# Names of the removed cells for the frozen comparison
set handle [open $report_dir/5_1_eco_patch_removed.txt w]
foreach entry $removed_cells {
    puts $handle [join $entry \t]
}
close $handle

estimate_parasitics -placement
report_timing_stage 5_1_eco_patch_after_slow slow
report_timing_stage 5_1_eco_patch_after_fast fast

# Paths into the endpoints that took new cones
set pins [lmap iterm $endpoint_pins {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
set handle [open $report_dir/5_1_eco_patch_endpoints.rpt w]
puts $handle "[llength $pins] endpoints with new cones, placement parasitics"
close $handle
report_checks -scenes slow -path_delay max -to $pins -group_path_count 10 -endpoint_path_count 1 \
    -format summary >> $report_dir/5_1_eco_patch_endpoints.rpt
report_checks -scenes fast -path_delay min -to $pins -group_path_count 10 -endpoint_path_count 1 \
    -format summary >> $report_dir/5_1_eco_patch_endpoints.rpt

if {!$detailed} {
    save_stage 5_1_eco_patch
    exit
}

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------

# Every other wire stays as the base routed it. The database is written
# before any extraction, which would drop the router's patches; the
# repair stage that follows extracts and times it.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 20 -verbose 1
stop_on_route_markers $report_dir/5_route_drc.rpt
save_stage 5_route
