# ----------------------------------------------------------------------
# route_repair_case.tcl    Databases with markers for the route repair
# ----------------------------------------------------------------------

source flow/common/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/common/route_repair.tcl
source flow/sre_bucket/port_band.tcl

set case     $::env(CASE)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]

if {$case eq "capped"} {
    # Capped route
    # The global route gets the edge via stacks that the route stage adds,
    # and the router stops after passes 0 to CASE_PASSES. The stage's own
    # route of the same database cleared its last markers only in its
    # stubborn tile pass 8, so the case stops before that pass.
    restore_edge_vias
    set end_passes $::env(CASE_PASSES)
    detailed_route -output_drc $case_dir/capped_drc.rpt -droute_end_iter $end_passes -verbose 1
    write_db $case_dir/capped.odb
    puts "Case capped: [llength [read_route_markers $case_dir/capped_drc.rpt]] markers after passes 0 to\
          $end_passes ([expr {[clock seconds] - $start}] s)"
} elseif {$case eq "blocked"} {
    # Supply short on a signal pin
    # A VSS shape on M2 over the output pin of one register of the capped
    # route shorts every via down to that pin, a marker that no route can
    # remove. The register is held FIRM so that the local legalisation
    # cannot move it out from under the shape. The same shape on M1, over
    # the pin itself, gave no marker at all: the router reported nothing
    # between the pin and the supply shape.
    set target ""
    foreach inst [$block getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            set target $inst
            break
        }
    }
    if {$target eq ""} {
        error "no scan flop to block"
    }
    $target setPlacementStatus FIRM
    set box [[$target findITerm QN] getBBox]
    set swire [lindex [[$block findNet VSS] getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M2] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    write_db $case_dir/repaired.odb
    file copy -force $::env(CASE_REPORT) $case_dir/drc.rpt
    puts [format "Case blocked: VSS on M2 over %s/QN at (%.3f, %.3f)" [$target getName] \
              [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
} else {
    error "unknown case $case"
}
