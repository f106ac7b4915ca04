# ----------------------------------------------------------------------
# sram_paths.tcl    Setup slack on the register files' functional pins
# ----------------------------------------------------------------------

# Run with BLOCK, BUILD_DIR, CHECK_DB and CHECK_SPEF in the environment.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../$block_name/setup.tcl

set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set corner   slow
set limit    60.0
if {[info exists ::env(SRAM_SLACK_LIMIT_PS)]} {
    set limit $::env(SRAM_SLACK_LIMIT_PS)
}
set report $report_dir/sram_paths.rpt

proc verdict {ok text} {
    global block_name
    puts [format "%-12s %-11s %-4s %s" sram-paths $block_name [expr {$ok ? "pass" : "FAIL"}] $text]
    exit [expr {$ok ? 0 : 1}]
}

foreach path [list $database $spef] {
    if {![file readable $path]} {
        verdict 0 "missing file $path"
    }
}

# ----------------------------------------------------------------------
# Design, parasitics and functional constraints
# ----------------------------------------------------------------------

# The parasitics come first, so that the ports' budgets are set against
# the extracted mean clock arrival, as at sign-off. Scan enable is held
# low by the functional constraints.
read_db $database
read_corner_views $corner
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != $lane_count || !$scan_flops} {
    verdict 0 "[llength $srams] register files and $scan_flops scan flops in $database"
}

# ----------------------------------------------------------------------
# Slack by pin group
# ----------------------------------------------------------------------

# The write mask is tied high in the wrapper, so it has no path. Read data
# is timed through the pin to the first register it reaches.
set groups {
    "read address"          raddr_in
    "write address"         waddr_in
    "write data"            wdata_in
    "read data to register" rdata_out
}

set handle [open $report w]
puts $handle "Register file pins of $database, corner $corner, SPEF $spef, limit $limit ps"
set worst_all 1e30
set lines {}
set unconstrained {}
foreach {group pin_name} $groups {
    set pins {}
    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram] {
            if {[string match "${pin_name}*" [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    set worst 1e30
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack > 1e20} {
            lappend unconstrained [get_full_name $pin]
            continue
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {$worst_pin eq ""} {
        lappend lines [format "%-22s %3d pins, none timed" $group [llength $pins]]
        continue
    }
    set worst_all [expr {min($worst_all, $worst)}]
    lappend lines [format "%-22s %3d pins, worst %6.1f ps at %s" $group [llength $pins] $worst [get_full_name $worst_pin]]
    puts $handle "\n[lindex $lines end]"
    close $handle
    if {$pin_name eq "rdata_out"} {
        report_checks -path_delay max -through $worst_pin -fields {slew cap fanout} -digits 1 >> $report
    } else {
        report_checks -path_delay max -to $worst_pin -fields {slew cap fanout} -digits 1 >> $report
    }
    set handle [open $report a]
}
close $handle

foreach line $lines {
    puts "    $line"
}
if {[llength $unconstrained]} {
    verdict 0 "[llength $unconstrained] register file pins without a timed path: [lrange $unconstrained 0 4]"
}
if {$worst_all > 1e20} {
    verdict 0 "no timed path at the register files"
}
verdict [expr {$worst_all >= $limit}] \
    [format "worst setup slack %.1f ps at %s, parasitics %s, %d scan flops, limit %.0f ps (estimate: the register file has a typical view only)" \
         $worst_all $corner $spef $scan_flops $limit]
