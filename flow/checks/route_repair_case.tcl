# ----------------------------------------------------------------------
# route_repair_case.tcl    Route repair on databases left with markers
# ----------------------------------------------------------------------

source flow/common/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/common/route_repair.tcl

set case       $::env(CASE)
set case_dir   $::env(CASE_DIR)
set end_passes $::env(CASE_PASSES)
file mkdir $case_dir

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_THREADS)

# Supply short on a signal pin
# A VSS shape on M1 over the output pin of one register is a marker that
# no route of a signal net can remove, so the repair must fail.
if {$case eq "blocked"} {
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
    set box [[$target findITerm QN] getBBox]
    set swire [lindex [[$block findNet VSS] getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M1] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    puts [format "Case blocked: VSS on M1 over %s/QN at (%.3f, %.3f)" [$target getName] \
              [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}

# A route cut short leaves markers, as the pass cap does in the stage
detailed_route -output_drc $case_dir/drc.rpt -droute_end_iter $end_passes -verbose 1
set before [llength [read_route_markers $case_dir/drc.rpt]]
puts "Case $case: $before markers after $end_passes passes"
if {!$before} {
    error "case $case: no marker for the repair to act on"
}

set rounds [repair_route_markers $case_dir/drc.rpt]
puts "Case $case: $before markers cleared in $rounds rounds"
write_db $case_dir/repaired.odb
