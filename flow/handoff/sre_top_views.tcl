# ----------------------------------------------------------------------
# sre_top_views.tcl    Engine top abstract and timing views
# ----------------------------------------------------------------------

# VIEW=abstract writes the LEF. VIEW=timing with CORNER writes the Liberty
# of that corner, with no other corner loaded, as the partition's views are
# written.
source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/../sre_top/setup.tcl

set database $::env(DATABASE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {$::env(VIEW) eq "abstract"} {
    read_db $database

    # Signal pins stay where the frozen pin order put them, M5 on the south
    # edge and M4 and M6 on the east edge. The supplies are the M9 straps.
    write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
    exit
}

set corner $::env(CORNER)
set corners [list $corner]
read_db $database
read_corner_views $corner
read_partition_views
read_constraints [file dirname [info script]]/$block_name.views.sdc

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${block_name}_$corner.spef
read_spef $view_dir/${block_name}_$corner.spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
    $view_dir/${block_name}_$corner.lib
