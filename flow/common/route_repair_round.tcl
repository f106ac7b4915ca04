# ----------------------------------------------------------------------
# route_repair_round.tcl    One round of the route marker repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source [file dirname [info script]]/route_repair.tcl

set database $::env(REPAIR_DB)
set report   $::env(REPAIR_REPORT)
set round    $::env(REPAIR_ROUND)
set last     $::env(REPAIR_LAST)

# A clean report needs no database
if {![llength [read_route_markers $report]]} {
    puts "Route repair: no marker before round $round"
    exit
}

read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
set left [repair_route_round $report $round]
puts "Route repair: round $round took [expr {[clock seconds] - $start}] s"

# The database is written either way, and the make rule deletes it when
# the last round fails, so that no later stage reads it.
write_db $database
if {$left && $round >= $last} {
    error "route repair: $left markers left after $round rounds"
}
