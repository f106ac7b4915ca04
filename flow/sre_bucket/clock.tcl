# ----------------------------------------------------------------------
# clock.tcl    Bucket partition clock tree and timing repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_stitch
set ::scan_enable_free 1
read_constraints $sdc_func
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is routed on M4 and M5, and M5 has 19 ohm/um against the
# platform's estimate of 51 for clock wires.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them
# well before the flip-flops of their lane. The register file clock pins
# leave the lane clock net here and join the lane's tree after it is built.
set register_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set lane_clock [[$inst findITerm rclk] getNet]
    foreach pin {rclk wclk} {
        if {[[$inst findITerm $pin] getNet] ne $lane_clock} {
            error "[$inst getName] has rclk and wclk on different nets"
        }
        [$inst findITerm $pin] disconnect
    }
    lappend register_files [list $inst $lane_clock]
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# BUFx16f at the root and BUFx12 in the trunk and at the leaves. The five
# clock gates stay on the tree, each with a subtree for its own registers.
# Dummy loads are left out: with two corners loaded the builder picks an
# inverter from the fast library, which has no master, and stops (CTS-0118).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each register file gets a clock buffer of its own beside its clock pins,
# fed from the net that feeds its lane's nearest leaf buffer, so it is
# clocked at the depth of its lane's flip-flops. Its two clock pins load
# 50 fF, which on a shared leaf gave the flip-flops there 63 ps of slew at
# the typical corner.
proc leaf_nets {gated_net} {
    set leaves {}
    set front [list $gated_net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set has_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend front [[$inst findITerm Y] getNet]
            } else {
                set has_sinks 1
            }
        }
        if {$has_sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

set unit [$block getDbUnitsPerMicron]
set sram_clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach entry $register_files {
    lassign $entry inst lane_clock
    set pin_box [[$inst findITerm rclk] getBBox]
    set best ""
    foreach net [leaf_nets $lane_clock] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer under [$lane_clock getName] for [$inst getName]"
    }
    set parent [[$best findITerm A] getNet]
    set name "[$inst getName]_clock"
    set buffer [odb::dbInst_create $block $sram_clock_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    # Placed beside the pins, and legalisation moves it clear of the halo
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + round(2.0 * $unit)}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s" [$inst getName] [$buffer getName] [$parent getName]]
}

pad_port_cells
detailed_placement

# ----------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------

# The constraints are read again so that the port delays count from the
# mean clock arrival of the tree.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_timing_stage 5_clock_before_repair slow
puts [report_clock_arrivals [clock_arrivals]]

# Hold keeps 15 ps in hand: the partition's hold paths are 4 to 6 ps worse
# in the flat top, and extraction moves them by a few more.
set setup_margin 10
set hold_margin  15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
pad_port_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_stage 5_clock_slow slow
report_timing_stage 5_clock_fast fast
puts [report_clock_arrivals [clock_arrivals]]
report_design_area

save_stage 5_clock
