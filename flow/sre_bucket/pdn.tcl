# ----------------------------------------------------------------------
# pdn.tcl    Bucket partition power grid
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the partition's supply pins, where the top lands its grid.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_space \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files
# The core straps run on over each file and drop onto its M4 supply bars.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Port band
# Via stacks from the straps in the band down to the rails go, with their
# M3 and M4 landings, north of lane 3's file and its keep-out.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set band_x [expr {[[$block getCoreArea] xMax] - round($port_band * $unit)}]
set band_y [expr {[[$block getCoreArea] yMin] + [[[ord::get_db] findMaster $sram_master] getHeight] +
                  round($sram_halo * $unit)}]
foreach name {VDD VSS} {
    set straps {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $band_x} {
                continue
            }
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box xMax]]
            } elseif {[$box yMin] >= $band_y && ([$box isVia] || [[$box getTechLayer] getName] in {M3 M4})} {
                lappend vias $box
            }
        }
    }
    if {![llength $straps]} {
        error "no $name strap in the port band"
    }
    set removed 0
    foreach box $vias {
        foreach strap $straps {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
    puts "Port band: $removed $name via and landing shapes removed under [llength $straps] straps"
}

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
