# ----------------------------------------------------------------------
# sre_bucket.views.sdc    Bucket partition, timing views for the top (ps, fF)
# ----------------------------------------------------------------------

# The views carry the partition's own arcs only. The top adds the drivers,
# loads, uncertainty and derates of its own constraints, so none are set
# here: write_timing_model would count a driving cell on the clock port
# into every arc, and derates here would be applied twice.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
