# ----------------------------------------------------------------------
# clock.tcl    Clock arrival at registers, grouped by clock gate
# ----------------------------------------------------------------------

# The clock gate or port that an instance pin sits behind, through buffers
# and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return "undriven"
}

# Mean of the early and late arrival of the rising edge at a pin, in the
# session's time unit; empty where no clock arrives
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        return ""
    }
    return [expr {([sta::time_sta_ui [$early arrival]] + [sta::time_sta_ui [$late arrival]]) / 2.0}]
}

# Clock arrival at every register clock pin: a dict with keys registers
# (pin -> arrival), groups (clock source -> arrivals), macros (pin ->
# arrival) and unclocked (pins)
proc clock_arrivals {} {
    # Arrivals are searched on demand, so a slack query runs the search first
    sta::worst_slack_cmd max
    set macro_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_masters [[$inst getMaster] getName]
        }
    }
    set registers {}
    set groups {}
    set macros {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            lappend unclocked $name
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            dict set macros $name $arrival
        } else {
            dict set registers $name $arrival
            dict lappend groups [string map {\\ {}} [clock_source [sta::sta_to_db_pin $pin]]] $arrival
        }
    }
    return [dict create registers $registers groups $groups macros $macros unclocked $unclocked]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Table of the arrivals by clock source
proc report_clock_arrivals {arrivals} {
    set values [dict values [dict get $arrivals registers]]
    set lines {}
    lappend lines [format "Insertion delay at %d registers: mean %.1f, earliest %.1f, latest %.1f" \
                       [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    lappend lines [format "%-44s %6s %8s %8s %8s" "Clock source" Pins Mean Earliest Latest]
    dict for {source times} [dict get $arrivals groups] {
        lappend lines [format "%-44s %6d %8.1f %8.1f %8.1f" $source [llength $times] [mean $times] \
                           [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    dict for {pin time} [dict get $arrivals macros] {
        lappend lines [format "%-44s %6s %8.1f" $pin macro $time]
    }
    return [join $lines \n]
}
