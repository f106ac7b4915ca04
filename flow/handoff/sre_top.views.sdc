# ----------------------------------------------------------------------
# sre_top.views.sdc    Engine top, timing views for the SoC (ps, fF)
# ----------------------------------------------------------------------

# The views carry the engine's own arcs only. The SoC adds the drivers,
# loads, uncertainty and derates of its own constraints, so none are set
# here: write_timing_model would count a driving cell on a clock port into
# every arc, and derates here would be applied twice.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core   -period 909  [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
set_propagated_clock [get_clocks {clk_core clk_fabric}]
