# ----------------------------------------------------------------------
# synth.tcl    Flat synthesis to ASAP7 cells
# ----------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/common/platform.tcl

set top       $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $build_dir/reports

# Liberty views
# The register file stays a black box with its Liberty pins.
set libs [concat [cell_libs slow] $macro_libs]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $dont_use_patterns {
    lappend dont_use -dont_use $pattern
}

# Elaboration
set blackboxes {}
foreach master $macro_masters {
    lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# The stock full-adder map is left out: the carry chains map faster as
# Kogge-Stone prefix trees, and ABC maps the rest for delay.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys rename -wire
opt -purge

# Flip-flops
set seq_lib [lsearch -inline -glob [cell_libs slow] *SEQ_RVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# Logic mapping for delay
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle

set abc_libs {}
foreach lib [cell_libs slow] {
    if {[lsearch -exact $::env(SYNTH_VT) [lindex [regexp -inline {_(S?L|R)VT_} $lib] 1]] >= 0} {
        lappend abc_libs -liberty $lib
    }
}
abc -D $period_ps -constr $constraints {*}$abc_libs {*}$dont_use \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Reports and netlist
set stat_libs {}
foreach lib $libs {
    lappend stat_libs -liberty $lib
}
tee -o $build_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
