# ----------------------------------------------------------------------
# sdc.tcl    Standalone constraints of one mode and corner
# ----------------------------------------------------------------------

# STEP=write sources the level's own SDC on its final database and writes
# it back resolved, with each port delay's reference pin replaced by that
# pin's clock arrival. STEP=check reads the written file in a new session
# and compares every port's slack, and the internal timing by clock pair,
# with the level's own SDC.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../$block_name/setup.tcl

set step     $::env(STEP)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set database $::env(DATABASE)
set spef     $::env(SPEF)
set output   $::env(SDC_OUT)
set work_dir $build_dir

# Slack agreement between the two files (ps)
set slack_tolerance 0.05

# The clocks have no common period. Every path between them is bounded by
# set_max_delay, and the warning repeats for each port searched.
suppress_message STA 1010

read_db $database
read_corner_views $corner
if {[llength [info procs read_partition_views]]} {
    set corners [list $corner]
    read_partition_views
}
read_spef $spef

# Worst setup and hold slack at every port but the clocks, in ps, or none
# where no timed path reaches the port
proc path_slack {direction port side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $through [get_ports $port] -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc port_slacks {} {
    set slacks {}
    foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
        lappend slacks $port input
    }
    foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
        lappend slacks $port output
    }
    set table {}
    foreach {port direction} $slacks {
        lappend table [list $port $direction [path_slack $direction $port max] [path_slack $direction $port min]]
    }
    return $table
}

# Worst slack, violating endpoints and timed endpoints of the paths that
# the options select, on one side. An endpoint under a delay bound also
# ends a path in its clock's group, so each endpoint counts once, at its
# worst slack.
proc path_summary {side options} {
    set worst none
    set endpoints {}
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [get_property $path endpoint]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    set negative 0
    dict for {pin slack} $endpoints {
        if {$slack < 0} {
            incr negative
        }
    }
    return [list $worst $negative [dict size $endpoints]]
}

# Internal timing as rows of labels and a value: every launch and capture
# clock pair, register to register, and the arcs held off by constants.
# A lost false path, delay bound or clock group moves a pair's figures. A
# lost case analysis need not move any slack, since the top's scan enable
# has no input delay in func mode, but it frees the arcs behind the pin.
proc internal_timing {} {
    set clocks [lsort [lmap object [all_clocks] {get_name $object}]]
    set selections {}
    foreach launch $clocks {
        foreach capture $clocks {
            lappend selections $launch>$capture [list -from [get_clocks $launch] -to [get_clocks $capture]]
        }
    }
    lappend selections registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    set table {}
    foreach {label options} $selections {
        foreach side {max min} check {setup hold} {
            lassign [path_summary $side $options] worst negative endpoints
            lappend table [list $label $check worst $worst] [list $label $check negative $negative] \
                [list $label $check endpoints $endpoints]
        }
    }
    set constant 0
    foreach edge [sta::disabled_edges_sorted] {
        if {[$edge is_disabled_constant]} {
            incr constant
        }
    }
    lappend table [list constant arcs $constant]
    return $table
}

proc write_slacks {path table} {
    set handle [open $path w]
    foreach row $table {
        puts $handle [join $row "  "]
    }
    close $handle
}

# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

if {$step eq "write"} {
    set ::clock_tree_built 1
    read_constraints [set sdc_$mode]
    write_slacks $work_dir/${mode}_${corner}_project.slack [port_slacks]
    write_slacks $work_dir/${mode}_${corner}_project.internal [internal_timing]

    set resolved $work_dir/${mode}_${corner}_resolved.sdc
    write_sdc -no_timestamp -digits 4 $resolved

    # A delay with a reference pin counts from that pin's clock arrival,
    # the late one for -max and the early one for -min. The arrival is added
    # to an input delay and taken from an output delay, which is how the
    # timer applies it.
    set reference {-reference_pin \[get_pins \{([^\}]+)\}\] }
    set arrival {}
    set lines {}
    foreach line [split [read_file $resolved] "\n"] {
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> kind value rest] &&
            [regexp -- $reference $rest -> pin]} {
            if {[regexp { -max } $rest]} {
                set side max
            } elseif {[regexp { -min } $rest]} {
                set side min
            } else {
                error "delay on both sides with a reference pin: $line"
            }
            if {![dict exists $arrival $pin $side]} {
                set path [sta::vertex_worst_arrival_path_rf [[get_pins $pin] vertices] rise $side]
                if {$path eq "NULL"} {
                    error "no clock arrival at reference pin $pin"
                }
                dict set arrival $pin $side [sta::time_sta_ui [$path arrival]]
            }
            if {$kind eq "input"} {
                set value [expr {$value + [dict get $arrival $pin $side]}]
            } else {
                set value [expr {$value - [dict get $arrival $pin $side]}]
            }
            regsub -- $reference $rest {} rest
            set line [format "set_%s_delay %.4f %s" $kind $value $rest]
        }
        lappend lines $line
    }
    if {![dict size $arrival] && [regexp {at_mean_arrival} [read_file [set sdc_$mode]]]} {
        error "the mode's SDC measures the clock arrival, but no delay has a reference pin"
    }

    set handle [open $output w]
    puts $handle "# [string repeat - 70]"
    puts $handle "# [file tail $output]    $block_name, $mode mode at the $corner corner (ps, fF)"
    puts $handle "# [string repeat - 70]"
    puts $handle ""
    puts $handle "# Written by flow/handoff/sdc.tcl from [set sdc_$mode] on the final"
    puts $handle "# database. Port delays count from the clock's edge at the port. The"
    puts $handle "# project's budgets count from the clock arrival at the register named"
    puts $handle "# below, so its arrival at this corner is added to every input delay and"
    puts $handle "# taken from every output delay, the late one on the -max side and the"
    puts $handle "# early one on the -min side."
    puts $handle "#"
    dict for {pin sides} $arrival {
        puts $handle [format "#   %-50s  early %8.1f ps  late %8.1f ps" $pin [dict get $sides min] [dict get $sides max]]
    }
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        puts $handle [format "#   mean arrival of %-33s  %8.1f ps" $clock [mean_clock_arrival $clock]]
    }
    puts $handle ""
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "Standalone constraints: $output, [dict size $arrival] reference pins resolved"
    exit
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set text [read_file $output]
foreach word {reference_pin at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        error "$output still contains $word"
    }
}
read_sdc $output
set standalone [port_slacks]
write_slacks $work_dir/${mode}_${corner}_standalone.slack $standalone
set internal [internal_timing]
write_slacks $work_dir/${mode}_${corner}_standalone.internal $internal

# Every port must have the same slack, on both sides, as with the project's
# SDC.
set project {}
foreach line [split [string trim [read_file $work_dir/${mode}_${corner}_project.slack]] "\n"] {
    dict set project [lindex $line 0] [lrange $line 1 end]
}
set worst 0.0
set differ {}
foreach row $standalone {
    lassign $row port direction setup hold
    if {![dict exists $project $port]} {
        error "port $port has no slack under the project's SDC"
    }
    lassign [dict get $project $port] - project_setup project_hold
    foreach new [list $setup $hold] old [list $project_setup $project_hold] {
        if {[string is double -strict $new] != [string is double -strict $old]} {
            lappend differ "$port $old/$new"
            continue
        }
        if {![string is double -strict $new]} {
            continue
        }
        set delta [expr {abs($new - $old)}]
        set worst [expr {max($worst, $delta)}]
        if {$delta > $slack_tolerance} {
            lappend differ "$port $old/$new"
        }
    }
}
if {[dict size $project] != [llength $standalone]} {
    error "port count differs: [dict size $project] with the project's SDC, [llength $standalone] standalone"
}

# The internal figures must agree as well, slacks within the tolerance and
# counts exactly. Both comparisons are made before either fails, so that a
# lost exception that also moves a port still shows inside.
set project_internal {}
foreach line [split [string trim [read_file $work_dir/${mode}_${corner}_project.internal]] "\n"] {
    dict set project_internal [lrange $line 0 end-1] [lindex $line end]
}
if {[dict size $project_internal] != [llength $internal]} {
    error "internal figure count differs: [dict size $project_internal] with the project's SDC, [llength $internal] standalone"
}
set worst_internal 0.0
set moved {}
foreach row $internal {
    set label [lrange $row 0 end-1]
    set new [lindex $row end]
    if {![dict exists $project_internal $label]} {
        error "internal figure '$label' has no value under the project's SDC"
    }
    set old [dict get $project_internal $label]
    if {[lindex $label end] eq "worst" && [string is double -strict $new] && [string is double -strict $old]} {
        set delta [expr {abs($new - $old)}]
        set worst_internal [expr {max($worst_internal, $delta)}]
        if {$delta > $slack_tolerance} {
            lappend moved "{$label} $old/$new"
        }
    } elseif {$new ne $old} {
        lappend moved "{$label} $old/$new"
    }
}

set failures {}
if {[llength $differ]} {
    lappend failures "[llength $differ] port slacks differ by more than $slack_tolerance ps, first: [lrange $differ 0 4]"
}
if {[llength $moved]} {
    lappend failures "[llength $moved] internal timing figures differ (slack by more than $slack_tolerance ps), first: [lrange $moved 0 4]"
}
if {[llength $failures]} {
    error [join $failures "; "]
}
puts [format "Standalone constraints check: %d ports, largest slack difference %.3f ps; %d internal figures, largest slack difference %.3f ps" \
          [llength $standalone] $worst [llength $internal] $worst_internal]

# Worst slack by interface, named by the ports' prefix
set groups {}
dict for {port row} $project {
    if {![regexp {^([a-z]+)_} $port -> prefix]} {
        set prefix $port
    }
    dict lappend groups ${prefix}_* [concat $port [lrange $row 1 2]]
}
set handle [open $work_dir/${mode}_${corner}_interfaces.txt w]
dict for {group rows} $groups {
    set line [format "%-5s %-7s %-9s %4d" $mode $corner $group [llength $rows]]
    set names {}
    foreach index {1 2} {
        set best {}
        foreach row $rows {
            set value [lindex $row $index]
            if {[string is double -strict $value] && ($best eq "" || $value < [lindex $best 1])} {
                set best [list [lindex $row 0] $value]
            }
        }
        if {$best eq ""} {
            append line [format " %9s" -]
            lappend names -
        } else {
            append line [format " %9.1f" [lindex $best 1]]
            lappend names [lindex $best 0]
        }
    }
    puts $handle "$line  [join $names { / }]"
}
close $handle
