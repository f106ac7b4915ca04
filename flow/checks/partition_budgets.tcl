# ----------------------------------------------------------------------
# partition_budgets.tcl    Partition port budgets against flat timing
# ----------------------------------------------------------------------

# STEP=measure times both levels flat at one corner and writes what the top
# gives every pin of every partition copy. STEP=table reads the SS and FF
# files and the partition's own budgets and writes the table.
source [file dirname [info script]]/../common/platform.tcl

set step       $::env(STEP)
set mode       $::env(MODE)
set budget_dir $::env(BUDGET_DIR)

proc fail {text} {
    puts "BUDGET FAIL $text"
    exit 1
}

proc pins_file {corner} {
    global budget_dir mode
    return $budget_dir/${mode}_$corner.pins
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# A path is timed when a check bounds its slack. OpenSTA leaves the required
# time at exactly 0 on a path that a false path has already taken out of
# timing, and its slack is then only the arrival negated.
proc is_timed {required slack} {
    return [expr {$required != 0.0 && abs($slack) < 1e9}]
}

if {$step eq "measure"} {

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set sdc    $::env(FLAT_SDC)
set partition_spef $::env(PARTITION_SPEF)
set top_spef       $::env(TOP_SPEF)
set netlists [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]

file delete [pins_file $corner]
foreach path [concat $netlists $partition_spef $top_spef $sdc [cell_libs $corner] $macro_libs] {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

# The standalone SDC holds the top's clocks, with port delays as numbers.
set handle [open $sdc]
set text [read $handle]
close $handle
if {[string first at_mean_arrival $text] >= 0} {
    fail "$sdc is not standalone: it contains at_mean_arrival"
}
foreach side {setup hold} {
    if {![regexp "\nset_clock_uncertainty -$side (\[0-9.\]+) clk_core\n" $text -> uncertainty($side)]} {
        fail "no $side uncertainty of clk_core in $sdc"
    }
}

# ----------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------

suppress_msg 1212 1111
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design sre_top

set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [[$inst cell] liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells without a Liberty view: [lrange $unlinked 0 4]"
}

set copies [lsort [lmap copy [get_cells -filter "ref_name == sre_bucket" *] {get_full_name $copy}]]
if {[llength $copies] != 4} {
    fail "[llength $copies] partition copies ($copies), the plan places four"
}

read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $partition_spef
}

# Loads on the net of a driver, a port or a pin
proc load_count {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            return 0
        }
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            return -1
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            return 0
        }
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Every driver with a load must have its net extracted, as in flat timing.
file mkdir $budget_dir
set annotation_file $budget_dir/${mode}_$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [split [read $handle] \n]
close $handle
set counted 0
set section ""
set missing {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count word]} {
        incr counted
        set section [expr {$word eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partial" || [load_count $name] != 0} {
            lappend missing $name
        }
    } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
        fail "unread line in $annotation_file: $line"
    }
}
if {$counted != 2} {
    fail "report_parasitic_annotation gave no counts (see $annotation_file)"
}
if {[llength $missing]} {
    fail "[llength $missing] drivers without full parasitics: [lrange $missing 0 4] (see $annotation_file)"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $sdc
read_spef $top_spef
set period [get_property [get_clocks clk_core] period]

# The path iterator reads required times that only a full search leaves.
sta::worst_slack_cmd max
sta::find_requireds

# ----------------------------------------------------------------------
# Paths at a pin
# ----------------------------------------------------------------------

# {clock arrival required slack} of every path of one side at a pin, in
# ps. The clock is the launching clock, with fall added for its falling
# edge, or the word clock and the clock's name on a rising clock path.
proc pin_paths {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ ([v^])(?:max|min) (\S+) ([v^]) (\(clock )?} [$path tag] -> transition clock clock_edge mark]} {
                fail "unread path tag at [get_full_name $pin]: [$path tag]"
            }
            if {$mark ne ""} {
                if {$transition ne "^" || $clock_edge ne "^"} {
                    continue
                }
                set clock "clock $clock"
            } elseif {$clock_edge eq "v"} {
                set clock "$clock fall"
            }
            lappend found [list $clock [ps [$path arrival]] [ps [$path required]] [ps [$path slack]]]
        }
        $paths finish
    }
    return $found
}

# ----------------------------------------------------------------------
# Reference clock arrival of each copy
# ----------------------------------------------------------------------

# The partition's budgets count from its registers' mean clk_core arrival,
# with macros left out as its constraints do. A copy's reference is that
# mean in the flat design: of the late arrivals on the max side and of the
# early ones on the min side, the sides that OpenSTA takes from a
# reference pin for either port direction.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set copy [lindex [split $name /] 0]
    if {$copy ni $copies || [get_property [$pin instance] ref_name] in $macro_masters} {
        continue
    }
    dict lappend registers $copy $pin
}

set lines {}
foreach copy $copies {
    if {![dict exists $registers $copy]} {
        fail "no registers in $copy"
    }
    set late  {}
    set early {}
    foreach pin [dict get $registers $copy] {
        set arrivals {}
        foreach side {max min} {
            foreach path [pin_paths $pin $side] {
                if {[lindex $path 0] eq "clock clk_core"} {
                    dict lappend arrivals $side [lindex $path 1]
                }
            }
        }
        if {[dict exists $arrivals max] && [dict exists $arrivals min]} {
            lappend late  [tcl::mathfunc::max {*}[dict get $arrivals max]]
            lappend early [tcl::mathfunc::min {*}[dict get $arrivals min]]
        }
    }
    if {![llength $late]} {
        fail "clk_core reaches no register of $copy"
    }
    set reference($copy,max) [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set reference($copy,min) [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    lappend lines [list reference $copy [llength $late] \
                       [format %.1f $reference($copy,max)] [format %.1f $reference($copy,min)]]
}

# ----------------------------------------------------------------------
# What the top gives each pin
# ----------------------------------------------------------------------

# An input is measured at the partition's cells on the pin's net and an
# output at the partition's driver, so the short wire between the pin and
# the partition's port buffer counts as outside.
#
# Input:  outside = data arrival - reference
# Output: outside max = period - setup uncertainty + reference - required
#         outside min = reference + hold uncertainty - required
#
# Only paths that clk_core launches count against the budget. The status of
# a pin on one side is budget (such a path is timed), other (only paths of
# another clock are timed, and the arrival is their own), untimed (paths,
# none timed), none (no path), constant, unused (no partition cell on the
# net) or clock.
foreach copy $copies {
    set named {}
    foreach pin [get_pins $copy/*] {
        lappend named [list [get_full_name $pin] $pin]
    }
    foreach entry [lsort -dictionary -index 0 $named] {
        lassign $entry name pin
        set port [string range $name [string length $copy/] end]
        set direction [get_property $pin direction]

        set inside {}
        set shared {}
        set net_pins [[$pin net] connected_pin_iterator]
        while {[$net_pins has_next]} {
            set other [$net_pins next]
            if {![$other is_leaf]} {
                continue
            }
            set is_inside [string match $copy/* [get_full_name $other]]
            if {$direction eq "input" && $is_inside && [$other is_load]} {
                lappend inside $other
            } elseif {$direction eq "output" && $is_inside && [$other is_driver]} {
                lappend inside $other
            } elseif {$direction eq "output" && $is_inside} {
                lappend shared $other
            }
        }
        $net_pins finish
        if {$direction eq "output" && [llength $inside] != 1} {
            fail "$copy/$port has [llength $inside] drivers in the partition"
        }

        # The required time at a driver that also loads the partition would
        # mix in an inside path.
        if {[llength $shared]} {
            fail "$copy/$port: its driver also loads [get_full_name [lindex $shared 0]] in the partition"
        }

        foreach side {max min} {
            set status none
            set clocks {}
            set worst ""
            set slack ""
            set point ""
            set arrival_other ""
            if {![llength $inside]} {
                set status unused
            }
            foreach cell_pin $inside {
                if {[sta::is_clock $cell_pin]} {
                    set status clock
                    break
                }
                if {[sta::pin_sim_logic_value $cell_pin] in {0 1}} {
                    set status constant
                    break
                }
                foreach path [pin_paths $cell_pin $side] {
                    lassign $path clock arrival required path_slack
                    if {$clock ni $clocks} {
                        lappend clocks $clock
                    }
                    if {![is_timed $required $path_slack]} {
                        if {$status eq "none"} {
                            set status untimed
                        }
                        continue
                    }
                    if {$slack eq "" || $path_slack < $slack} {
                        set slack $path_slack
                    }
                    if {$clock ne "clk_core"} {
                        if {$status ne "budget"} {
                            set status other
                        }
                        if {$arrival_other eq "" || ($side eq "max" ? $arrival > $arrival_other : $arrival < $arrival_other)} {
                            set arrival_other $arrival
                            set point_other [get_full_name $cell_pin]
                        }
                        continue
                    }
                    set status budget
                    set reference_time $reference($copy,$side)
                    if {$direction eq "input"} {
                        set value [expr {$arrival - $reference_time}]
                    } elseif {$side eq "max"} {
                        set value [expr {$period - $uncertainty(setup) + $reference_time - $required}]
                    } else {
                        set value [expr {$reference_time + $uncertainty(hold) - $required}]
                    }
                    if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                        set worst $value
                        set point [get_full_name $cell_pin]
                    }
                }
            }

            # Another clock's or bound's path keeps its own arrival.
            if {$status eq "other"} {
                set worst $arrival_other
                set point $point_other
            }
            set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
            set slack [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
            lappend lines [list pin $copy $port $direction $side $status $clocks $worst $slack $point]
        }
    }
}

set handle [open [pins_file $corner] w]
puts $handle [list corner $corner $sdc]
puts $handle [join $lines \n]
close $handle
puts "BUDGET MEASURED $mode $corner: [llength $copies] copies, [llength [get_pins [lindex $copies 0]/*]] pins each"
exit 0
}

# ----------------------------------------------------------------------
# Budgets of the partition's own constraints
# ----------------------------------------------------------------------

if {$step ne "table"} {
    fail "unknown STEP $step"
}

set partition_sdc $::env(PARTITION_SDC)
if {![file readable $partition_sdc]} {
    fail "missing file $partition_sdc"
}
set handle [open $partition_sdc]
set text [read $handle]
close $handle

foreach {command list} {set_input_delay inputs set_output_delay outputs} {
    foreach side {max min} {
        if {![regexp "\n$command +\{\\*\}\\\$outside +-$side +(\[0-9.\]+) +\\\$$list\n" $text -> budget($list,$side)]} {
            fail "no -$side $command on \$$list at the mean arrival in $partition_sdc"
        }
    }
}
if {![regexp {\nset_max_delay +([0-9.]+) +-ignore_clock_latency +-from +\[get_ports rst_core_n\]\n} $text -> reset_bound]} {
    fail "no bound on rst_core_n in $partition_sdc"
}

# ----------------------------------------------------------------------
# Measured pins
# ----------------------------------------------------------------------

# Setup at SS, hold at FF
set sides {max slow min fast}
set measured [dict create]
foreach {side corner} $sides {
    set path [pins_file $corner]
    if {![file readable $path]} {
        fail "missing file $path"
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0 0] ne "corner" || [lindex $lines 0 1] ne $corner} {
        fail "$path does not start with its corner"
    }
    set sources($corner) [lindex $lines 0 2]
    foreach line [lrange $lines 1 end] {
        switch [lindex $line 0] {
            reference {
                lassign $line - copy count late early
                set reference($corner,$copy) [list $count $late $early]
            }
            pin {
                lassign $line - copy port direction line_side status clocks value slack point
                if {$line_side eq $side} {
                    dict set measured $copy $port $side [list $direction $status $clocks $value $slack $point]
                }
            }
            default {
                fail "unread line in $path: $line"
            }
        }
    }
}

# Every copy must be present in both files with the same pins.
set copies [lsort [dict keys $measured]]
if {[llength $copies] != 4} {
    fail "[llength $copies] partition copies measured ($copies), the plan places four"
}
set ports [lsort -dictionary [dict keys [dict get $measured [lindex $copies 0]]]]
foreach copy $copies {
    if {[lsort -dictionary [dict keys [dict get $measured $copy]]] ne $ports} {
        fail "$copy has other pins than [lindex $copies 0]"
    }
    foreach port $ports {
        foreach {side corner} $sides {
            if {![dict exists $measured $copy $port $side]} {
                fail "$copy/$port not measured at $corner"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

# Port pattern, direction and interface, first match wins
set interfaces {
    elem_*     input  Elements
    drn_*      input  {Drain commands}
    drn_*      output {Drain results}
    bist_*     input  BIST
    bist_*     output {BIST results}
    rst_core_n input  Reset
    scan_*     input  Test
    test_mode  input  Test
    scan_*     output {Scan out}
    clk_core   input  Clock
}
set order {}
foreach {pattern direction name} $interfaces {
    if {$name ni $order} {
        lappend order $name
    }
}

set members [dict create]
foreach port $ports {
    set direction [lindex [dict get $measured [lindex $copies 0] $port max] 0]
    set found ""
    foreach {pattern port_direction name} $interfaces {
        if {[string match $pattern [regsub {\[\d+\]$} $port ""]] && $direction eq $port_direction} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        fail "$port ($direction) belongs to no interface"
    }
    dict lappend members $found $port
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# A pin fails on a negative flat slack, on no timed setup path at SS, or on
# no timed hold path at FF where setup is timed against the budget. A
# negative margin alone is reported as over budget and does not fail: the
# budgets only split the period for standalone closure, and the flat path
# across both levels, which must meet, is the requirement.
set rows {}
set verdicts {}
set idle_ports [dict create]
set failed 0
foreach name $order {
    if {![dict exists $members $name]} {
        fail "no pins of interface $name"
    }
    set interface_ports [dict get $members $name]
    set direction [lindex [dict get $measured [lindex $copies 0] [lindex $interface_ports 0] max] 0]
    set list [expr {$direction eq "input" ? "inputs" : "outputs"}]
    set problems {}
    set statuses [dict create]

    # Reset is bounded from the top's pin with clock latency ignored, so its
    # arrival at the partition is shown against no budget.
    set measured_status [expr {$name eq "Reset" ? "other" : "budget"}]
    set worst(max) ""
    set worst(min) ""
    set least(max) ""
    set least(min) ""
    foreach copy $copies {
        foreach port $interface_ports {
            lassign [dict get $measured $copy $port max] - setup_status - - -
            foreach side {max min} {
                lassign [dict get $measured $copy $port $side] - status clocks value slack point
                set corner [dict get $sides $side]
                set label "$copy/$port"
                if {$side eq "max"} {
                    dict incr statuses [expr {$status eq "other" ? "other ([join $clocks {, }])" : $status}]
                    if {$status in {unused constant}} {
                        dict set idle_ports $port $status
                    }
                }
                if {$name eq "Clock"} {
                    if {$status ne "clock"} {
                        lappend problems "$label carries no clock at $corner"
                    }
                    continue
                }
                if {$side eq "max" && $status in {none untimed}} {
                    lappend problems "$label has no timed path at $corner"
                }
                if {$side eq "min" && $setup_status eq "budget" && $status ne "budget"} {
                    lappend problems "$label has no timed hold path at $corner"
                }
                if {$slack ne "-" && $slack < 0} {
                    lappend problems "$label flat slack $slack ps at $corner"
                }
                if {$slack ne "-" && ($least($side) eq "" || $slack < [lindex $least($side) 0])} {
                    set least($side) [list $slack $label]
                }
                if {$status ne $measured_status} {
                    continue
                }
                if {$worst($side) eq "" || ($side eq "max" ? $value > [lindex $worst($side) 0] : $value < [lindex $worst($side) 0])} {
                    set worst($side) [list $value $label $slack]
                }
            }
        }
    }

    if {$name eq "Reset"} {
        set budget_text "bound $reset_bound"
    } elseif {$name eq "Clock"} {
        set budget_text "-"
    } else {
        set budget_text "$budget($list,max) / $budget($list,min)"
    }
    set cells [list $name $direction "4 x [llength $interface_ports]" $budget_text]
    set over {}
    foreach side {max min} {
        if {$worst($side) eq ""} {
            lappend cells - - - [expr {$least($side) eq "" ? "-" : [lindex $least($side) 0]}]
            continue
        }
        lassign $worst($side) value label slack
        if {$name eq "Reset"} {
            lappend cells $value - $label $slack
            continue
        }
        set margin [expr {$side eq "max" ? $budget($list,max) - $value : $value - $budget($list,min)}]
        lappend cells $value [format %.1f $margin] $label $slack
        if {$margin < 0} {
            lappend over [format "%s %.1f ps over at %s (flat slack %s ps)" $label [expr {-$margin}] [dict get $sides $side] $slack]
        }
    }
    lappend cells [join [lmap {status count} $statuses {format "%s %d" $status $count}] ", "]
    lappend rows $cells

    set summary [format "%-15s %-6s" $name $direction]
    if {[llength $problems]} {
        incr failed
        lappend verdicts "BUDGET FAIL $summary [llength $problems] pins: [join [lrange $problems 0 2] {; }]"
    } elseif {[llength $over]} {
        lappend verdicts "BUDGET OVER $summary [join $over {; }]"
    } else {
        set least_text [lmap side {max min} {
            expr {$least($side) eq "" ? "-" : "[lindex $least($side) 0] ps"}
        }]
        lappend verdicts "BUDGET PASS $summary least flat slack [lindex $least_text 0] SS, [lindex $least_text 1] FF"
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report $::env(BUDGET_REPORT)
set handle [open $report w]
puts $handle "Partition port budgets against flat timing, mode $mode"
puts $handle "Budgets: $partition_sdc (ps after the mean clk_core arrival at the partition's registers, max / min)"
puts $handle "Setup: $sources(slow) at SS. Hold: $sources(fast) at FF"
puts $handle ""
puts $handle "Reference per copy: mean clk_core arrival over its registers, macros left out (ps)"
puts $handle [format "  %-10s %10s %12s %12s" Copy Registers "SS late" "FF early"]
foreach copy $copies {
    if {![info exists reference(slow,$copy)] || ![info exists reference(fast,$copy)]} {
        fail "no reference arrival of $copy"
    }
    lassign $reference(slow,$copy) count late
    lassign $reference(fast,$copy) - - early
    puts $handle [format "  %-10s %10d %12.1f %12.1f" $copy $count $late $early]
}
puts $handle ""
puts $handle "Outside delay: what the top takes of the period beside the pin, worst over the four copies."
puts $handle "Margin: budget less outside on the max side, outside less budget on the min side."
puts $handle "Flat slack: of the worst path through that pin. Last column: pins by status at SS."
puts $handle "Reset: arrival from the top's pin, latency ignored, against the partition's bound from its own pin."
puts $handle ""
set format "%-15s %-6s %-7s %-11s | %8s %8s %-28s %8s | %8s %8s %-28s %8s | %s"
puts $handle [format $format Interface Dir Pins Budget "SS out" Margin "Worst pin" Slack "FF out" Margin "Worst pin" Slack "Pins by status"]
foreach cells $rows {
    puts $handle [format $format {*}$cells]
}
puts $handle ""
puts $handle "Pins with nothing to time in mode $mode:"
dict for {port status} $idle_ports {
    puts $handle [format "  %-16s %s" $port $status]
}
puts $handle ""
puts $handle [join $verdicts \n]
close $handle

puts [join $verdicts \n]
if {$failed} {
    fail "$failed of [llength $order] interfaces, see $report"
}
puts "BUDGET PASS $mode: [llength $order] interfaces of [llength $copies] copies, see $report"
