# ----------------------------------------------------------------------
# sre_top.func.sdc    Engine top, functional mode (ps, fF)
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core   -period 909  [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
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

# Scan enable is static in both modes, and functional operation holds it
# low. The implementation flow sets scan_enable_free before it reads this
# file once the chains are stitched, so that the shift paths stay live and
# get hold repair with the functional clocks. The enable itself is timed
# for hold only, against both clocks, since it reaches flops and clock
# gates of both domains.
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

set request_in   [get_ports {req_ready}]
set request_out  [get_ports {req_valid req_addr req_tag}]
set return_in    [get_ports {ret_valid ret_tag ret_data}]
set return_out   [get_ports {ret_credit}]
set snoop_in     [get_ports {snp_valid snp_addr}]
set snoop_out    [get_ports {snp_resp_valid snp_resp_hit}]
set result_in    [get_ports {res_ready}]
set result_out   [get_ports {res_valid res_addr res_data}]
set ahb_in       [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
                             ahb_hmastlock ahb_hready ahb_hwdata}]
set ahb_out      [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata ahb_irq}]
set scan_in      [get_ports {scan_in}]
set scan_out     [get_ports {scan_out}]

# The slice drives every input, the clocks too, through a BUFx4 and loads
# every output with about 20 um of wire and a register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $request_in $return_in $snoop_in $result_in $ahb_in $scan_in \
         [get_ports {scan_en test_mode clk_core clk_fabric rst_core_n rst_fabric_n}]]
set_load 4 [concat $request_out $return_out $snoop_out $result_out $ahb_out $scan_out]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------
# clk_core interfaces: request, return, snoop, result
# ----------------------------------------------------------------------

# The implementation flow sets port_hold_margin, so that hold repair leaves
# the port inputs that many ps beyond its own margin. Sign-off reads 0.
set input_min 0
if {[info exists ::port_hold_margin]} {
    set input_min [expr {-$::port_hold_margin}]
}

set_input_delay  {*}$core_outside -max 355 [concat $request_in $return_in $result_in]
set_input_delay  {*}$core_outside -min $input_min [concat $request_in $return_in $result_in]
set_output_delay {*}$core_outside -max 355 [concat $request_out $return_out $result_out]
set_output_delay {*}$core_outside -min 0   [concat $request_out $return_out $result_out]

set_input_delay  {*}$core_outside -max 400 $snoop_in
set_input_delay  {*}$core_outside -min $input_min $snoop_in
set_output_delay {*}$core_outside -max 400 $snoop_out
set_output_delay {*}$core_outside -min 0   $snoop_out

# ----------------------------------------------------------------------
# clk_fabric interface: AHB
# ----------------------------------------------------------------------

set_input_delay  {*}$fabric_outside -max 625 $ahb_in
set_input_delay  {*}$fabric_outside -min 0   $ahb_in
set_output_delay {*}$fabric_outside -max 625 $ahb_out
set_output_delay {*}$fabric_outside -min 0   $ahb_out

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The scan data ports and test_mode carry no functional data and are held
# to 60% of the clk_core period outside, as at the partition. Chains start
# in the clk_fabric domain and end in the partitions, which are on
# clk_core, so scan_in counts from clk_fabric.
set_input_delay  {*}$fabric_outside -max 545 $scan_in
set_input_delay  {*}$fabric_outside -min 0   $scan_in
set_input_delay  {*}$core_outside   -max 545 [get_ports test_mode]
set_input_delay  {*}$core_outside   -min 0   [get_ports test_mode]
set_output_delay {*}$core_outside   -max 545 $scan_out
set_output_delay {*}$core_outside   -min 0   $scan_out

if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}$core_outside   -min 0 [get_ports scan_en]
    set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is a descriptor or fail vector held stable while its
# qualifier crosses, so each path is bounded by one clk_core period of
# wire and logic, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# In shift one tester clock drives both pins, the trees are balanced to one
# latency, and the chains' crossings (SI pins and lockup latches) are timed
# for hold on the same edge. The flow keeps that hold check here, where both
# clocks also rise together at time 0, so that its hold repair covers the
# shift crossings too. A crossing that ends at a scan flop's D pin is not
# captured in shift (the shift constraints hold scan_en at 1) nor timed for
# hold in functional operation, so the flow leaves it out as the shift
# constraints do.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # Functional operation: asynchronous clocks, no hold check
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
} else {
    foreach {launch capture} {clk_fabric clk_core clk_core clk_fabric} {
        set scan_d_pins {}
        foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
            if {[get_property $pin lib_pin_name] eq "D" &&
                [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend scan_d_pins $pin
            }
        }
        # Flow only: no hold check from the other clock, as in shift. The
        # synthesized netlist has no scan flops yet, and nothing to except.
        if {[llength $scan_d_pins]} {
            set_false_path -hold -from [get_clocks $launch] -to $scan_d_pins
        }
    }
}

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
# path from them is bounded by one clk_core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
