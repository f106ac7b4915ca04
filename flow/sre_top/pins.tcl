# ----------------------------------------------------------------------
# pins.tcl    Top ports at the places of the pin order
# ----------------------------------------------------------------------

# Sourced by floorplan.tcl once the outline exists. The places come from
# pin_order.tcl, which is rerun whenever the outline or the order changes.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set handle [open $pin_order_file]
set places {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[lindex $line 0] eq "die"} {
        set outline [lmap size [lrange $line 1 2] {nm $size}]
        if {$outline ne [list [$die dx] [$die dy]]} {
            error "$pin_order_file was written for a die of [lrange $line 1 2] um: rerun pin_order.tcl"
        }
        continue
    }
    lappend places $line
}
close $handle
if {![info exists outline]} {
    error "$pin_order_file names no die"
}

# Ports
foreach place $places {
    lassign $place name edge layer x y
    if {[$block findBTerm $name] eq "NULL"} {
        error "$pin_order_file places $name, which is no port of [$block getName]"
    }
    set width [um [[$tech findLayer $layer] getWidth]]
    set size [expr {$edge in {north south} ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
        error "port [$bterm getName] has no place in $pin_order_file"
    }
}
puts "Ports: [llength $places] placed from $pin_order_file"
