# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing across both levels in sta
# ----------------------------------------------------------------------

# Run by sta with FLAT_DESIGN (sre_top, or sre_bucket alone), CORNER, MODE,
# PARTITION_NETLIST, PARTITION_SPEF, FLAT_REPORT and, for the top,
# TOP_NETLIST, TOP_SPEF and FLAT_SDC in the environment.
#
# Port clock reference. The top's port budgets count from the clock arrival
# that the integration notes state: the register nearest the mean arrival
# over the top's own registers, measured on the top's final database with
# the partitions as their timing views. FLAT_SDC is the top's standalone SDC
# of the mode and corner (flow/handoff/sdc.tcl, write step), which holds
# that register's early and late arrival as numbers in every port delay.
# The project's SDC would measure the mean again over the registers of
# both levels, a different reference. The partition alone keeps its own
# SDC, whose mean counts its own registers.
source [file dirname [info script]]/common/platform.tcl

set design $::env(FLAT_DESIGN)
set corner $::env(CORNER)
set mode   $::env(MODE)
set report $::env(FLAT_REPORT)

proc fail {text} {
    puts "FLAT TIMING FAIL $text"
    exit 1
}

if {$design eq "sre_top"} {
    set sdc $::env(FLAT_SDC)
} else {
    set sdc constraints/$design.$mode.sdc
}
if {![file readable $sdc]} {
    fail "missing file $sdc"
}

# The standalone SDC's header names each reference register with its early
# and late arrival, and each clock's mean arrival. Every indented header
# line after 'register named' must read as one of the two.
set references {}
if {$design eq "sre_top"} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach word {reference_pin at_mean_arrival mean_clock_arrival} {
        if {[string first $word $text] >= 0} {
            fail "$sdc is not standalone: it contains $word"
        }
    }
    set header 0
    set means {}
    foreach line [split $text \n] {
        if {![string match "#*" $line]} {
            if {$header} break
            continue
        }
        if {[string match "*register named*" $line]} {
            set header 1
        }
        if {!$header || [regexp {^#\s*$} $line] || ![regexp {^#   } $line]} {
            continue
        }
        if {[regexp {^#   mean arrival of (\S+)\s+([-0-9.]+) ps$} $line -> clock time]} {
            lappend means [format "%s mean %.1f ps" $clock $time]
        } elseif {[regexp {^#   (\S+)\s+early\s+([-0-9.]+) ps\s+late\s+([-0-9.]+) ps$} $line -> pin early late]} {
            lappend references [format "%s (early %.1f ps, late %.1f ps)" $pin $early $late]
        } else {
            fail "unread header line in $sdc: $line"
        }
    }
    if {![llength $references] || ![llength $means]} {
        fail "$sdc names no reference register or no mean arrival in its header"
    }
    lappend references "[join $means {, }], from the top's registers, as the standalone SDC states"
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set netlists [list $::env(PARTITION_NETLIST)]
set spefs    [list $::env(PARTITION_SPEF)]
if {$design eq "sre_top"} {
    lappend netlists $::env(TOP_NETLIST)
    lappend spefs $::env(TOP_SPEF)
}
foreach path [concat $netlists $spefs $sdc [cell_libs $corner] $macro_libs] {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# The partition's own Liberty is not read, so its copies link to the
# netlist's module and are timed cell by cell.
suppress_msg 1212 1111
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $design

# sta links a missing cell as an empty black box, with a warning only.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [[$inst cell] liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells without a Liberty view: [lrange $unlinked 0 4]"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The top's SPEF holds its own nets up to the partitions' pins, and each
# copy reads the partition's SPEF under its own instance path.
set copies {}
if {$design eq "sre_top"} {
    read_spef $::env(TOP_SPEF)
    set copies [lsort [lmap copy [get_cells -filter "ref_name == sre_bucket" *] {get_full_name $copy}]]
    if {[llength $copies] != 4} {
        fail "[llength $copies] partition copies ($copies), the plan places four"
    }
    foreach copy $copies {
        read_spef -path $copy $::env(PARTITION_SPEF)
    }
} else {
    read_spef $::env(PARTITION_SPEF)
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

file mkdir [file dirname $report]
report_parasitic_annotation -report_unannotated > $report.annotation
set handle [open $report.annotation]
set annotation [split [read $handle] \n]
close $handle

# A driver line holds one leading space, and under a partly annotated
# driver each pin left out holds two. An input port that reaches nothing
# (an unread input) has no wire to extract, so it is listed and left out of
# the count.
set counted 0
set section ""
set unannotated {}
set partial {}
set dangling {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count word]} {
        incr counted
        set section [expr {$word eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {[load_count $name] == 0} {
            lappend dangling $name
        } else {
            lappend unannotated $name
        }
    } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
        fail "unread line in $report.annotation: $line"
    }
}
if {$counted != 2} {
    fail "report_parasitic_annotation gave no counts (see $report.annotation)"
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without extracted parasitics: [lrange $unannotated 0 4] (see $report.annotation)"
}
if {[llength $partial]} {
    fail "[llength $partial] drivers with parasitics for part of their net: [lrange $partial 0 4] (see $report.annotation)"
}

# ----------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------

# The top's constraints alone: the partition's own file holds its budgets,
# which the flat run replaces with real paths. The clocks are propagated
# through the built trees of both levels (the standalone SDC sets them
# propagated itself).
set ::clock_tree_built 1
source $sdc

# The port loads that the constraints set take effect once the nets at the
# ports are annotated again.
if {$design eq "sre_top"} {
    read_spef $::env(TOP_SPEF)
} else {
    read_spef $::env(PARTITION_SPEF)
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "%-10s %-5s %-4s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
                 $design $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# The partition alone: its port delays count from the register nearest its
# own mean arrival, which its constraints chose when they were read.
if {$design ne "sre_top"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin $::clock_arrival::chosen($key)
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend references [format "%s at %s (rise, early %.1f ps, late %.1f ps)" $clock $label $early $late]
    }
}
if {![llength $references]} {
    set references [list "none (the port delays count from the clock edge at the pin)"]
}

set handle [open $report w]
puts $handle "Flat timing of $design, mode $mode, corner $corner"
puts $handle "Port clock reference: [join $references {; }]"
puts $handle "Netlists: $netlists"
puts $handle "SPEF: $spefs, partition copies: [expr {[llength $copies] ? $copies : {none}}]"
puts $handle "Constraints: $sdc"
puts $handle "Unannotated drivers: none with a load. Without a load: [expr {[llength $dangling] ? $dangling : {none}}]"
puts $handle $summary
close $handle

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

puts $summary
if {$setup_wns < 0 || $hold_wns < 0} {
    fail "negative slack: $summary"
}
puts "FLAT TIMING PASS $design $mode $corner"
