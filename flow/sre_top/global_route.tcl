# ----------------------------------------------------------------------
# global_route.tcl    Top global route, repair and fill
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

open_stage 5_clock
read_partition_views
set ::scan_enable_free 1
# Port inputs keep 10 ps of hold beyond the repair's margin, for the
# difference between this stage's port clock reference and sign-off's.
set ::port_hold_margin 10
set ::clock_tree_built 1

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The router stops with an error while any edge overflows. With the
# platform's 25% reduction on every layer, 56 edges overflowed (M2 6, M4 33,
# M6 16) in one column of the south strip at the east partitions' west
# edge, where the east half of the return and result buses crosses to the
# spine: about 600 wires through the strip's 12 um and M6 over the
# partitions' first rows. M4 to M7 have no cell pins in the top's strip and
# channels, and the straps' own shapes already block their tracks, so they
# keep 10%; M2 and M3, which carry the cells' pin access, keep 25%. With
# that the same placement routed with no overflow (runs/top_03_route.rst).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Constraints
# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so they are read once the routes'
# parasitics are estimated, and the estimate is made again for the loads
# that they set. Read ahead of any estimate, the chosen clk_fabric register
# sat 71 ps after the capture register of the worst AHB input path, which
# then missed setup by 135 ps (run top_04_clock_plan).
estimate_parasitics -global_routing
read_constraints $sdc_func
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_stage 5_1_global_route_before_repair slow
report_timing_stage 5_1_global_route_before_repair_fast fast

# Margins as in the partition: setup keeps 25 ps for what legalising and
# routing the repair takes back, and slew and hold keep some for wires
# that come out longer than their global routes.
set setup_margin 25
set hold_margin  20
# Wires longer than 100 um are buffered in the clock stage, with
# placement parasitics, ahead of that stage's legalisation at 200 rows.
# With the limit here, the second global route of run top_04_clock_plan
# stopped in repair_design with DPL-0036 on a buffer half way along a wire
# across a partition. The legaliser there is the global router's own:
# in the installed OpenROAD, GlobalRouter::updateDirtyRoutes (the
# incremental update that each estimate with global-route parasitics runs
# on changed nets) rips up and reroutes nets in overflow for up to 30
# rounds, and when overflow is still left it runs detailed placement at the
# default reach (500 sites, 100 rows) before one last round and a
# congestion error. So that stop means overflow left by the repair's new
# buffers, and a buffer over a partition then made the legaliser fail
# first. Read from the machine code of the updateDirtyRoutes function
# (objdump), not from a source listing; on the partition's clock-stage
# database, without overflow, the same repair ran no legalisation.
repair_design -slew_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Moved and new cells are legalised and their nets routed again. Buffers
# that repair puts on wires across a partition land on top of it, and can
# be up to half its height from the nearest row.
global_route -start_incremental
pad_port_buffers
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Setup again on the new routes
# After hold repair and the new routes, the AHB inputs missed setup by up
# to 135 ps (run top_04_clock_plan): hold buffers at the ports, and an
# INVx1 whose rerouted fanout net took 257 ps at a slew of 227 ps. The
# repair runs once more on the rerouted nets, and what it changes is
# legalised and routed again.
estimate_parasitics -global_routing
report_timing_stage 5_1_global_route_after_hold slow
repair_timing -setup -setup_margin 10 -repair_tns 100

# Slew and capacitance again on the rerouted nets
# The design repair above ran before the hold buffers and the new routes.
# After them, net6883, a BUFx3 at the spine driving five loads 66 um away
# in the east channel, read 356 ps of slew at its far loads against the
# 320 ps limit, and 397 ps once routed, which the ECO's driver swaps could
# not bring down (run top_06_east_channel). The design repair therefore
# runs once more as the stage's last repair, with the same margin, and
# what it adds is legalised and routed with the setup repair's changes.
estimate_parasitics -global_routing
repair_design -slew_margin 15
global_route -start_incremental
pad_port_buffers
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_setup.rpt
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
