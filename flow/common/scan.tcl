# ----------------------------------------------------------------------
# scan.tcl    Scan chain ordering and stitching by location
# ----------------------------------------------------------------------

# Centre of an instance or a block terminal in database units
proc centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flip-flops of the block
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order of a chain from its scan input to its scan output. The first and
# last flop are the candidates in ends nearest each port, and the rest
# follow in nearest-neighbour order from the first.
proc order_by_location {flops start finish {ends {}}} {
    if {![llength $ends]} {
        set ends $flops
    }
    if {[llength $ends] < 2} {
        error "a chain needs two flops that may end it, [llength $ends] given"
    }
    set first [nearest_to $ends $start]
    set last [nearest_to [lsearch -all -inline -not -exact $ends $first] $finish]

    set left {}
    foreach inst $flops {
        if {$inst ne $first && $inst ne $last} {
            lappend left [list {*}[centre_of $inst] $inst]
        }
    }
    lassign [centre_of $first] x y
    set order [list $first]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    lappend order $last
    return $order
}

proc nearest_to {insts point} {
    lassign $point x y
    set best ""
    foreach inst $insts {
        lassign [centre_of $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Connects scan_in -> flops in order -> scan_out. The scan output port
# leaves its tie cell for the last flop's output net; port buffers are
# inserted afterwards. Returns the number of flops.
proc stitch_chain {scan_in scan_out flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm $scan_in]
    set output [$block findBTerm $scan_out]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "no port $scan_in or $scan_out"
    }

    set net [$input getNet]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set flop_output [$inst findITerm QN]
        set net [$flop_output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $flop_output connect $net
        }
    }

    # Tie cells on the old output net go with it
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]] || [llength [$old getITerms]] > 1} {
                error "$scan_out shares its net with [$inst getName]"
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
    }
    $output connect $net
    return [llength $flops]
}
