# ----------------------------------------------------------------------
# sre_bucket.func.sdc    Bucket partition, functional mode (ps, fF)
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so its own arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is static in both modes, and functional operation holds it
# low. The implementation flow sets scan_enable_free before it reads this
# file, so that the shift paths stay live and get hold repair with the
# functional clocks. Only the enable's own setup is dropped there: against
# the clock gates' early clock it would ask 200 ps that a static pin never
# needs.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # Static enable, timed for hold only in the flow
    set_false_path -setup -from [get_ports scan_en]
} else {
    # Functional operation holds scan enable low
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set inputs  [get_ports {elem_* drn_valid drn_init drn_bucket drn_op drn_format bist_en bist_write
                        bist_read bist_addr bist_invert bist_checker bist_clear scan_en scan_in test_mode}]
set outputs [get_ports {drn_result_valid drn_result drn_retired bist_fail scan_out}]

# The top drives every input, the clock too, through a BUFx4 and loads
# every output with about 20 um of wire and a register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs [get_ports {clk_core rst_core_n}]]
set_load 4 $outputs

# ----------------------------------------------------------------------
# clk_core interfaces: elements, drain, BIST, scan
# ----------------------------------------------------------------------

# 60% of the period is outside the partition (545 ps), measured from the
# mean clock arrival at the partition's registers. The scan ports are held
# to the same budget. test_mode reaches no register here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 545 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 545 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ----------------------------------------------------------------------
# Asynchronous input
# ----------------------------------------------------------------------

# rst_core_n is asynchronous and enters through the reset synchronizer, so it
# gets a one-period bound on its wire and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
