# ----------------------------------------------------------------------
# pin_order.tcl    Top pin order and places from the data flow
# ----------------------------------------------------------------------

# Run from the repository root with tclsh. Writes the pin places that
# pins.tcl reads and the pin order document.

source flow/common/platform.tcl
source flow/sre_top/setup.tcl

set document doc/pin_order.rst

# Track grids of the platform, by layer and direction
proc make_tracks {layer args} {
    global track
    foreach {option value} $args {
        set track($layer,[string range $option 1 end]) [nm $value]
    }
}
source $platform_dir/openRoad/make_tracks.tcl

proc bits {name high low} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# South edge, west to east. Element e of a line goes to partition e / 4, so
# elements 0 to 7 belong to the west column and 8 to 15 to the east one.
# Each element's return word sits beside the result word of the same bits.
proc element_runs {first last} {
    set runs {}
    for {set element $first} {$element <= $last} {incr element} {
        set low [expr {32 * $element}]
        set high [expr {$low + 31}]
        lappend runs [list "Return data, element $element" [bits ret_data $high $low]]
        lappend runs [list "Result data, element $element" [bits res_data $high $low]]
    }
    return $runs
}

set west_runs [element_runs 0 7]
set east_runs [element_runs 8 15]

# Under the spine: return control beside the request and snoop, which meet
# in the tracker, and the result control last.
set spine_runs [list \
    [list "Return control" [concat ret_valid [bits ret_tag 4 0] ret_credit]] \
    [list "Request" [concat req_valid req_ready [bits req_addr 39 0] [bits req_tag 4 0]]] \
    [list "Snoop" [concat snp_valid [bits snp_addr 39 0] snp_resp_valid snp_resp_hit]] \
    [list "Result control" [concat res_valid res_ready [bits res_addr 39 0]]]]

# East edge, south to north, the clocks in the middle
set east_edge_runs [list \
    [list "Test" [concat scan_en test_mode [bits scan_in 15 0] [bits scan_out 15 0]]] \
    [list "Clocks and resets" {rst_core_n clk_core clk_fabric rst_fabric_n}] \
    [list "AHB control" [concat ahb_hsel [bits ahb_htrans 1 0] ahb_hwrite [bits ahb_hsize 2 0] \
                             [bits ahb_hburst 2 0] [bits ahb_hprot 3 0] ahb_hmastlock ahb_hready]] \
    [list "AHB address" [bits ahb_haddr 11 0]] \
    [list "AHB write data" [bits ahb_hwdata 31 0]] \
    [list "AHB response" [concat ahb_hreadyout ahb_hresp ahb_irq [bits ahb_hrdata 31 0]]]]

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# Spreads the runs of one stretch evenly from low to high (nm), pin i on
# layer i mod n, each on the nearest track of its layer that keeps the
# least distance to the previous pin of that layer. Returns one entry per
# pin: name, layer, position.
proc spread {runs low high layers axis min_tracks} {
    global track
    set names {}
    foreach run $runs {
        lappend names {*}[lindex $run 1]
    }
    set count [llength $names]
    set step [expr {double($high - $low) / $count}]
    set places {}
    foreach layer $layers {
        set last($layer) -1000000000
    }
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set offset $track($layer,${axis}_offset)
        set pitch $track($layer,${axis}_pitch)
        set wanted [expr {$low + ($i + 0.5) * $step}]
        set index [expr {round(($wanted - $offset) / double($pitch))}]
        set least [expr {$last($layer) + $min_tracks}]
        if {$index < $least} {
            set index $least
        }
        set position [expr {$offset + $index * $pitch}]
        if {$position > $high} {
            error "[llength $names] pins do not fit between [um $low] and [um $high] um"
        }
        set last($layer) $index
        lappend places [list [lindex $names $i] $layer $position]
    }
    return $places
}

set south_y [nm [expr {$pin_length / 2}]]
set east_x  [expr {$die_x_nm - [nm [expr {$pin_length / 2}]]}]

set stretches [list \
    west  $west_runs  $core_x0_nm  $spine_x0_nm \
    spine $spine_runs $spine_x0_nm $spine_x1_nm \
    east  $east_runs  $spine_x1_nm $core_x1_nm]
set pins {}
foreach {stretch runs low high} $stretches {
    set places($stretch) [spread $runs $low $high $south_layer x $south_min_tracks]
    foreach place $places($stretch) {
        lassign $place name layer x
        lappend pins [list $name south $layer $x $south_y]
    }
}

set east_low  [expr {$channel_y0_nm + [nm $east_clearance]}]
set east_high [expr {$channel_y1_nm - [nm $east_clearance]}]
set places(channel) [spread $east_edge_runs $east_low $east_high $east_layers y $east_min_tracks]
foreach place $places(channel) {
    lassign $place name layer y
    lappend pins [list $name east $layer $east_x $y]
}

# ----------------------------------------------------------------------
# Pin places for pins.tcl
# ----------------------------------------------------------------------

set handle [open $pin_order_file w]
puts $handle "# ----------------------------------------------------------------------"
puts $handle "# pin_order.txt    Top pin places, written by pin_order.tcl"
puts $handle "# ----------------------------------------------------------------------"
puts $handle ""
puts $handle [format "die %.3f %.3f" [um $die_x_nm] [um $die_y_nm]]
puts $handle ""
puts $handle [format "# %-18s %-6s %-6s %10s %10s" port edge layer x y]
foreach pin $pins {
    lassign $pin name edge layer x y
    puts $handle [format "%-20s %-6s %-6s %10.3f %10.3f" $name $edge $layer [um $x] [um $y]]
}
close $handle

# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

# One table row per run: order, pins, layers, first and last place
proc run_rows {runs places column} {
    set rows {}
    set index 0
    foreach run $runs {
        lassign $run title names
        set first [lindex $places $index]
        set last [lindex $places [expr {$index + [llength $names] - 1}]]
        set layers [lsort -unique [lmap place [lrange $places $index [expr {$index + [llength $names] - 1}]] {lindex $place 1}]]
        lappend rows [list $title [compress $names] [llength $names] [join $layers ", "] \
                          [format %.3f [um [lindex $first 2]]] [format %.3f [um [lindex $last 2]]]]
        incr index [llength $names]
    }
    return $rows
}

# Bus bits in a row written as ranges, e.g. ret_data[31:0]
proc compress {names} {
    set text {}
    set base ""
    foreach name $names {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] && $bus eq $base && $bit == $high + 1} {
            set high $bit
            continue
        }
        if {$base ne ""} {
            lappend text [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
            set base ""
        }
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            set base $bus
            set low $bit
            set high $bit
        } else {
            lappend text $name
        }
    }
    if {$base ne ""} {
        lappend text [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
    }
    return [join $text ", "]
}

# Thousands separated by commas
proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,} text
    return $text
}

proc table {handle header rows} {
    set widths {}
    foreach row [concat [list $header] $rows] {
        set i 0
        foreach cell $row {
            set width [string length $cell]
            if {$i >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $i]} {
                lset widths $i $width
            }
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $handle $rule
    puts $handle [string trimright [join [lmap cell $header width $widths {format %-${width}s $cell}] "  "]]
    puts $handle $rule
    foreach row $rows {
        puts $handle [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]]
    }
    puts $handle $rule
}

set south_count [expr {[llength $places(west)] + [llength $places(spine)] + [llength $places(east)]}]
set east_count  [llength $places(channel)]
set m5_pitch    [um $track($south_layer,x_pitch)]
set core_width  [um [expr {$core_x1_nm - $core_x0_nm}]]
set west_width  [um [expr {$spine_x0_nm - $core_x0_nm}]]
set spine_width [um [expr {$spine_x1_nm - $spine_x0_nm}]]
set east_width  [um [expr {$core_x1_nm - $spine_x1_nm}]]
set window      [um [expr {$east_high - $east_low}]]
set data_pins   [llength $places(west)]
set spine_pins  [llength $places(spine)]
set channel     [um [expr {$channel_y1_nm - $channel_y0_nm}]]

set handle [open $document w]
puts $handle "=============="
puts $handle "Top Pin Order"
puts $handle "=============="
puts $handle ""
puts $handle "This document is generated by flow/sre_top/pin_order.tcl, which also writes"
puts $handle "the pin places that the floorplan reads. The order is changed in that script"
puts $handle "and nowhere else."
puts $handle ""
puts $handle "1. Order"
puts $handle "========"
puts $handle ""
puts $handle [format "The engine has %s pins. The %s pins of the request, return, snoop and result" \
                  [grouped [expr {$south_count + $east_count}]] [grouped $south_count]]
puts $handle "interfaces are on the south edge, in the order of the data flow. Element e of a"
puts $handle "line belongs to partition e / 4, and partitions 0 and 1 stand in the west"
puts $handle "column, so the return and result data of elements 0 to 7 lie west of the spine"
puts $handle "and those of elements 8 to 15 east of it, in element order from west to east."
puts $handle "Each element's 32 return bits sit beside the 32 result bits of the same"
puts $handle "position. The narrow interfaces lie under the spine, where the tracker, the"
puts $handle "return buffer and the drain are placed."
puts $handle ""
puts $handle [format "The %d AHB, clock, reset and test pins are on the east edge, within the %.2f um" \
                  $east_count $channel]
puts $handle "of the channel between the east partitions, beside the register unit, with the"
puts $handle "clocks in the middle."
puts $handle ""
puts $handle "2. Layers and Pitch"
puts $handle "==================="
puts $handle ""
puts $handle [format "The die is %.3f x %.3f um and its core spans %.3f um from west to east. The" \
                  [um $die_x_nm] [um $die_y_nm] $core_width]
puts $handle [format "south pins are on %s, the vertical layer above the partitions' pin layer, whose" $south_layer]
puts $handle [format "tracks are %.3f um apart, so the core holds %s tracks. With at least %d tracks" \
                  $m5_pitch [grouped [expr {int($core_width / $m5_pitch)}]] $south_min_tracks]
puts $handle [format "(%.3f um) between pins, the %s south pins need %.1f um, %.0f%% of the core's" \
                  [expr {$south_min_tracks * $m5_pitch}] [grouped $south_count] [expr {$south_count * $south_min_tracks * $m5_pitch}] \
                  [expr {100.0 * $south_count * $south_min_tracks * $m5_pitch / $core_width}]]
puts $handle "width. Each stretch spreads its pins evenly over its own width, as listed below."
puts $handle ""
puts $handle "======  ==========  ====  ================"
puts $handle "Part    Width (um)  Pins  Mean pitch (um)"
puts $handle "======  ==========  ====  ================"
foreach {part width count} [list West $west_width $data_pins Spine $spine_width $spine_pins East $east_width [llength $places(east)]] {
    puts $handle [format "%-6s  %10.3f  %4d  %16.3f" $part $width $count [expr {$width / $count}]]
}
puts $handle "======  ==========  ====  ================"
puts $handle ""
puts $handle [format "The east pins alternate between %s and %s. The window is %.2f um, the channel" \
                  [lindex $east_layers 0] [lindex $east_layers 1] $window]
puts $handle [format "less %.2f um at each end, so %d pins come %.3f um apart on average. Each layer" \
                  $east_clearance $east_count [expr {$window / $east_count}]]
puts $handle [format "takes every other pin, at least %d of its tracks apart (%.3f um on %s and %.3f um" \
                  $east_min_tracks [expr {$east_min_tracks * [um $track([lindex $east_layers 0],y_pitch)]}] \
                  [lindex $east_layers 0] [expr {$east_min_tracks * [um $track([lindex $east_layers 1],y_pitch)]}]]
puts $handle [format "on %s). Every pin is %.3f um long and as wide as its layer's wire." \
                  [lindex $east_layers 1] $pin_length]
puts $handle ""
puts $handle "3. South Edge"
puts $handle "============="
puts $handle ""
puts $handle "The south pins are listed below from west to east, with the x of the first"
puts $handle "and last pin of each run in um."
puts $handle ""
set rows [concat [run_rows $west_runs $places(west) x] [run_rows $spine_runs $places(spine) x] \
              [run_rows $east_runs $places(east) x]]
table $handle {Run Pins Count Layer First Last} $rows
puts $handle ""
puts $handle "4. East Edge"
puts $handle "============"
puts $handle ""
puts $handle "The east pins are listed below from south to north, with the y of the first"
puts $handle "and last pin of each run in um."
puts $handle ""
table $handle {Run Pins Count Layers First Last} [run_rows $east_edge_runs $places(channel) y]
close $handle

puts "Wrote $pin_order_file and $document: $south_count south and $east_count east pins"
