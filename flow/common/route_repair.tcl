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

# Signal nets to route again for a set of markers: the nets that the
# markers name, and every signal net with a pin on a cell that reaches
# into a marker's window. Clock nets join only when a marker names them,
# so that the tree keeps its routes elsewhere.
proc route_repair_nets {markers margin} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set windows {}
    set nets [dict create]
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        lappend windows [list [expr {round(($x1 - $margin) * $unit)}] [expr {round(($y1 - $margin) * $unit)}] \
                              [expr {round(($x2 + $margin) * $unit)}] [expr {round(($y2 + $margin) * $unit)}]]
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $name $net
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set inside 0
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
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

# Markers that stand after detailed routing are cleared by routing the
# nets in and around them again, in a window that grows each round. The
# stage stops with an error when any marker is left, so that no later
# stage keeps a database with markers. The report at the given path is
# left holding the last round's markers.
proc repair_route_markers {report {rounds 3} {margin 1.0}} {
    set markers [read_route_markers $report]
    puts "Route repair: [llength $markers] markers after detailed routing"
    if {![llength $markers]} {
        return 0
    }
    print_route_markers $markers
    set stem [file rootname $report]
    file copy -force $report ${stem}_before_repair.rpt
    set block [ord::get_db_block]

    for {set round 1} {$round <= $rounds} {incr round} {
        set window [expr {$margin * $round}]
        set nets [route_repair_nets $markers $window]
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
        if {![llength $markers]} {
            return $round
        }
        print_route_markers $markers
    }
    error "route repair: [llength $markers] markers left after $rounds rounds"
}
