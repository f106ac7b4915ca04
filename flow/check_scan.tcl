# ----------------------------------------------------------------------
# check_scan.tcl    Scan chains traced through the layout
# ----------------------------------------------------------------------

# Run with BLOCK, BUILD_DIR, CHECK_DB and SCAN_CHAINS in the environment.
# SCAN_BLOCKS names the chain report of each hardened block at this level,
# as MASTER=FILE pairs, so that a chain through a block counts its flops.
# SCAN_CLOCKS lists the clock ports in the order a chain may visit them.
source [file dirname [info script]]/common/platform.tcl

set block_name  $::env(BLOCK)
set database    $::env(CHECK_DB)
set chain_count $::env(SCAN_CHAINS)
set report_dir  $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Targets
set chain_limit   1600
set chain_balance 0.05

read_db $database
set block [ord::get_db_block]
set failures 0

proc verdict {item ok text} {
    global failures
    puts [format "%-14s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

# Chain lengths and last flops of hardened blocks, by master and chain
set block_chains {}
set block_ends {}
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach entry $::env(SCAN_BLOCKS) {
        lassign [split $entry =] master path
        set handle [open $path]
        while {[gets $handle line] >= 0} {
            if {[regexp {^chain\s+(\d+)\s+(\d+)\s*(\S*)} $line -> chain length last]} {
                dict set block_chains $master $chain $length
                dict set block_ends $master $chain $last
            }
        }
        close $handle
        if {![dict exists $block_chains $master]} {
            error "$path gives no chain of $master"
        }
    }
}

# Clock domains in the order a chain may visit them
set clock_order {}
if {[info exists ::env(SCAN_CLOCKS)]} {
    set clock_order $::env(SCAN_CLOCKS)
}

# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers, inverters and lockup latches pass the chain on
proc is_pass_cell {inst} {
    return [regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_latch {inst} {
    return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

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
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        } else {
            break
        }
    }
    return ""
}

# A synchronizer's first stage takes its D from anything but the stage
# before it in the same synchronizer
proc is_first_sync_stage {inst} {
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

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Where the chain goes from a net: every scan input, block scan input and
# scan output port reached through pass cells, each with the last lockup
# latch passed on the way
proc next_stages {net} {
    set found {}
    set front [list [list $net ""]]
    set seen {}
    while {[llength $front]} {
        lassign [lindex $front 0] net latch
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] {} $latch]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst {} $latch]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list block $inst $chain $latch]
            } elseif {[is_pass_cell $inst]} {
                set passed [expr {[is_latch $inst] ? $inst : $latch}]
                foreach output [output_nets $inst] {
                    lappend front [list $output $passed]
                }
            }
        }
    }
    return $found
}

# The number of chains is the number of scan input ports
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr scan_ports
    }
}
verdict count [expr {$scan_ports == $chain_count}] "$scan_ports scan input ports, $chain_count chains expected"

set in_chain {}
set lengths {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        verdict chain-$chain 0 "no scan_in\[$chain\] port with a net"
        lappend lengths 0
        lappend ends ""
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set last_inst ""
    set ending ""
    set visits {}
    set crossings {}
    while {1} {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            set ending "[llength $stages] next stages after [$net getName]: [lrange $stages 0 3]"
            break
        }
        lassign [lindex $stages 0] kind object extra latch
        if {$kind eq "port"} {
            set ending $object
            break
        }

        # Clock domain of the stage, and the latch where it changes
        if {$kind eq "block"} {
            set domain ""
            foreach term [$object getITerms] {
                if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "clk_core"} {
                    set domain [clock_port $term]
                }
            }
        } else {
            set domain [clock_port [$object findITerm CLK]]
        }
        if {![llength $visits] || [lindex $visits end 0] ne $domain} {
            if {[llength $visits]} {
                lappend crossings [list [lindex $visits end 0] $domain $latch]
            }
            lappend visits [list $domain 0]
        }

        if {$kind eq "block"} {
            set master [[$object getMaster] getName]
            if {![dict exists $block_chains $master $extra]} {
                set ending "block [$object getName] of $master has no chain $extra in SCAN_BLOCKS"
                break
            }
            set count [dict get $block_chains $master $extra]
            incr length $count
            lset visits end 1 [expr {[lindex $visits end 1] + $count}]
            set net [[$object findITerm "scan_out\[$extra\]"] getNet]
            set last "[$object getName]/[dict get $block_ends $master $extra]"
            set last_inst ""
            if {$net eq "NULL"} {
                set ending "[$object getName]/scan_out\[$extra\] has no net"
                break
            }
            continue
        }
        set name [$object getName]
        if {[dict exists $in_chain $name]} {
            set ending "$name is reached twice (chain [dict get $in_chain $name])"
            break
        }
        dict set in_chain $name $chain
        incr length
        lset visits end 1 [expr {[lindex $visits end 1] + 1}]
        set last $name
        set last_inst $object
        set net [lindex [output_nets $object] 0]
        if {$net eq ""} {
            set ending "$name drives no net"
            break
        }
    }
    lappend lengths $length
    lappend ends $last
    verdict chain-$chain [expr {$ending eq "scan_out\[$chain\]"}] \
        "$length flops from scan_in\[$chain\] to $ending, last [string map {\\ {}} $last]"

    # A chain never ends on a synchronizer's first stage
    set first_stage [regexp {sync_stage\\?\[0\\?\]} $last]
    if {$last_inst ne "" && [is_first_sync_stage $last_inst]} {
        set first_stage 1
    }
    verdict end-$chain [expr {!$first_stage}] "last stage [string map {\\ {}} $last]"

    # At most one change of clock domain, through a latch that is
    # transparent while the launching clock is low, in the listed order
    set text [join [lmap visit $visits {format "%s %d" {*}$visit}] ", "]
    set ok [expr {[llength $crossings] <= 1}]
    foreach crossing $crossings {
        lassign $crossing from to latch
        if {$latch eq ""} {
            set ok 0
            append text ", no lockup latch from $from to $to"
            continue
        }
        set latch_clock [clock_port [$latch findITerm CLK]]
        set latch_master [[$latch getMaster] getName]
        append text ", lockup [$latch getName] ($latch_master on $latch_clock)"
        if {$latch_clock ne $from || ![string match DLL* $latch_master]} {
            set ok 0
        }
    }
    if {[llength $clock_order]} {
        set positions [lmap visit $visits {lsearch -exact $clock_order [lindex $visit 0]}]
        if {-1 in $positions || $positions ne [lsort -integer $positions]} {
            set ok 0
            append text ", order differs from $clock_order"
        }
    }
    verdict domains-$chain $ok $text
}

# ----------------------------------------------------------------------
# Coverage, lengths and balance
# ----------------------------------------------------------------------

set loose {}
set total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr total
        if {![dict exists $in_chain [$inst getName]]} {
            lappend loose [$inst getName]
        }
    }
}
verdict coverage [expr {![llength $loose]}] \
    "[dict size $in_chain] of $total scan flops in a chain, [llength $loose] outside [lrange $loose 0 4]"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict length [expr {$longest <= $chain_limit}] "longest chain $longest flops, limit $chain_limit"
verdict balance [expr {$longest > 0 && $longest - $shortest <= $chain_balance * $longest}] \
    [format "lengths %s, spread %d flops (%.2f%%), limit %.0f%%" $lengths [expr {$longest - $shortest}] \
         [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}] [expr {100 * $chain_balance}]]

# Scan enable reaches every scan flop and clock gate
proc enable_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_pass_cell [$driver getInst]]} {
            return ""
        }
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
set loose_enable {}
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] || [string match ICG* $master]} {
        incr enables
        if {[enable_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend loose_enable [$inst getName]
        }
    }
}
verdict scan-enable [expr {![llength $loose_enable]}] \
    "$enables scan enables, [llength $loose_enable] not fed from scan_en [lrange $loose_enable 0 4]"

# Chain report for the scan shift simulation and the level above
set handle [open $report_dir/scan_chains.txt w]
puts $handle "# scan_chains.txt    Written by check_scan.tcl from [file tail $database]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $handle [format "chain %2d %5d  %s" $chain [lindex $lengths $chain] [string map {\\ {}} [lindex $ends $chain]]]
}
close $handle

if {$failures} {
    puts "SCAN CHECK FAIL ($failures)"
    exit 1
}
puts "SCAN CHECK PASS"
