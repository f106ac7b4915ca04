# ----------------------------------------------------------------------
# port_band.tcl    Supply via stacks under the edge strap pair
# ----------------------------------------------------------------------

# The power grid stage leaves both strap pairs of the port band without via
# stacks to the rails. Routed so, the rails beside the port registers were
# fed only from the pair 7 um in and dropped 0.72% on VDD and 0.78% on VSS
# against 0.5% (run bucket_07_outline). The pair at the core's edge gets its
# stacks back here, copied from the next strap of its net, before any signal
# is routed. The router's markers of run bucket_06_route stood on the inner
# pair, which stays without them.
proc restore_edge_vias {} {
    global port_band sram_master sram_halo
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set band_x [expr {[[$block getCoreArea] xMax] - round($port_band * $unit)}]
    set band_y [expr {[[$block getCoreArea] yMin] + [[[ord::get_db] findMaster $sram_master] getHeight] +
                      round($sram_halo * $unit)}]
    foreach name {VDD VSS} {
        set swire [lindex [[$block findNet $name] getSWires] 0]
        set edge ""
        set reference ""
        set rails {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set strap [list [$box xMin] [$box xMax]]
            if {$layer eq "M5" && [$box xMin] >= $band_x && ($edge eq "" || [$box xMin] > [lindex $edge 0])} {
                set edge $strap
            } elseif {$layer eq "M5" && [$box xMin] < $band_x && ($reference eq "" || [$box xMin] > [lindex $reference 0])} {
                set reference $strap
            } elseif {$layer eq "M2" && [$box xMax] >= $band_x && [$box yMin] >= $band_y} {
                lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set rails [lsort -integer -unique $rails]
        if {$edge eq "" || $reference eq "" || ![llength $rails]} {
            error "no $name edge strap, reference strap or rail in the port band"
        }

        # The stack over the reference strap at the band's first rail
        lassign $reference reference_x1 reference_x2
        set first_rail [lindex $rails 0]
        set stack {}
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $reference_x1 && $x <= $reference_x2 && abs($y - $first_rail) <= 100 &&
                ([$box isVia] || [[$box getTechLayer] getName] eq "M3")} {
                lappend stack $box
            }
        }
        if {[llength $stack] < 3} {
            error "no via stack under the $name strap at [expr {$reference_x1 / double($unit)}] um"
        }

        set dx [expr {([lindex $edge 0] + [lindex $edge 1] - $reference_x1 - $reference_x2) / 2}]
        foreach rail $rails {
            set dy [expr {$rail - $first_rail}]
            foreach box $stack {
                set type [$box getWireShapeType]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $type
                }
            }
        }
        puts "Port band: [llength $rails] $name via stacks of [llength $stack] shapes under the edge strap"
    }
}
