# ----------------------------------------------------------------------
# global_route.tcl    Bucket partition global route, repair and fill
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_clock
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $sdc_func

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The platform's 25% reduction on every layer; the router stops with an
# error while any edge overflows.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_stage 5_1_global_route_before_repair slow

# Setup keeps 25 ps in hand for what legalising the repair's buffers and
# routing their nets again takes back. Routed wires around the register
# files came out longer than their global routes, which left 23 pins of
# lane 0 over the 320 ps slew limit and four scan inputs 4 ps short of hold
# at the fast corner (run bucket_04_route), so slew and hold keep a margin too.
set setup_margin 25
set hold_margin  20
repair_design -slew_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Moved and new cells are legalised and their nets routed again
global_route -start_incremental
pad_port_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
check_placement -verbose

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill and decap cells go in before detailed routing, so that the router
# keeps its wires and vias clear of their first-metal shapes.
filler_placement $fill_masters
global_connect
check_supply_pins

# Reports
estimate_parasitics -global_routing
report_timing_stage 5_1_global_route_slow slow
report_timing_stage 5_1_global_route_fast fast
report_design_area

save_stage 5_1_global_route
