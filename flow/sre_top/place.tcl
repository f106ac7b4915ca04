# ----------------------------------------------------------------------
# place.tcl    Top placement around the partitions and electrical repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_pdn
read_partition_views
read_constraints $sdc_func
check_constraints 4_place

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Synthesis buffers go first, so that the placer sizes the nets itself. Each
# port then gets its own buffer beside the pin, in the south strip for the
# wide interfaces.
remove_buffers
buffer_ports -buffer_cell $port_buffer

# Global placement
# Functional mode holds scan enable at 0, so its port gets no buffer, and
# the placer would chain buffers on its 11,000 loads. The net waits for a
# tree of its own.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# Scan enable tree
# The loads are split by location from the port down, so that each buffer
# goes onto an ever smaller net. Built from the leaves up, as in the
# partition, the tree had not finished after 25 minutes on these 11,000
# loads, since every insertion estimates the whole remaining net again.
proc split_fanout {net_name size} {
    global split_count
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set entries {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend entries [list $x $y $pin]
    }
    set count [llength $entries]
    if {$count <= $size} {
        return
    }
    set part_size $size
    while {$part_size * $size < $count} {
        set part_size [expr {$part_size * $size}]
    }
    if {$part_size > $size * $size} {
        set buffer BUFx24_ASAP7_75t_R
    } elseif {$part_size > $size} {
        set buffer BUFx12f_ASAP7_75t_R
    } else {
        set buffer BUFx6f_ASAP7_75t_R
    }
    set new_nets {}
    foreach part [split_by_location $entries $part_size] {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 0}]] / double([llength $part] * $unit)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / double([llength $part] * $unit)}]
        set pins [lmap entry $part {lindex $entry 2}]
        set name ${net_name}_split[incr split_count]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net $net_name -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        lappend new_nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    }
    foreach net $new_nets {
        split_fanout $net $size
    }
}

set split_count 0
split_fanout scan_en 16
puts "Scan enable tree: $split_count buffers"

# Case analysis keeps buffer_ports and repair_design off the scan enable
# port's net, so the tree gets a root buffer at the centre of its loads and
# the port a buffer of its own beside the pin.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set sum_x 0
set sum_y 0
foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / double([llength $loads] * $unit)}] [expr {$sum_y / double([llength $loads] * $unit)}]]
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_R] 0] -net scan_en -load_pins $loads \
    -location $centre -buffer_name scan_en_root -net_name scan_en_root_net

set pin_box [[$block findBTerm scan_en] getBBox]
set core    [$block getCoreArea]
set beside  [list [expr {[$core xMax] / double($unit) - 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]]
insert_buffer -buffer_cell [lindex [get_lib_cells */$port_buffer] 0] -net scan_en \
    -load_pins [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] \
    -location $beside -buffer_name scan_en_port -net_name scan_en_port_net

# Electrical repair
estimate_parasitics -placement
repair_design
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie /]] 0]
}

# Setup repair
# The scan inputs still run straight into the partitions until the chains
# are stitched, and the stitch replaces those paths, so they are left out
# of this repair.
set_false_path -from [get_ports scan_in]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

# Detailed placement
# Buffers that repair puts on wires across a partition land on top of it,
# up to half its height (160 rows) from the nearest row.
pad_port_buffers
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_stage 4_place slow
report_design_area

save_stage 4_place
write_def $build_dir/4_place.def
