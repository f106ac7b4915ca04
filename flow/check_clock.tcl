# ----------------------------------------------------------------------
# check_clock.tcl    Clock tree skew and insertion delay at one corner
# ----------------------------------------------------------------------

# Run with BLOCK, BUILD_DIR, CHECK_DB and CORNER (slow, typical or fast) in
# the environment. One corner is loaded, as sign-off times them.
source [file dirname [info script]]/common/openroad.tcl
source [file dirname [info script]]/common/clock.tcl
source [file dirname [info script]]/$block_name/setup.tcl

set corner   $::env(CORNER)
set database $::env(CHECK_DB)

# Targets
# Registers at the ports must see the clock within 30 ps of the mean
# arrival (the sign-off bar for ASAP7 is 5% of the period or 30 ps), and
# clock pins a slew of at most 60 ps at the typical corner.
set port_spread_limit 30.0
set slew_limit        60.0
set slew_corner       typical

read_db $database
read_corner_views $corner
apply_dont_use
if {[llength [info procs read_partition_views]]} {
    set corners [list $corner]
    read_partition_views
}

set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]

# Parasitics: extracted once routed, else estimated as the flow does
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $report_dir/check_clock_$corner.spef
    read_spef $report_dir/check_clock_$corner.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set failures 0
set report [open $report_dir/check_clock_$corner.txt w]

proc verdict {item ok text} {
    global failures report
    set line [format "%-14s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    puts $line
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------

set found [clock_arrivals]
set arrivals [dict get $found registers]
set unclocked [dict get $found unclocked]
set propagated [llength [get_clocks *]]
foreach clock [get_clocks *] {
    if {![get_property $clock is_propagated]} {
        set propagated 0
    }
}
verdict propagated $propagated \
    "clocks [lmap clock [get_clocks *] {get_full_name $clock}] propagated through the built tree"
verdict clocked [expr {[dict size $arrivals] && ![llength $unclocked]}] \
    "[dict size $arrivals] register clock pins reached, [llength $unclocked] not [lrange $unclocked 0 4]"
if {![dict size $arrivals]} {
    close $report
    puts "CLOCK CHECK FAIL: no register clock pin is reached"
    exit 1
}
set mean [mean [dict values $arrivals]]

note ""
note "Corner $corner, [expr {$routed ? {extracted} : {estimated}}] parasitics, times in ps"
note [report_clock_arrivals $found]
note [format "Worst setup skew, clock gates and macros included (report_clock_skew): %.1f" \
          [sta::time_sta_ui [sta::worst_clk_skew_cmd max false]]]
note [format "Worst hold skew, clock gates and macros included (report_clock_skew):  %.1f" \
          [sta::time_sta_ui [sta::worst_clk_skew_cmd min false]]]
note ""

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# At the top, each partition's registers sit behind its own tree. Its view
# gives their earliest and latest arrival from its clock pin (min and max
# clock tree path), and their midpoint, added to the arrival at the pin,
# must lie within the port spread of the mean arrival at the top's own
# registers of the same clock.
proc view_insertion {path} {
    set text [read_file $path]
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)\"\\)" \
                  $text -> value($side)]} {
            error "$path has no $side clock tree path"
        }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}

if {[info exists partition_master]} {
    set partition_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partition_insts $inst
        }
    }
    verdict partitions [expr {[llength $partition_insts] > 0}] "[llength $partition_insts] instances of $partition_master"
    set insertion [view_insertion $partition_lib($corner)]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock [lsort [dict keys $latencies]] {
        set values [lmap {pin corners} [dict get $latencies $clock] {
            sta::time_sta_ui [lindex [dict values $corners] 0]}]
        set clock_mean($clock) [mean $values]
        note [format "%-14s %6d registers, mean %.1f, earliest %.1f, latest %.1f, spread %.1f" $clock \
                  [llength $values] $clock_mean($clock) [tcl::mathfunc::min {*}$values] \
                  [tcl::mathfunc::max {*}$values] \
                  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    note [format "Partition registers behind the clock pin (view): %.1f" $insertion]
    foreach inst $partition_insts {
        set name [$inst getName]
        set pin [get_pins $name/clk_core]
        set arrival [clock_arrival $pin]
        if {$arrival eq "" || ![info exists clock_mean(clk_core)]} {
            verdict balance-$name 0 "no clk_core arrival at $name/clk_core or at the top's registers"
            continue
        }
        set offset [expr {$arrival + $insertion - $clock_mean(clk_core)}]
        verdict balance-$name [expr {abs($offset) <= $port_spread_limit}] \
            [format "clock pin %.1f, registers %.1f, %+.1f ps from the top's clk_core mean, limit %.1f ps" \
                 $arrival [expr {$arrival + $insertion}] $offset $port_spread_limit]
    }
    note ""
}

# ----------------------------------------------------------------------
# Registers at the ports
# ----------------------------------------------------------------------

# Registers reached from the input ports, and registers that reach the
# output ports, through logic. Clocks and scan enable, which both modes
# hold still, are left out.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc fanout_registers {net} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc fanin_registers {net} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend front [$input getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $name eq "scan_en"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [fanout_registers $net]
    } else {
        set registers [fanin_registers $net]
    }
    foreach register $registers {
        dict set port_registers [string map {\\ {}} $register] 1
    }
}

# Each register is measured from the mean of its own clock where there
# are several.
set clock_of {}
set clock_means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict set clock_means $clock [mean [dict values [dict map {pin corners} $pins {
        sta::time_sta_ui [lindex [dict values $corners] 0]}]]]
    foreach pin [dict keys $pins] {
        dict set clock_of [get_full_name $pin] $clock
    }
}

set worst 0.0
set worst_name ""
set counted 0
dict for {name arrival} $arrivals {
    set cell [file dirname $name]
    if {![dict exists $port_registers $cell]} {
        continue
    }
    incr counted
    set reference $mean
    if {[dict exists $clock_of $name]} {
        set reference [dict get $clock_means [dict get $clock_of $name]]
    }
    set off [expr {abs($arrival - $reference)}]
    if {$off > $worst} {
        set worst $off
        set worst_name $cell
    }
}
verdict port-spread [expr {$counted > 0 && $worst <= $port_spread_limit}] \
    [format "%d port registers, farthest %.1f ps from the mean (%s), limit %.1f ps" \
         $counted $worst $worst_name $port_spread_limit]

# ----------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------

set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$corner eq $slew_corner} {
    verdict clock-slew [expr {$worst_slew <= $slew_limit}] \
        [format "worst %.1f ps at %s, limit %.1f ps" $worst_slew $worst_pin $slew_limit]
} else {
    note [format "clock-slew     --   worst %.1f ps at %s (judged at the %s corner only)" \
              $worst_slew $worst_pin $slew_corner]
}

close $report
if {$failures} {
    puts "CLOCK CHECK FAIL ($failures) at $corner"
    exit 1
}
puts "CLOCK CHECK PASS at $corner"
