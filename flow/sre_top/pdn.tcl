# ----------------------------------------------------------------------
# pdn.tcl    Top power grid over the partitions, M1 to M9
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 2_floorplan
read_partition_views
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The rails and M5 straps feed the top's own rows and stop at the partitions,
# whose abstracts block M1 to M5. M6 and M7 run over everything, and M9 holds
# the block's supply pins, where the slice's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $strap_table {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch(M6) $cut_pitch(M6)]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch(M8) $cut_pitch(M8)]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The M6 straps drop onto the partitions' M5 supply pins wherever they cross.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
    -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Checks and feed points
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}

# The partitions own M1 to M5 inside their outlines. pdngen cuts the core
# grid at each outline and halo, but a strap inside the halo at the core's
# edge was once left whole, so every shape is checked.
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set outline [$inst getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] > 5} {
                    continue
                }
                if {[$wire xMin] < [$outline xMax] && [$wire xMax] > [$outline xMin] &&
                    [$wire yMin] < [$outline yMax] && [$wire yMax] > [$outline yMin]} {
                    lappend intruders "[$inst getName] [[$wire getTechLayer] getName] $net"
                }
            }
        }
    }
}
if {[llength $intruders]} {
    error "[llength $intruders] core grid shapes lie inside partitions: [lrange $intruders 0 4]"
}

# The slice's grid feeds each net where its M9 straps cross its M8 straps,
# over the stacked vias. The points go into the sign-off configuration.
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
                lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
            } else {
                lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set handle [open $report_dir/3_pdn_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach x [strap_centres $net M9] {
        foreach y [strap_centres $net M8] {
            lappend points [format {["M9", %.3f, %.3f]} [um $x] [um $y]]
        }
    }
    puts $handle "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "Feed points: [llength $points] on $net"
}
close $handle

save_stage 3_pdn
