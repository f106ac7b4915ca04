# ----------------------------------------------------------------------
# cell_models.tcl    Functional Verilog of the kit's cells from Liberty
# ----------------------------------------------------------------------

# Run by yosys -c with CELL_MODELS naming the output file. Cells whose
# function Liberty does not give (the clock gates) are left out and get a
# model of their own.
yosys -import
source [file dirname [info script]]/platform.tcl

foreach lib [cell_libs slow] {
    read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
write_verilog -noattr $::env(CELL_MODELS)
