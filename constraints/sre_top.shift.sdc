# ----------------------------------------------------------------------
# sre_top.shift.sdc    Engine top, scan shift mode (ps, fF)
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clock pins with one shift clock, so the two
# domains are timed together and a chain may cross them through a
# lockup latch.
create_clock -name clk_core   -period 5000 [get_ports clk_core]
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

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

# Shift holds scan enable high: every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set core_in    [get_ports {req_ready ret_valid ret_tag ret_data snp_valid snp_addr res_ready test_mode}]
set core_out   [get_ports {req_valid req_addr req_tag ret_credit snp_resp_valid snp_resp_hit res_valid res_addr
                           res_data scan_out}]
set fabric_in  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
                           ahb_hmastlock ahb_hready ahb_hwdata scan_in}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata ahb_irq}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $core_in $fabric_in [get_ports {clk_core clk_fabric rst_core_n rst_fabric_n}]]
set_load 4 [concat $core_out $fabric_out]

# ----------------------------------------------------------------------
# Ports: 60% of the shift period outside (3000 ps)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

set_input_delay  {*}$core_outside   -max 3000 $core_in
set_input_delay  {*}$core_outside   -min 0    $core_in
set_output_delay {*}$core_outside   -max 3000 $core_out
set_output_delay {*}$core_outside   -min 0    $core_out
set_input_delay  {*}$fabric_outside -max 3000 $fabric_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_in
set_output_delay {*}$fabric_outside -max 3000 $fabric_out
set_output_delay {*}$fabric_outside -min 0    $fabric_out

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# Each reset pin is sampled as data only by the other domain's two-flop
# synchronizer. Without an arrival at that clock, check_setup counts the
# synchronizer's first stage as unconstrained. The arrival is 0, since the
# bound below replaces the clock relation.
set_input_delay 0 -clock clk_fabric [get_ports rst_core_n]
set_input_delay 0 -clock clk_core   [get_ports rst_fabric_n]

# Both reset pins are asynchronous and enter their own domain through a
# reset synchronizer and the other through a two-flop synchronizer, so each
# path from them gets a one-period bound and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# ----------------------------------------------------------------------
# Crossings into scan flops' D pins
# ----------------------------------------------------------------------

# With scan_en held at 1 above, every scan flop (SDFH) takes SI and no D pin
# is captured, so a path between the two clocks that ends at a scan flop's
# D pin has no hold check in shift. The chains' own crossings end at SI
# pins and at the lockup latches' D pins, and stay timed; so do the paths
# within one clock. The pin lists are taken once, by the capture clock.
foreach {launch capture} {clk_fabric clk_core clk_core clk_fabric} {
    set scan_d_pins {}
    foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" &&
            [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_d_pins $pin
        }
    }
    # Not captured in shift (scan_en at 1): hold from the other clock only.
    # The synthesized netlist has no scan flops yet, and nothing to except.
    if {[llength $scan_d_pins]} {
        set_false_path -hold -from [get_clocks $launch] -to $scan_d_pins
    }
}
