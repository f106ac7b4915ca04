# ----------------------------------------------------------------------
# route_repair.tcl    Rip-up and reroute around routing markers
# ----------------------------------------------------------------------

# Markers of a detailed-route report as {type layer x1 y1 x2 y2 sources},
# in microns. A line that the reader does not know stops the flow, so that
# a changed report format is never read as a clean route.
proc read_route_markers {path} {
    if {![file exists $path]} {
        error "route repair: no report $path"
    }
    set markers {}
    set type ""
    set sources {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set number {(-?[0-9.]+)}
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^violation type: (.+)$} $line -> found]} {
            if {$type ne ""} {
                close $handle
                error "route repair: marker '$type' without a box in $path"
            }
            set type [string trim $found]
            set sources {}
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> found]} {
            set sources [regexp -all -inline {\S+} $found]
        } elseif {[regexp {^\s+congestion information:} $line]} {
            continue
        } elseif {[regexp "^\\s+bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)\\s*\$" \
                       $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                close $handle
                error "route repair: box without a marker type in $path: $line"
            }
            lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
            set type ""
        } else {
            close $handle
            error "route repair: line not understood in $path: $line"
        }
    }
    close $handle
    if {$type ne ""} {
        error "route repair: marker '$type' without a box in $path"
    }
    return $markers
}

proc print_route_markers {markers} {
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        puts [format "  %-20s %-4s (%.3f, %.3f) - (%.3f, %.3f)  %s" $type $layer $x1 $y1 $x2 $y2 $sources]
    }
}

# Marker windows in database units
proc route_repair_windows {markers margin} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set windows {}
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        lappend windows [list [expr {round(($x1 - $margin) * $unit)}] [expr {round(($y1 - $margin) * $unit)}] \
                              [expr {round(($x2 + $margin) * $unit)}] [expr {round(($y2 + $margin) * $unit)}]]
    }
    return $windows
}

proc in_windows {box windows} {
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            return 1
        }
    }
    return 0
}

# Signal nets to route again for a set of markers: the nets that the
# markers name, and every signal net with a pin on a cell that reaches
# into a marker's window. Clock nets join only when a marker names them,
# so that the tree keeps its routes elsewhere.
proc route_repair_nets {markers windows} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach marker $markers {
        foreach source [lindex $marker 6] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $name $net
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![in_windows [$inst getBBox] $windows]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Local legalisation
# The logic cells in the windows get one free site on either side and are
# legalised again with every other cell locked, so that abutting pins that
# the router could not reach apart get room. Fill is taken out first and
# put back after.
proc spread_window_cells {windows} {
    global fill_masters
    set block [ord::get_db_block]
    remove_fillers
    set spread {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![$master isBlock] && [in_windows [$inst getBBox] $windows]} {
            dpl::set_padding_inst $inst 1 1
            lappend spread [list $inst [$inst getLocation]]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {40 4}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_masters
    global_connect
    set moved 0
    foreach entry $spread {
        lassign $entry inst location
        if {[$inst getLocation] ne $location} {
            incr moved
        }
    }
    puts "Route repair: $moved of [llength $spread] cells in the windows moved"
}

# Markers that stand after detailed routing are cleared in rounds. The
# first routes the nets in and around each marker again. Routed again with
# the same cells, a marker between abutting pins comes back where it was,
# so the later rounds also legalise the windows' cells with room on either
# side, in a window that grows each round. Each round runs in an OpenROAD
# process of its own (route_repair_round.tcl): a second detailed_route in
# the process that routed first started from the first call's markers,
# ran its later passes in no time and wrote the same markers again, byte
# for byte. The report at the given path is left holding the round's
# markers, and the number left is returned.
proc repair_route_round {report round {margin 1.0}} {
    set markers [read_route_markers $report]
    puts "Route repair: [llength $markers] markers before round $round"
    if {![llength $markers]} {
        return 0
    }
    print_route_markers $markers
    set stem [file rootname $report]
    if {$round == 1} {
        file copy -force $report ${stem}_before_repair.rpt
    }

    set window  [expr {$margin * max(1, $round - 1)}]
    set windows [route_repair_windows $markers $window]
    set nets    [route_repair_nets $markers $windows]
    if {$round > 1} {
        spread_window_cells $windows
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "Route repair: round %d, %d nets routed again within %.1f um of %d markers" \
              $round [llength $nets] $window [llength $markers]]
    set round_report ${stem}_repair_$round.rpt
    detailed_route -output_drc $round_report -droute_end_iter 20 -verbose 1
    set markers [read_route_markers $round_report]
    puts "Route repair: round $round left [llength $markers] markers"
    file copy -force $round_report $report
    print_route_markers $markers
    return [llength $markers]
}

# A stage that goes on after its own detailed route cannot repair in the
# same process, so it stops on any marker and keeps no database.
proc stop_on_route_markers {report} {
    set markers [read_route_markers $report]
    puts "Route repair: [llength $markers] markers after detailed routing"
    if {[llength $markers]} {
        print_route_markers $markers
        error "route repair: [llength $markers] markers after routing, not repaired in this stage"
    }
}
