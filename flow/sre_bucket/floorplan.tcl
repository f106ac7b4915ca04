# ----------------------------------------------------------------------
# floorplan.tcl    Bucket partition outline, register files and ports
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 1_scan
set block [ord::get_db_block]

# Outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Register files
# The lane number comes from the instance path, so each file lands in its
# own lane's column whatever order the netlist lists them in.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $sram_pattern [string map {\\ {}} $name] -> lane]} {
        error "$name has no lane in its path"
    }
    set x [expr {$core_x0 + $lane * $lane_width}]
    if {[lindex $sram_sides $lane] eq "east"} {
        set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
        set x [expr {$x + floor(($lane_width - $width) / $site_width) * $site_width}]
    }
    place_macro -macro_name $name -location [list $x $core_y0] -orientation [lindex $sram_orients $lane] -exact
    $inst setPlacementStatus FIRM
    lappend placed $lane
}
set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend lanes $lane
}
if {[lsort -integer $placed] ne $lanes} {
    error "register files found for lanes [lsort -integer $placed], expected 0 to [expr {$lane_count - 1}]"
}
check_macros

# Rows, keep-outs and taps
# End caps are tap cells too, so the short rows between register files
# get a tap at each end.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Ports
# Lane 3's file stands at the east edge, so the ports start north of its
# keep-out.
set sram_top [expr {$core_y0 + [[[ord::get_db] findMaster $sram_master] getHeight] / double([$block getDbUnitsPerMicron]) + $sram_halo}]
place_edge_pins east $pin_layer $pin_groups $sram_top
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
        error "port [$bterm getName] is in no pin group"
    }
}

save_stage 2_floorplan
