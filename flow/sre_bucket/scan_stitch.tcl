# ----------------------------------------------------------------------
# scan_stitch.tcl    Bucket partition scan chains and port buffers
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_place
set ::scan_enable_free 1
read_constraints $sdc_func
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Chain k holds lane k's flops. The shared flops (port registers and the
# drain reduce) are taken from west to east and fill the chains up to
# equal lengths, so each one joins the chain of the lane beside it.
set chain_count 4
set lane_flops {}
set shared {}
foreach inst [scan_flops] {
    if {[regexp {^g_lane\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> lane]} {
        dict lappend lane_flops $lane $inst
    } else {
        lappend shared [list [lindex [centre_of $inst] 0] $inst]
    }
}
if {[lsort -integer [dict keys $lane_flops]] ne {0 1 2 3}} {
    error "scan flops found for lanes [dict keys $lane_flops]"
}

set total [llength [scan_flops]]
set shared [lsort -integer -index 0 $shared]
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [dict get $lane_flops $chain]
    set wanted [expr {$length - [llength $members]}]
    if {$wanted < 0} {
        error "lane $chain alone has [llength $members] flops, more than a chain of $length"
    }
    foreach entry [lrange $shared $next [expr {$next + $wanted - 1}]] {
        lappend members [lindex $entry 1]
    }
    incr next $wanted
    set chain_flops($chain) $members
}
if {$next != [llength $shared]} {
    error "[expr {[llength $shared] - $next}] shared flops are in no chain"
}

# Each chain runs from its scan input on the east edge through its flops
# in nearest-neighbour order, and the last flop drives the scan output.
# Both ends are flops on the free clock, like the other port registers,
# so the scan ports see the same clock arrival as the rest of the edge.
set free_clock [[$block findBTerm clk_core] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ends {}
    foreach inst $chain_flops($chain) {
        if {[[$inst findITerm CLK] getNet] eq $free_clock} {
            lappend ends $inst
        }
    }
    set start [centre_of [$block findBTerm "scan_in\[$chain\]"]]
    set finish [centre_of [$block findBTerm "scan_out\[$chain\]"]]
    set order [order_by_location $chain_flops($chain) $start $finish $ends]
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order
    set length 0
    set previous $start
    foreach inst $order {
        set here [centre_of $inst]
        incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts [format "Scan chain %d: %d flops, %.0f um from scan_in to the last flop" \
              $chain [llength $order] [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port but the clock gets a buffer beside its pin. Scan enable
# already enters the root buffer of its own tree.
set_dont_touch [get_nets scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
unset_dont_touch [get_nets scan_en]

pad_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_timing_stage 4_stitch slow

save_stage 4_stitch
