# ----------------------------------------------------------------------
# scan.tcl    Top scan flip-flops around the partitions
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl

# Views
# The partitions are linked as their abstracts.
read_physical_views
read_lef $partition_lef
read_timing_views
read_partition_views
read_verilog $build_dir/1_synth.v
link_design $block_name
apply_dont_use

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $block_name"
}

# Scan twins by drive strength and flavour
set twins {}
foreach {plain scan} $scan_flop_map {
    foreach tag $vt_tags {
        set master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$tag]
        if {$master eq "NULL"} {
            error "no scan twin ${scan}_ASAP7_75t_$tag"
        }
        dict set twins ${plain}_ASAP7_75t_$tag $master
    }
}

# Swap
# The new flop takes the old one's name and nets. Scan enable goes to the
# port now; scan input loops back to the flop's own output until the chains
# are stitched, which keeps the shift path local and needs no tie cells.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [string match ICG* $master_name]} {
        continue
    }
    if {![dict exists $twins $master_name]} {
        dict incr kept $master_name
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set scan_input [dict get $nets QN]
    if {$scan_input eq "NULL"} {
        set scan_input [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $scan_input
    dict incr swapped [[$scan_flop getMaster] getName]
}

# Report
set handle [open $report_dir/1_scan.txt w]
puts $handle "Swapped to scan flip-flops:"
dict for {master count} $swapped {
    puts $handle [format "  %-24s %6d" $master $count]
}
puts $handle "Left without scan:"
dict for {master count} $kept {
    puts $handle [format "  %-24s %6d" $master $count]
}
close $handle
puts [read_file $report_dir/1_scan.txt]

foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flip-flop"
    }
}

save_stage 1_scan
write_verilog $build_dir/1_scan.v
