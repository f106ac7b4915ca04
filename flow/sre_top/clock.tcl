# ----------------------------------------------------------------------
# clock.tcl    Top clock trees balanced to the partitions
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/setup.tcl

open_stage 4_stitch
read_partition_views
set ::scan_enable_free 1
read_constraints $sdc_func
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------

# The tree builder treats a partition as a macro sink and clocks it on a
# tree of its own. The partitions' clock pins leave clk_core here and are
# fed after the tree is built, at the latency that lines their registers
# up with the top's.
set core_clock [[$block findBTerm clk_core] getNet]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set pin [$inst findITerm clk_core]
    if {[$pin getNet] ne $core_clock} {
        error "[$inst getName]/clk_core is not on the clk_core port's net"
    }
    $pin disconnect
    lappend partitions $inst
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# As in the partition: BUFx16f at the root, BUFx12 in the trunk and at
# the leaves, no dummy loads. Both clocks get a tree.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# The port's net feeds only the root buffer, so the partitions are fed
# from the root's net or below.
set root_loads [lmap term [$core_clock getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
if {[llength $root_loads] != 1} {
    error "the clk_core port feeds [llength $root_loads] pins after the tree is built, not one root buffer"
}
set root_net [[[lindex $root_loads 0] getInst] findITerm Y]
set root_net [$root_net getNet]

# ----------------------------------------------------------------------
# Balance to the partitions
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

# Latency of the rising edge at a pin at one corner, in ps. Arrivals are
# searched on demand, so a slack query runs the search first.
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

# Mean latency of the top's own clk_core registers at one corner
proc top_latency {corner} {
    set values {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk_core]} {
        error "no clk_core register has a clock arrival"
    }
    dict for {pin corners} [dict get $latencies clk_core] {
        if {[dict exists $corners $corner]} {
            lappend values [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return [mean $values]
}

# Nets of the clk_core tree ahead of any clock gate, each with the
# latency at its driver and the driver's place
proc tree_nets {corner} {
    global root_net
    set found {}
    set front [list $root_net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set driver [$net getFirstOutput]
        set latency [corner_latency [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] $corner]
        set place [centre_of_box [[$driver getInst] getBBox]]
        if {$latency ne ""} {
            lappend found [list $net $latency {*}$place]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match clock_partition* [$inst getName]]} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc centre_of_box {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net whose latency is nearest the wanted one; among those within
# 5 ps of it, the one whose driver is nearest the point
proc pick_net {nets wanted point} {
    set ranked [lsort -real -index 0 [lmap entry $nets {
        list [expr {abs([lindex $entry 1] - $wanted)}] {*}$entry}]]
    set best [lindex $ranked 0]
    set best_distance ""
    foreach entry $ranked {
        if {[lindex $entry 0] > [lindex $ranked 0 0] + 5.0} {
            break
        }
        set distance [expr {abs([lindex $entry 3] - [lindex $point 0]) + abs([lindex $entry 4] - [lindex $point 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return [lindex $best 1]
}

# Each partition gets a clock buffer of its own beside its clock pin, on
# the spine's side, 2 um clear of the keep-out.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach inst $partitions {
    set name [$inst getName]
    set pin [$inst findITerm clk_core]
    set pin_point [centre_of_box [$pin getBBox]]
    set box [$inst getBBox]
    set offset [expr {round(($partition_halo + 2.0) * $unit)}]
    if {abs([lindex $pin_point 0] - [$box xMax]) < abs([lindex $pin_point 0] - [$box xMin])} {
        set x [expr {[$box xMax] + $offset}]
    } else {
        set x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master clock_partition_$name]
    set net [odb::dbNet_create $block clock_partition_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x [lindex $pin_point 1]
    $buffer setPlacementStatus PLACED
    set pin_of($name) $pin_point
    set buffer_of($name) $buffer
}
detailed_placement
estimate_parasitics -placement

proc partition_offsets {corner} {
    global partitions partition_insertion
    set top [top_latency $corner]
    set offsets {}
    foreach inst $partitions {
        set latency [corner_latency [get_pins [$inst getName]/clk_core] $corner]
        dict set offsets [$inst getName] [expr {$latency + $partition_insertion - $top}]
    }
    return $offsets
}

# Delay behind the root
# Where a partition's registers lag the top's even with its buffer fed
# from the root's net, the rest of the top's tree starts later by a chain
# of buffers beside the root, and the partitions stay ahead of it.
set offsets [partition_offsets $balance_corner]
set lag [tcl::mathfunc::max {*}[dict values $offsets]]
set delay_count 0
set root_point [centre_of_box [[[$root_net getFirstOutput] getInst] getBBox]]
while {$lag > 10.0 && $delay_count < 12} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
        if {![string match clock_partition* [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            lappend loads $pin
        }
    }
    incr delay_count
    set x [expr {[lindex $root_point 0] / double($unit) + 1.0 * $delay_count}]
    set y [expr {[lindex $root_point 1] / double($unit)}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -net [$root_net getName] \
        -load_pins $loads -location [list $x $y] -buffer_name clock_delay_$delay_count \
        -net_name clock_delay_net_$delay_count
    detailed_placement
    estimate_parasitics -placement
    set offsets [partition_offsets $balance_corner]
    set lag [tcl::mathfunc::max {*}[dict values $offsets]]
    puts [format "Clock delay %d: partitions lag the top by up to %.1f ps" $delay_count $lag]
}

# Partition feeds
# Each partition buffer moves to the tree net whose latency brings its
# registers level with the top's. The buffer's own delay is measured on
# the first pass and kept for the second.
for {set pass 1} {$pass <= 2} {incr pass} {
    set nets [tree_nets $balance_corner]
    set top [top_latency $balance_corner]
    foreach inst $partitions {
        set name [$inst getName]
        set buffer $buffer_of($name)
        set input [[$buffer findITerm A] getNet]
        set input_latency [lindex [lsearch -exact -inline -index 0 $nets $input] 1]
        set latency [corner_latency [get_pins $name/clk_core] $balance_corner]
        set added [expr {$latency - $input_latency}]
        set wanted [expr {$top - $partition_insertion - $added}]
        set net [pick_net $nets $wanted $pin_of($name)]
        if {$net ne $input} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        }
        puts [format "Pass %d: %s fed from %s (wanted %.1f ps at the feed, buffer and wire %.1f ps)" \
                  $pass $name [$net getName] $wanted $added]
    }
    estimate_parasitics -placement
}

set handle [open $report_dir/5_clock_balance.txt w]
puts $handle [format "Partition insertion from the view at %s: %.1f ps" $balance_corner $partition_insertion]
puts $handle [format "Top clk_core registers at %s: mean %.1f ps" $balance_corner [top_latency $balance_corner]]
dict for {name offset} [partition_offsets $balance_corner] {
    puts $handle [format "%-12s clock pin %.1f ps, registers %+.1f ps from the top's mean" $name \
                      [corner_latency [get_pins $name/clk_core] $balance_corner] $offset]
}
close $handle
puts [read_file $report_dir/5_clock_balance.txt]

# ----------------------------------------------------------------------
# Timing repair with the built trees
# ----------------------------------------------------------------------

# The port delays count from the mean clock arrival of the trees as they
# stood before the partitions were fed. The constraints are not read
# again: a port delay with a reference pin can't be replaced.
estimate_parasitics -placement
report_timing_stage 5_clock_before_repair slow
report_timing_stage 5_clock_before_repair_fast fast
puts [report_clock_arrivals [clock_arrivals]]

# Hold keeps 15 ps in hand, as in the partition, since extraction and the
# flat netlist move boundary paths by a few picoseconds.
set setup_margin 10
set hold_margin  15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
