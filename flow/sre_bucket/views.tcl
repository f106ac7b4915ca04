# ----------------------------------------------------------------------
# views.tcl    Bucket partition abstract and timing views
# ----------------------------------------------------------------------

# VIEW=abstract writes the LEF. VIEW=timing with CORNER writes the Liberty
# of that corner, with no other corner loaded, so that each view keeps its
# own clock-to-output.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

set view_dir $build_dir/views
file mkdir $view_dir

if {$::env(VIEW) eq "abstract"} {
    read_db $build_dir/6_final.odb

    # Pins stay on their layers, M4 for signals and M5 for the supplies,
    # where the top lands its grid.
    write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
    exit
}

set corner $::env(CORNER)
read_db $build_dir/6_final.odb
read_corner_views $corner
read_constraints constraints/$block_name.views.sdc

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${block_name}_$corner.spef
read_spef $view_dir/${block_name}_$corner.spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
    $view_dir/${block_name}_$corner.lib
