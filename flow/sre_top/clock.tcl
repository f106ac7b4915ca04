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

# The clk_core sinks fall into three groups, each with a tap of its own:
# the port registers in the south strip, the rest of the top's registers,
# and the four partitions, whose clock pins are fed by a matched tree of
# buffers. The partitions' pins leave the port's net here.
set core_clock [[$block findBTerm clk_core] getNet]
set strip_top  [expr {$south_y_nm - [nm $partition_halo]}]
set partitions {}
set strip_sinks {}
set spine_sinks {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
        $iterm disconnect
        lappend partitions $inst
    } elseif {[$iterm isInputSignal]} {
        if {[[$inst getBBox] yMax] <= $strip_top} {
            lappend strip_sinks $iterm
        } else {
            lappend spine_sinks $iterm
        }
    }
}
if {[llength $partitions] != 4} {
    error "[llength $partitions] partition clock pins on clk_core, expected 4"
}
puts "Clock sinks: [llength $strip_sinks] in the strip, [llength $spine_sinks] elsewhere, 4 partitions"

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
foreach iterm $spine_sinks {
    $iterm disconnect
    $iterm connect $spine_tap
}
foreach iterm $strip_sinks {
    $iterm disconnect
    $iterm connect $strip_tap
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
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# As in the partition: BUFx16f at the root, BUFx12 in the trunk and at
# the leaves, no dummy loads. Only the taps and clk_fabric get a tree, so
# the trunk and the partition tree stay as placed.
clock_tree_synthesis -clk_nets [list [$spine_tap getName] [$strip_tap getName] clk_fabric] \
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
# count it: strip, spine (the rest of clk_core), fabric and partitions
set strip_names {}
foreach iterm $strip_sinks {
    dict set strip_names [$iterm getInst] 1
}
proc group_latencies {corner} {
    global strip_names partitions partition_insertion
    set values {strip {} spine {} fabric {}}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach {clock groups} {clk_core {strip spine} clk_fabric fabric} {
        dict for {pin corners} [dict get $latencies $clock] {
            if {![dict exists $corners $corner]} {
                continue
            }
            set group [lindex $groups 0]
            if {$clock eq "clk_core" && ![dict exists $strip_names [[sta::sta_to_db_pin $pin] getInst]]} {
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
    dict set means core [mean [concat [dict get $values strip] [dict get $values spine]]]
    return $means
}

# Delay ahead of a group's first buffer: one BUFx4 at a time, placed beside
# it, until the group is within 10 ps of the latest. The fabric tree is
# brought to clk_core's mean, so that shift, where one clock drives both
# pins, times the crossings between the domains with no skew between them.
set heads [dict create \
    strip      [[ord::get_db_block] findInst clock_tap_strip] \
    spine      [[ord::get_db_block] findInst clock_tap_spine] \
    partitions [[ord::get_db_block] findInst clock_partition_centre]]
set delay_count 0
proc add_delay {head} {
    global delay_count unit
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
}

for {set step 0} {$step < 40} {incr step} {
    set means [group_latencies $balance_corner]
    set latest [tcl::mathfunc::max {*}[lmap group {strip spine partitions} {dict get $means $group}]]
    set late_group ""
    foreach group {strip spine partitions} {
        if {$latest - [dict get $means $group] > 10.0} {
            set late_group $group
            break
        }
    }
    if {$late_group eq ""} {
        break
    }
    puts [format "Balance: %s %.1f ps behind the latest group, one delay buffer added" $late_group \
              [expr {$latest - [dict get $means $late_group]}]]
    add_delay [dict get $heads $late_group]
    estimate_parasitics -placement
}
for {set step 0} {$step < 40} {incr step} {
    set means [group_latencies $balance_corner]
    if {[dict get $means core] - [dict get $means fabric] <= 10.0} {
        break
    }
    set fabric_root [[lindex [lmap term [[[$block findBTerm clk_fabric] getNet] getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}}] 0] getInst]
    puts [format "Balance: clk_fabric %.1f ps ahead of clk_core, one delay buffer added" \
              [expr {[dict get $means core] - [dict get $means fabric]}]]
    add_delay $fabric_root
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

set handle [open $report_dir/5_clock_balance.txt w]
puts $handle [format "Partition insertion from the view at %s: %.1f ps" $balance_corner $partition_insertion]
puts $handle "Delay buffers added: $delay_count"
foreach corner {slow fast} {
    set means [group_latencies $corner]
    puts $handle [format "%-5s register means: strip %.1f, spine %.1f, partitions %.1f, clk_core %.1f, clk_fabric %.1f ps" \
                      $corner {*}[lmap group {strip spine partitions core fabric} {dict get $means $group}]]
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
