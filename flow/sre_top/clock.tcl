# ----------------------------------------------------------------------
# clock.tcl    Top clock trees balanced to the partitions
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_stitch
read_partition_views
set ::scan_enable_free 1
# Port inputs keep 10 ps of hold beyond the repair's margin, for the
# difference between this stage's port clock reference and sign-off's.
set ::port_hold_margin 10
read_constraints $sdc_func
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# The clk_core sinks fall into five groups, each with a tap of its own:
# the port registers in the south strip, the registers in the channels east
# and west of the spine, the rest of the top's registers, and the four
# partitions, whose clock pins are fed by a matched tree of buffers. The
# partitions' pins leave the port's net here. The clk_fabric sinks fall
# into two groups, the channel east of the spine and the rest.
# With the east channel on the spine's tree, its registers came last on
# branches that ran from the spine's centre south to the strip and back
# north: after routing, the clk_core registers there were clocked 38 ps
# after the spine's mean and the clk_fabric ones 28 ps after the fabric
# mean, and u_return.port_data[504] set the port skew of 55.0 ps at the
# slow corner (run top_05_closing). Everything east of the spine and
# above the strip lies in that channel, since the partitions fill the
# rest. The channel west of the spine held 698 clk_core registers of the
# return buffer on the spine's tree, whose leaves there hung on wires of up
# to 80 um from their parents at the spine: after routing,
# u_return.port_data[141] at the channel's west end was clocked 66.9 ps
# through its leaf against 29.9 ps for its neighbours on the spine, and
# 80 ps after the reference register at FF, where the long wires shrink
# less than the cells; it missed hold by 9.0 ps in flat timing at FF (run
# top_06_east_channel). The west channel therefore gets a tap at the
# centre of its registers too. Its five clk_fabric registers stand at the
# channel's east end, beside the spine, and stay on the spine's tap.
set core_clock [[$block findBTerm clk_core] getNet]
set strip_top  [expr {$south_y_nm - [nm $partition_halo]}]
proc in_east_channel {inst} {
    global spine_x1_nm
    return [expr {[[$inst getBBox] xMin] >= $spine_x1_nm}]
}
proc in_west_channel {inst} {
    global spine_x0_nm
    return [expr {[[$inst getBBox] xMax] <= $spine_x0_nm}]
}
set partitions {}
set strip_sinks {}
set spine_sinks {}
set east_sinks {}
set west_sinks {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
        $iterm disconnect
        lappend partitions $inst
    } elseif {[$iterm isInputSignal]} {
        if {[[$inst getBBox] yMax] <= $strip_top} {
            lappend strip_sinks $iterm
        } elseif {[in_east_channel $inst]} {
            lappend east_sinks $iterm
        } elseif {[in_west_channel $inst]} {
            lappend west_sinks $iterm
        } else {
            lappend spine_sinks $iterm
        }
    }
}
if {[llength $partitions] != 4} {
    error "[llength $partitions] partition clock pins on clk_core, expected 4"
}
set fabric_clock [[$block findBTerm clk_fabric] getNet]
set fabric_sinks {}
set fabric_east_sinks {}
foreach iterm [$fabric_clock getITerms] {
    if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getBBox] yMax] > $strip_top && [in_east_channel [$iterm getInst]]} {
            lappend fabric_east_sinks $iterm
        } else {
            lappend fabric_sinks $iterm
        }
    }
}
foreach {group list} [list "clk_core east channel" $east_sinks "clk_core west channel" $west_sinks \
                          "clk_fabric east channel" $fabric_east_sinks \
                          "clk_fabric elsewhere" $fabric_sinks] {
    if {![llength $list]} {
        error "no $group sinks: the grouping no longer matches the floorplan"
    }
}
puts "Clock sinks: [llength $strip_sinks] in the strip, [llength $east_sinks] in the east channel,\
      [llength $west_sinks] in the west channel, [llength $spine_sinks] elsewhere, 4 partitions; clk_fabric [llength $fabric_east_sinks] in the east\
      channel, [llength $fabric_sinks] elsewhere"

# ----------------------------------------------------------------------
# Trunk, taps and partition tree
# ----------------------------------------------------------------------

# The trunk runs from the east clock pin along the channel to the spine's
# centre. There it feeds the tap of the strip's tree, the tap of the rest,
# and the partition tree: one buffer midway between the partitions' clock
# pins, one level with each pair of pins, and one beside each pin. The
# partition tree is symmetric about the spine's centre line and about its
# midpoint, so the four branches match by construction.
proc add_clock_buffer {name x y input} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc centre_of_box {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spine_x   [expr {($spine_x0_nm + $spine_x1_nm) / 2}]
set clock_pin [centre_of_box [[$block findBTerm clk_core] getBBox]]
set trunk_y   [lindex $clock_pin 1]
set trunk_net  [add_clock_buffer clock_trunk [expr {$core_x1_nm - [nm 4.0]}] $trunk_y $core_clock]
set centre_net [add_clock_buffer clock_centre $spine_x $trunk_y $trunk_net]
set spine_tap  [add_clock_buffer clock_tap_spine [expr {$spine_x + [nm 3.0]}] $trunk_y $centre_net]
set strip_tap  [add_clock_buffer clock_tap_strip $spine_x [expr {($core_y0_nm + $strip_top) / 2}] $centre_net]
# An east channel tap stands at the centre of its sinks
proc sink_centre {iterms} {
    set xs [lmap iterm $iterms {lindex [centre_of_box [[$iterm getInst] getBBox]] 0}]
    set ys [lmap iterm $iterms {lindex [centre_of_box [[$iterm getInst] getBBox]] 1}]
    return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}
set east_tap [add_clock_buffer clock_tap_east {*}[sink_centre $east_sinks] $centre_net]
set west_tap [add_clock_buffer clock_tap_west {*}[sink_centre $west_sinks] $centre_net]
foreach {sinks tap} [list $spine_sinks $spine_tap $strip_sinks $strip_tap $east_sinks $east_tap \
                         $west_sinks $west_tap] {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
}

# clk_fabric: a head buffer beside the port feeds a tap at the spine's
# centre and a tap in the east channel. Delay that brings clk_fabric to
# clk_core's mean goes ahead of the head.
set fabric_pin  [centre_of_box [[$block findBTerm clk_fabric] getBBox]]
set fabric_head [add_clock_buffer clock_fabric_head [expr {$core_x1_nm - [nm 8.0]}] [lindex $fabric_pin 1] $fabric_clock]
set fabric_tap  [add_clock_buffer clock_fabric_tap_spine [expr {$spine_x - [nm 3.0]}] [lindex $fabric_pin 1] $fabric_head]
set fabric_east_tap [add_clock_buffer clock_fabric_tap_east {*}[sink_centre $fabric_east_sinks] $fabric_head]
foreach {sinks tap} [list $fabric_sinks $fabric_tap $fabric_east_sinks $fabric_east_tap] {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
}

# Partition tree
# Each leaf buffer stands on the spine's side of its pin, 2 um clear of the
# keep-out.
set pin_rows {}
foreach inst $partitions {
    set point [centre_of_box [[$inst findITerm clk_core] getBBox]]
    set pin_of([$inst getName]) $point
    lappend pin_rows [lindex $point 1]
}
set south_pin_y [tcl::mathfunc::min {*}$pin_rows]
set north_pin_y [tcl::mathfunc::max {*}$pin_rows]
set partition_root [add_clock_buffer clock_partition_centre $spine_x [expr {($south_pin_y + $north_pin_y) / 2}] $centre_net]
set branch(south) [add_clock_buffer clock_partition_south $spine_x $south_pin_y $partition_root]
set branch(north) [add_clock_buffer clock_partition_north $spine_x $north_pin_y $partition_root]
set buffer_width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getWidth]
foreach inst $partitions {
    set name [$inst getName]
    lassign $pin_of($name) pin_x pin_y
    set box [$inst getBBox]
    set offset [nm [expr {$partition_halo + 2.0}]]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [expr {[$box xMax] + $offset}]
    } else {
        set x [expr {[$box xMin] - $offset - $buffer_width}]
    }
    set side [expr {$pin_y == $south_pin_y ? "south" : "north"}]
    set net [add_clock_buffer clock_partition_$name $x $pin_y $branch($side)]
    [$inst findITerm clk_core] connect $net
}
pad_port_buffers
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# As in the partition: BUFx16f at the root, BUFx12 in the trunk and at
# the leaves, no dummy loads. Only the taps get a tree, so the trunks and
# the partition tree stay as placed.
clock_tree_synthesis -clk_nets [lmap net [list $spine_tap $strip_tap $east_tap $west_tap $fabric_tap $fabric_east_tap] \
                                    {$net getName}] \
    -root_buf BUFx16f_ASAP7_75t_R -buf_list BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# The partition's insertion delay is taken at the slow corner, midway
# between the earliest and latest register arrival that its view gives
# (min and max clock tree path of its clock pin).
set balance_corner slow
proc view_insertion {corner} {
    global partition_lib
    set text [read_file $partition_lib($corner)]
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)\"\\)" \
                  $text -> value($side)]} {
            error "$partition_lib($corner) has no $side clock tree path"
        }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}
set partition_insertion [view_insertion $balance_corner]

# Latency of the rising edge at a pin at one corner, in ps
proc corner_latency {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# Mean register latency of each group at one corner, as the port budgets
# count it: strip, east and west channels, spine (the rest of clk_core),
# the two clk_fabric groups and the partitions, with each clock's mean
set strip_names {}
foreach iterm $strip_sinks {
    dict set strip_names [$iterm getInst] 1
}
set west_names {}
foreach iterm $west_sinks {
    dict set west_names [$iterm getInst] 1
}
set east_names {}
foreach iterm [concat $east_sinks $fabric_east_sinks] {
    dict set east_names [$iterm getInst] 1
}
proc group_latencies {corner} {
    global strip_names east_names west_names partitions partition_insertion
    set values {strip {} east {} west {} spine {} fabric {} fabric_east {}}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk_core clk_fabric} {
        dict for {pin corners} [dict get $latencies $clock] {
            if {![dict exists $corners $corner]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {$clock eq "clk_fabric"} {
                set group [expr {[dict exists $east_names $inst] ? "fabric_east" : "fabric"}]
            } elseif {[dict exists $strip_names $inst]} {
                set group strip
            } elseif {[dict exists $east_names $inst]} {
                set group east
            } elseif {[dict exists $west_names $inst]} {
                set group west
            } else {
                set group spine
            }
            dict lappend values $group [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    set means [dict map {group times} $values {mean $times}]
    set partition_values {}
    foreach inst $partitions {
        lappend partition_values [expr {[corner_latency [get_pins [$inst getName]/clk_core] $corner] + $partition_insertion}]
    }
    dict set means partitions [mean $partition_values]
    dict set means core [mean [concat {*}[lmap group {strip east west spine} {dict get $values $group}]]]
    dict set means fabric_all [mean [concat [dict get $values fabric] [dict get $values fabric_east]]]
    return $means
}

# Delay ahead of a group's first buffer: one BUFx4 at a time, placed beside
# it, while the group is more than 5 ps before its target; then, while it
# is more than 5 ps after the target, its own delay buffers are moved one
# threshold flavour faster, one at a time (about 5 ps a step against 31 ps
# for a BUFx4). The target is fixed: the latest clk_core group as the
# trees came out, then the later clk_fabric group, then clk_core's mean for
# clk_fabric as a whole, so that shift, where one clock drives both pins,
# times the crossings between the domains with no skew between them.
# A target that moved with the latest group chased itself: with four
# groups and a 31 ps step, each step left another group 11 to 27 ps behind
# (first attempt of run top_06_east_channel, stopped).
set heads [dict create \
    strip       [$block findInst clock_tap_strip] \
    east        [$block findInst clock_tap_east] \
    west        [$block findInst clock_tap_west] \
    spine       [$block findInst clock_tap_spine] \
    partitions  [$block findInst clock_partition_centre] \
    fabric      [$block findInst clock_fabric_tap_spine] \
    fabric_east [$block findInst clock_fabric_tap_east] \
    fabric_all  [$block findInst clock_fabric_head]]
set delay_count 0
proc add_delay {head} {
    global delay_count unit block
    incr delay_count
    set input [[$head findITerm A] getNet]
    lassign [centre_of_box [$head getBBox]] x y
    set load [get_pins [$head getName]/A]
    if {[$input getBTermCount]} {
        set load [get_pins -of_objects [get_nets [$input getName]] -filter "direction == input"]
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -net [$input getName] \
        -load_pins $load -location [list [expr {$x / double($unit) - 1.0}] [expr {$y / double($unit)}]] \
        -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
    # insert_buffer appends a number to the name, so the new buffer is
    # found as the head's driver
    return [[[[$head findITerm A] getNet] getFirstOutput] getInst]
}

proc faster_flavour {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$faster eq "NULL" ? "" : $faster}]
        }
    }
    return ""
}

# Each step is judged on a full measurement of the group's registers.
# Following the head's output instead, with only the estimate made again
# after each insertion, misjudged the strip by 42 ps and then stopped the
# estimator (EST-0104, second attempt of run top_06_east_channel). The
# trim swaps go through replace_cell, which keeps the estimate in step.
set balance_tolerance 5.0
proc balance_group {group target} {
    global balance_corner balance_tolerance heads
    set mean [dict get [group_latencies $balance_corner] $group]
    set delays {}
    for {set step 0} {$step < 20 && $target - $mean > $balance_tolerance} {incr step} {
        puts [format "Balance: %s %.1f ps before its target %.1f ps, one delay buffer added" $group \
                  [expr {$target - $mean}] $target]
        lappend delays [add_delay [dict get $heads $group]]
        estimate_parasitics -placement
        set mean [dict get [group_latencies $balance_corner] $group]
    }
    for {set step 0} {$step < 20 && $mean - $target > $balance_tolerance} {incr step} {
        set swapped ""
        foreach inst $delays {
            set faster [faster_flavour [$inst getMaster]]
            if {$faster ne ""} {
                set swapped [list $inst [[$inst getMaster] getName]]
                replace_cell [$inst getName] [$faster getName]
                break
            }
        }
        if {$swapped eq ""} {
            break
        }
        estimate_parasitics -placement
        set trimmed [dict get [group_latencies $balance_corner] $group]
        if {$target - $trimmed > $balance_tolerance && $target - $trimmed > $mean - $target} {
            replace_cell [[lindex $swapped 0] getName] [lindex $swapped 1]
            estimate_parasitics -placement
            break
        }
        puts [format "Balance: %s %.1f ps after its target, %s one flavour faster: %+.1f ps" $group \
                  [expr {$mean - $target}] [[lindex $swapped 0] getName] [expr {$trimmed - $target}]]
        set mean $trimmed
    }
    puts [format "Balance: %s at %+.1f ps from its target (%d delay buffers)" $group [expr {$mean - $target}] [llength $delays]]
}

foreach groups {{strip east west spine partitions} {fabric fabric_east}} {
    set means [group_latencies $balance_corner]
    puts "Balance: group means [dict map {group mean} $means {format %.1f $mean}]"
    set target [tcl::mathfunc::max {*}[lmap group $groups {dict get $means $group}]]
    foreach group $groups {
        balance_group $group $target
    }
}
balance_group fabric_all [dict get [group_latencies $balance_corner] core]
pad_port_buffers
detailed_placement
estimate_parasitics -placement

set handle [open $report_dir/5_clock_balance.txt w]
puts $handle [format "Partition insertion from the view at %s: %.1f ps" $balance_corner $partition_insertion]
puts $handle "Delay buffers added: $delay_count"
foreach corner {slow fast} {
    set means [group_latencies $corner]
    puts $handle [format "%-5s register means: strip %.1f, east %.1f, west %.1f, spine %.1f, partitions %.1f,\
                          clk_core %.1f; clk_fabric east %.1f, elsewhere %.1f, all %.1f ps" $corner \
                      {*}[lmap group {strip east west spine partitions core fabric_east fabric fabric_all} \
                              {dict get $means $group}]]
    foreach inst $partitions {
        set name [$inst getName]
        set latency [corner_latency [get_pins $name/clk_core] $corner]
        puts $handle [format "      %-10s clock pin %.1f ps, registers %+.1f ps from the clk_core mean" $name $latency \
                          [expr {$latency + [view_insertion $corner] - [dict get $means core]}]]
    }
}
close $handle
puts [read_file $report_dir/5_clock_balance.txt]

# ----------------------------------------------------------------------
# Timing repair with the built trees
# ----------------------------------------------------------------------

# The constraints are read again, so that the port delays count from the
# mean clock arrival of the balanced trees.
read_constraints $sdc_func
estimate_parasitics -placement
report_timing_stage 5_clock_before_repair slow
report_timing_stage 5_clock_before_repair_fast fast
puts [report_clock_arrivals [clock_arrivals]]

# Hold keeps 15 ps in hand, as in the partition, since extraction and the
# flat netlist move boundary paths by a few picoseconds.
set setup_margin 10
set hold_margin  15
# Wires longer than 100 um are buffered here, where the stage's own
# legalisation below reaches 200 rows. Without a length limit, the paths
# from the spine to the east pins kept single wires of 32 to 35 fF into
# their port buffers (243 ps on scan_out[15], 144 ps on ahb_hrdata[17]).
# The limit was first set in the global route stage, where a buffer that
# it put half way along a wire across a partition, 52 um from the nearest
# row, was legalised at the placer's default reach of 100 rows and stopped
# that stage (DPL-0036, run top_04_clock_plan). Here the legalisation
# below reaches 200 rows, as in the placement and stitch stages.
repair_design -slew_margin 15 -max_wire_length 100
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
pad_port_buffers
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_stage 5_clock_slow slow
report_timing_stage 5_clock_fast fast
puts [report_clock_arrivals [clock_arrivals]]
report_design_area

save_stage 5_clock
