# ----------------------------------------------------------------------
# scan_stitch.tcl    Top scan chains through the partitions
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_place
read_partition_views
set ::scan_enable_free 1
read_constraints $sdc_func
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------

# Lengths as traced by the partition's scan check on its final layout
set partition_chains 4
set partition_scan $::env(PARTITION_SCAN)
set handle [open $partition_scan]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\d+)} $line -> chain length]} {
        set partition_chain($chain) $length
    }
}
close $handle
for {set chain 0} {$chain < $partition_chains} {incr chain} {
    if {![info exists partition_chain($chain)]} {
        error "$partition_scan gives no length for partition chain $chain"
    }
}

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock
# gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[lindex [lmap term [$inst getITerms] {
                expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# A synchronizer's first stage samples the other domain. Its D comes from
# anything but the stage before it in the same synchronizer.
proc first_sync_stage {inst} {
    set name [$inst getName]
    if {![regexp {^(.*)sync_stage} $name -> prefix]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set source [$driver getInst]
        if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        return [expr {![string match ${prefix}sync_stage* [$source getName]]}]
    }
    return 1
}

set domain_flops [dict create clk_fabric {} clk_core {}]
foreach inst [scan_flops] {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "[$inst getName] is clocked from '$port', not from clk_core or clk_fabric"
    }
    dict lappend domain_flops $port $inst
}
set fabric_flops [dict get $domain_flops clk_fabric]
set core_flops   [dict get $domain_flops clk_core]
puts "Top scan flops: [llength $fabric_flops] on clk_fabric, [llength $core_flops] on clk_core"

# ----------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------

# Chain c runs from scan_in[c] through clk_fabric flops and a lockup latch
# into partition u_bucket(c/4) at scan_in[c%4], leaves it at scan_out[c%4]
# and ends through clk_core flops at scan_out[c]. A top flop, not the
# partition, drives each scan output, since the partition's own tree and
# chain take most of the output budget. The top's flops are dealt so that
# the whole chains differ by at most one flop.
set chain_count 16
set fabric_total [llength $fabric_flops]
set total [expr {$fabric_total + [llength $core_flops]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr total $partition_chain([expr {$chain % $partition_chains}])
}

set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend order [list $chain $partition_chain([expr {$chain % $partition_chains}])]
}
set rank 0
foreach entry [lsort -integer -index 1 $order] {
    lassign $entry chain partition_length
    set length [expr {$total / $chain_count + ($rank < $total % $chain_count)}]
    set fabric_count($chain) [expr {$fabric_total / $chain_count + ($chain < $fabric_total % $chain_count)}]
    set core_count($chain) [expr {$length - $partition_length - $fabric_count($chain)}]
    if {$core_count($chain) < 2} {
        error "chain $chain has room for only $core_count($chain) clk_core flops"
    }
    incr rank
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

proc partition_of {chain} {
    global partition_chains
    set inst [[ord::get_db_block] findInst u_bucket[expr {$chain / $partition_chains}]]
    if {$inst eq "NULL"} {
        error "no partition u_bucket[expr {$chain / $partition_chains}] for chain $chain"
    }
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [partition_of $chain]
    set pin [$partition findITerm "scan_in\[[expr {$chain % $partition_chains}]\]"]
    set entry_point($chain) [pin_centre $pin]
    set pin [$partition findITerm "scan_out\[[expr {$chain % $partition_chains}]\]"]
    set exit_point($chain) [pin_centre $pin]
    set port_point($chain) [centre_of [$block findBTerm "scan_in\[$chain\]"]]
    set out_point($chain) [centre_of [$block findBTerm "scan_out\[$chain\]"]]
}

# ----------------------------------------------------------------------
# Flops of each chain
# ----------------------------------------------------------------------

# Splits entries {x y inst} at the given sizes along one axis (0 for x, 1
# for y), low values first
proc cut {entries axis sizes} {
    set sorted [lsort -integer -index $axis $entries]
    set parts {}
    set next 0
    foreach size $sizes {
        lappend parts [lrange $sorted $next [expr {$next + $size - 1}]]
        incr next $size
    }
    return $parts
}

proc entries_of {insts} {
    return [lmap inst $insts {list {*}[centre_of $inst] $inst}]
}

# The clk_fabric flops sit together in the register unit. They are cut
# into bands in the order of the scan input pins along the east edge.
set by_port [lsort -integer -index 1 [lmap chain [lsort -integer [array names port_point]] {
    list $chain [lindex $port_point($chain) 1]}]]
set parts [cut [entries_of $fabric_flops] 1 [lmap entry $by_port {set fabric_count([lindex $entry 0])}]]
foreach entry $by_port part $parts {
    set chain_fabric([lindex $entry 0]) [lmap item $part {lindex $item 2}]
}

# The clk_core flops are halved south and north, then west and east, so
# that each quarter holds the chains of the partition beside it, and each
# quarter is cut into bands in the order of that partition's scan inputs.
proc chains_of {partitions} {
    global partition_chains
    set chains {}
    foreach partition $partitions {
        for {set k 0} {$k < $partition_chains} {incr k} {
            lappend chains [expr {$partition * $partition_chains + $k}]
        }
    }
    return $chains
}

proc core_total {chains} {
    global core_count
    return [tcl::mathop::+ {*}[lmap chain $chains {set core_count($chain)}]]
}

set quarters [dict create 0 [chains_of 0] 1 [chains_of 1] 2 [chains_of 2] 3 [chains_of 3]]
lassign [cut [entries_of $core_flops] 1 [list [core_total [chains_of {0 2}]] [core_total [chains_of {1 3}]]]] south north
lassign [cut $south 0 [list [core_total [chains_of 0]] [core_total [chains_of 2]]]] quarter(0) quarter(2)
lassign [cut $north 0 [list [core_total [chains_of 1]] [core_total [chains_of 3]]]] quarter(1) quarter(3)
foreach partition {0 1 2 3} {
    set by_pin [lsort -integer -index 1 [lmap chain [chains_of $partition] {
        list $chain [lindex $entry_point($chain) 1]}]]
    set parts [cut $quarter($partition) 1 [lmap entry $by_pin {set core_count([lindex $entry 0])}]]
    foreach entry $by_pin part $parts {
        set chain_core([lindex $entry 0]) [lmap item $part {lindex $item 2}]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc connect_scan_input {inst net} {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
}

proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Walks a net that lost its last load back to its source, removing the
# buffers and tie cells that only fed it
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads]} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            return
        }
        set upstream "NULL"
        if {[string match BUF* $master]} {
            set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The lockup latch is transparent while clk_fabric is low, so the clk_core
# flop behind it takes the value that the last clk_fabric flop launched
# half a shift cycle earlier, whatever the skew between the two trees.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_master   [[ord::get_db] findMaster $port_buffer]
set fabric_clock [[$block findBTerm clk_fabric] getNet]
set report [open $report_dir/4_stitch_chains.txt w]
puts $report [format "%-6s %7s %7s %7s %7s %9s  %s" Chain Fabric Core Bucket Total Wire(um) Partition]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [partition_of $chain]
    set k [expr {$chain % $partition_chains}]
    set scan_in_port "scan_in\[$chain\]"
    set scan_out_port "scan_out\[$chain\]"

    # Scan input net, through the port buffer to the partition today
    set entry_pin [$partition findITerm "scan_in\[$k\]"]
    set input_net [$entry_pin getNet]
    set source $input_net
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set source "NULL"
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne $scan_in_port} {
        error "[$partition getName]/scan_in\[$k\] is not fed from $scan_in_port"
    }
    $entry_pin disconnect

    # clk_fabric segment, never closed by a synchronizer's first stage
    set ends [lmap inst $chain_fabric($chain) {expr {[first_sync_stage $inst] ? [continue] : $inst}}]
    set fabric_order [order_by_location $chain_fabric($chain) $port_point($chain) $entry_point($chain) $ends]
    set net $input_net
    foreach inst $fabric_order {
        connect_scan_input $inst $net
        set net [scan_output_net $inst]
    }

    # Lockup latch beside the last clk_fabric flop, into the partition
    set last_fabric [lindex $fabric_order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $fabric_clock
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    lassign [centre_of $last_fabric] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $entry_pin connect $net

    # clk_core segment from the partition's scan output to the port
    set exit_pin [$partition findITerm "scan_out\[$k\]"]
    if {[$exit_pin getNet] ne "NULL"} {
        error "[$partition getName]/scan_out\[$k\] is already connected"
    }
    set net [odb::dbNet_create $block "[$partition getName]_scan_out_$k"]
    $exit_pin connect $net
    set ends [lmap inst $chain_core($chain) {expr {[first_sync_stage $inst] ? [continue] : $inst}}]
    set core_order [order_by_location $chain_core($chain) $exit_point($chain) $out_point($chain) $ends]
    foreach inst $core_order {
        connect_scan_input $inst $net
        set net [scan_output_net $inst]
    }

    # Scan output port
    # The port was tied low, so it has no port buffer. It gets one beside
    # the pin.
    set port [$block findBTerm $scan_out_port]
    set old [$port getNet]
    $port disconnect
    remove_dangling $old
    set step [expr {round(($partition_halo + 1.0) * $unit)}]
    set port_x [expr {min([lindex $out_point($chain) 0], [[$block getCoreArea] xMax] - $step)}]
    set buffer [odb::dbInst_create $block $port_master scan_out_port_$chain]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_port_${chain}_net]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x [lindex $out_point($chain) 1]
    $buffer setPlacementStatus PLACED
    $port connect $net

    # Length of wire along the chain, port to port
    set wire 0
    set points [concat [list $port_point($chain)] [lmap inst $fabric_order {centre_of $inst}] \
                    [list $entry_point($chain)]]
    lappend points {*}[concat [list $exit_point($chain)] [lmap inst $core_order {centre_of $inst}] \
                           [list $out_point($chain)]]
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        if {$point ne $exit_point($chain)} {
            incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
    }
    set length [expr {[llength $fabric_order] + [llength $core_order] + $partition_chain($k)}]
    puts $report [format "%-6d %7d %7d %7d %7d %9.0f  %s" $chain [llength $fabric_order] [llength $core_order] \
                      $partition_chain($k) $length [expr {$wire / double($unit)}] [$partition getName]]
}
close $report
puts [read_file $report_dir/4_stitch_chains.txt]

# ----------------------------------------------------------------------
# Legalisation and reports
# ----------------------------------------------------------------------

pad_port_buffers
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_timing_stage 4_stitch slow

save_stage 4_stitch
