# ----------------------------------------------------------------------
# utilization.tcl    Partition utilization of the final layout
# ----------------------------------------------------------------------

# Run with CHECK_DB in the environment.
set database $::env(CHECK_DB)
set limit    54.0
if {[info exists ::env(UTIL_LIMIT_PCT)]} {
    set limit $::env(UTIL_LIMIT_PCT)
}

proc verdict {ok text} {
    puts [format "%-12s %-11s %-4s %s" utilization sre_bucket [expr {$ok ? "pass" : "FAIL"}] $text]
    exit [expr {$ok ? 0 : 1}]
}

if {![file readable $database]} {
    verdict 0 "missing file $database"
}
read_db $database
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Standard cells, taps and macros over the core. Fill and decap cells fill
# the gaps and are not counted.
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
set placed     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {![$inst isPlaced]} {
        verdict 0 "[$inst getName] is not placed in $database"
    }
    incr placed
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($unit * $unit)}]
if {!$placed || $core_area <= 0} {
    verdict 0 "no placed instance or no core in $database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $limit}] \
    [format "%.1f%% of the core in %s (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; fill and decaps %.0f um2 not counted), target %.0f%%" \
         $utilization [file tail $database] $cell_area $macro_area $core_area $fill_area $limit]
