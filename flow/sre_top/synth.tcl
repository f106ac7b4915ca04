# ----------------------------------------------------------------------
# synth.tcl    Top synthesis around the partitions as black boxes
# ----------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/setup.tcl

set top       $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $build_dir/reports

# Liberty views
# The partition comes in as a cell of its slow Liberty, like the register
# file. The early netlist for constraint checks is made before any views
# exist, and keeps the partition a black box with its RTL's ports.
set partition_black_box [expr {[info exists ::env(PARTITION_BLACK_BOX)] && $::env(PARTITION_BLACK_BOX)}]
set libs [concat [cell_libs slow] $macro_libs]
if {!$partition_black_box} {
    lappend libs $partition_lib(slow)
}
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $dont_use_patterns {
    lappend dont_use -dont_use $pattern
}

# Elaboration
# With views, the partition's own source is left out, so that its Liberty
# cell stands in for every instance.
set blackboxes {}
foreach master $macro_masters {
    lappend blackboxes --blackboxed-module $master
}
if {$partition_black_box} {
    lappend blackboxes --blackboxed-module $partition_master
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files [lsearch -all -inline -not -glob $::env(RTL_FILES) */$partition_master.sv]
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# The elaborator gives each black-box instance the partition's local
# parameters and loop indices, which a netlist reader takes for overrides,
# so they are dropped.
if {$partition_black_box} {
    tee -q -o $build_dir/partition_cells.il dump t:$partition_master
    set handle [open $build_dir/partition_cells.il]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
        lappend names $name
    }
    close $handle
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$partition_master
    }
}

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
