# ----------------------------------------------------------------------
# floorplan.tcl    Top outline, spine, mirrored partition pairs and ports
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 1_scan
read_partition_views
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Outline
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [um $die_x_nm] [um $die_y_nm]] \
    -core_area [list [um $core_x0_nm] [um $core_y0_nm] [um $core_x1_nm] [um $core_y1_nm]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The outline is sized for the partition flow's settings, so an abstract of
# another size stops here.
set master [[ord::get_db] findMaster $partition_master]
set abstract [list [$master getWidth] [$master getHeight]]
if {$abstract ne [list $width_nm $height_nm]} {
    error "$partition_master abstract is [lmap size $abstract {um $size}] um, the floorplan expects\
           [um $width_nm] x [um $height_nm] um"
}

# Each partition is found by its master and the number in its name, so the
# netlist's order does not matter.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $partition_pattern $name -> number] || ![dict exists $partition_places $number]} {
        error "$partition_master instance $name has no place in the floorplan"
    }
    lassign [dict get $partition_places $number] x y orientation
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set placed $number $inst
}
if {[lsort -integer [dict keys $placed]] ne [lsort -integer [dict keys $partition_places]]} {
    error "partitions found: [lsort -integer [dict keys $placed]], planned: [dict keys $partition_places]"
}
check_macros

# Grids
# place_macro may snap a copy; each must still sit where the plan put it,
# with its signal pins on the top's tracks in both orientations.
proc on_track {position layer axis} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {[lsearch -exact -integer -sorted $positions $position] >= 0}]
}

dict for {number inst} $placed {
    lassign [dict get $partition_places $number] x y orientation
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
        error "[$inst getName] is at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient],\
               planned ([um $x], [um $y]) $orientation"
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set ok [on_track [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [$layer getName] y]
        } else {
            set ok [on_track [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$layer getName] x]
        }
        if {!$ok} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {[llength $off_track]} {
        error "[$inst getName] has [llength $off_track] pins off the track grid: [lrange $off_track 0 4]"
    }
}
puts "Partitions: [lsort -integer [dict keys $placed]] placed on the site and track grids"

# ----------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------

# End caps are tap cells too, so every row cut by a partition gets a tap at
# each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

source [file dirname [info script]]/pins.tcl

save_stage 2_floorplan
