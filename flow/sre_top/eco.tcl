# ----------------------------------------------------------------------
# eco.tcl    Top repair with extracted parasitics
# ----------------------------------------------------------------------

source [file dirname [info script]]/../common/openroad.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_repair.tcl

open_stage 5_route
read_partition_views
set block [ord::get_db_block]

# The route stage leaves no marker, and a database with one is never kept
set markers [read_route_markers $report_dir/5_route_drc.rpt]
if {[llength $markers]} {
    error "ECO: [llength $markers] routing markers in the routed database"
}
set ::scan_enable_free 1
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wire resistance and capacitance for the nets that the repair makes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routed parasitics, one extraction read by each corner
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}

# The port delays count from the mean clock arrival with the routed
# parasitics, as in sign-off. The loads that the constraints set take
# effect once the parasitics are read again.
read_constraints $sdc_func
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_timing_stage 5_2_eco_before_slow slow
report_timing_stage 5_2_eco_before_fast fast

# Worst setup at slow and hold at both corners
proc eco_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
                [sta::time_sta_ui [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                                             [sta::worst_slack_scene [sta::find_scene fast] min])}]]]
}

# The next faster threshold flavour of a cell, or "" for the fastest
proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$faster eq "NULL" ? "" : $faster}]
        }
    }
    return ""
}

# The next slower threshold flavour of a cell, or "" for the slowest
proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$slower eq "NULL" ? "" : $slower}]
        }
    }
    return ""
}

# Cells as routed. Every swap below is found against this list and made
# again on a fresh copy of the routed database.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Clock balance on the routed trees
# ----------------------------------------------------------------------

# The clock stage balances its branches within 5 ps on placement
# parasitics, but the routed branches part again: in run
# top_06_east_channel the strip's and the east channel's registers came
# 58 and 57 ps later at SS than that stage's estimate, the spine's 34 ps,
# so the strip's port registers reached 33.5 ps from the clk_core mean
# against the own 30 ps. Global-route parasitics and the platform's
# correlated clock wire values missed the same offsets by 12 to 43 ps. The
# branches are therefore trimmed here, on the extracted routes: a branch
# whose mean lies more than 5 ps after the clk_core mean has its delay
# buffers, then its tap, then the first buffer of its tree, moved one
# threshold flavour faster, one step at a time. A threshold swap keeps the
# routes. A step that takes hold below its guard, or setup below its
# start, goes back and ends that branch's trim.
proc eco_corner_latency {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    error "no clock arrival at [get_full_name $pin] at $corner"
}

proc eco_view_insertion {corner} {
    global partition_lib
    set text [read_file $partition_lib($corner)]
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)\"\\)" \
                  $text -> value($side)]} {
            error "$partition_lib($corner) has no $side clock tree path"
        }
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}

# Branch of a clk_core register, by where it stands, as the clock stage
# made the branches
set strip_top [expr {$south_y_nm - [nm $partition_halo]}]
proc clock_branch {inst} {
    global strip_top spine_x0_nm spine_x1_nm
    set box [$inst getBBox]
    if {[$box yMax] <= $strip_top} {
        return strip
    } elseif {[$box xMin] >= $spine_x1_nm} {
        return east
    } elseif {[$box xMax] <= $spine_x0_nm} {
        return west
    }
    return spine
}

set partition_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_insts $inst
    }
}

# Mean clk_core latency of each branch and of the top's registers at one
# corner; the partitions count their clock pin plus the view's insertion
proc branch_means {corner} {
    global partition_insts
    set values {strip {} east {} west {} spine {}}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies clk_core] {
        if {[dict exists $corners $corner]} {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            dict lappend values [clock_branch $inst] [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    set means [dict map {branch times} $values {average $times}]
    dict set means core [average [concat {*}[dict values $values]]]
    dict set means registers [dict map {branch times} $values {llength $times}]
    set insertion [eco_view_insertion $corner]
    dict set means partitions [average [lmap inst $partition_insts {
        expr {[eco_corner_latency [get_pins [$inst getName]/clk_core] $corner] + $insertion}}]]
    return $means
}

proc average {values} {
    if {![llength $values]} {
        error "no clock latencies to average"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Trim steps of a branch: its delay buffers from the tap upwards, the tap,
# then the one buffer that the tap drives
proc trim_cells {head_name} {
    global block
    set head [$block findInst $head_name]
    if {$head eq "NULL"} {
        error "no clock buffer $head_name"
    }
    set cells {}
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
        lappend cells [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    lappend cells $head
    set loads [lmap iterm [[[$head findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isBlock]} {
        lappend cells [lindex $loads 0]
    }
    return $cells
}

set trim_heads {strip clock_tap_strip east clock_tap_east west clock_tap_west spine clock_tap_spine
                partitions clock_partition_centre}
set trim_queue {}
dict for {branch head} $trim_heads {
    dict set trim_queue $branch [trim_cells $head]
}
set balance_tolerance 5.0
lassign [eco_slacks] setup_start hold_start
set hold_guard [expr {$hold_start < 2.0 ? $hold_start : min($hold_start, 5.0) - 2.0}]
set setup_guard [expr {min($setup_start, 0.0)}]
# A trimmed cell moves every register behind it by the change of its own
# output's arrival, so a step is judged from that pin, and the branches are
# measured in full before and after.
set balance_before [dict create slow [branch_means slow] fast [branch_means fast]]
set means [dict get $balance_before slow]
set registers [dict get $means registers]
set register_count [tcl::mathop::+ {*}[dict values $registers]]
set trims {}
for {set step 0} {$step < 24} {incr step} {
    set core [dict get $means core]
    set latest ""
    set latest_offset $balance_tolerance
    foreach branch [dict keys $trim_queue] {
        set offset [expr {[dict get $means $branch] - $core}]
        if {$offset > $latest_offset && [llength [dict get $trim_queue $branch]]} {
            set latest $branch
            set latest_offset $offset
        }
    }
    if {$latest eq ""} {
        break
    }
    set cells [dict get $trim_queue $latest]
    set inst [lindex $cells 0]
    set faster [faster_master [$inst getMaster]]
    if {$faster eq ""} {
        dict set trim_queue $latest [lrange $cells 1 end]
        continue
    }
    set master [$inst getMaster]
    set output [get_pins [$inst getName]/Y]
    set arrival [eco_corner_latency $output slow]
    $inst swapMaster $faster
    lassign [eco_slacks] trim_setup trim_hold
    if {$trim_hold < $hold_guard || $trim_setup < $setup_guard} {
        $inst swapMaster $master
        dict set trim_queue $latest {}
        puts [format "ECO: clock trim of %s at %s taken back, setup %.1f ps, hold %.1f ps" $latest \
                  [$inst getName] $trim_setup $trim_hold]
        continue
    }
    set delta [expr {[eco_corner_latency $output slow] - $arrival}]
    dict set means $latest [expr {[dict get $means $latest] + $delta}]
    if {$latest ne "partitions"} {
        dict set means core [expr {$core + $delta * [dict get $registers $latest] / double($register_count)}]
    }
    lappend trims [list $latest [$inst getName] [$faster getName]]
    puts [format "ECO: clock branch %s %+.1f ps from the clk_core mean, %s to %s (%+.1f ps), setup %.1f ps,\
                  hold %.1f ps" $latest $latest_offset [$inst getName] [$faster getName] $delta $trim_setup $trim_hold]
}
set balance_after [dict create slow [branch_means slow] fast [branch_means fast]]
set handle [open $report_dir/5_2_eco_clock_balance.txt w]
puts $handle "Clock trims on the routed trees: [llength $trims]"
foreach trim $trims {
    puts $handle "  $trim"
}
foreach corner {slow fast} {
    foreach {label table} [list before $balance_before after $balance_after] {
        set means [dict get $table $corner]
        puts $handle [format "%-5s %-6s strip %.1f, east %.1f, west %.1f, spine %.1f, partitions %.1f, clk_core %.1f ps" \
                          $corner $label {*}[lmap branch {strip east west spine partitions core} {dict get $means $branch}]]
    }
}
close $handle
puts [read_file $report_dir/5_2_eco_clock_balance.txt]

# The port delays count from the trimmed trees' mean
if {[llength $trims]} {
    read_constraints $sdc_func
    foreach corner $corners {
        read_spef -corner $corner $build_dir/5_route.spef
    }
}

# A routed database without misses is kept as it is, since routing every
# wire again costs most of an hour and changes slack by a few picoseconds.
# Extraction drops the router's patches, so the database is copied as it
# was written rather than saved from this session.
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_worst  [sta::time_sta_ui [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                                               [sta::worst_slack_scene [sta::find_scene fast] min])}]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                       [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps at slow and fast, %d electrical misses" \
          $setup_worst $hold_worst $electrical]
# Setup aims at 10 ps of slack at the slow corner, so that sign-off's own
# extraction and reference pins leave the design met.
set setup_target 10.0
if {$setup_worst >= $setup_target && $hold_worst >= 5 && $electrical == 0 && ![llength $trims]} {
    puts "ECO: no misses, routed database kept"
    file copy -force $build_dir/5_route.odb $build_dir/5_2_eco.odb
    file mtime $build_dir/5_2_eco.odb [clock seconds]
    exit
}

# Setup and slew misses are first repaired by threshold swaps. A swap keeps
# the cell's footprint and pins, so the routing stands. The swaps are made
# on a second copy of the routed database, read from its file, since the
# copy in this session lost the router's patches to extraction.

# Drivers of the pins with a slew or capacitance miss, from electrical
# reports. Swapping the load cell of an input pin's miss left the top's
# 10 misses at 13 (run top_05_closing's first ECO).
proc electrical_drivers {reports} {
    global block
    set insts {}
    foreach path $reports {
        set handle [open $path]
        while {[gets $handle line] >= 0} {
            if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    # The database keeps the escaped bus brackets of the netlist
                    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                }
                if {$inst eq "NULL"} {
                    error "electrical report names $name, which is not in the database"
                }
                # A slew miss at an input pin is its net's driver's to fix
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach driver [[$iterm getNet] getITerms] {
                        if {[$driver isOutputSignal]} {
                            set inst [$driver getInst]
                        }
                    }
                }
                lappend insts $inst
            }
        }
        close $handle
    }
    return [lsort -unique $insts]
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                  [sta::max_fanout_violation_count]}]
}

# Swaps are tried first for hold misses too: routing every wire again
# costs more than an hour at this level.
set drivers [electrical_drivers [lmap corner {slow fast} {file join $report_dir 5_2_eco_before_${corner}_electrical.rpt}]]
if {[llength $drivers] != $electrical} {
    puts "ECO: [llength $drivers] drivers read for $electrical electrical misses"
}
foreach inst $drivers {
    set faster [faster_master [$inst getMaster]]
    if {$faster ne ""} {
        $inst swapMaster $faster
    }
}

# Each round takes the worst path to every endpoint that misses setup
# at the slow corner and moves each of its cells one flavour faster.
# repair_timing's own swap sequence made no step in 15 minutes here
# with the extracted parasitics. Swapped cells on paths that then miss
# hold at the fast corner go back to their first flavour, and stay
# there in later rounds.
# A path's pins include its launch clock's tree. Clock cells keep their
# flavour, since a faster tree branch moves hold on every path it
# clocks: with them swapped, hold at the fast corner fell from +4.8 to
# -5.0 ps on paths that had no swapped cell of their own.
proc path_cells {ends} {
    set cells {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getNet] getSigType] eq "CLOCK" ||
                [regexp {^(clkbuf|clkload|clock_)} [[$iterm getInst] getName]]} {
                continue
            }
            lappend cells [$iterm getInst]
        }
    }
    return [lsort -unique $cells]
}
set frozen {}
for {set pass 1} {$pass <= 3} {incr pass} {
    for {set round 1} {$round <= 4} {incr round} {
        set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $setup_target]
        if {![llength $ends]} {
            break
        }
        set count 0
        foreach inst [path_cells $ends] {
            if {[dict exists $frozen [$inst getName]]} {
                continue
            }
            set faster [faster_master [$inst getMaster]]
            if {$faster ne ""} {
                $inst swapMaster $faster
                incr count
            }
        }
        puts [format "ECO: pass %d round %d, %d setup paths, %d cells one flavour faster, setup %.1f ps" \
                  $pass $round [llength $ends] $count [lindex [eco_slacks] 0]]
        if {!$count} {
            break
        }
    }
    set ends [find_timing_paths -scenes {slow fast} -path_delay min -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max 0.0]
    set count 0
    foreach inst [path_cells $ends] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
            dict set frozen $name 1
            incr count
        }
    }
    lassign [eco_slacks] pass_setup pass_hold
    puts [format "ECO: pass %d, %d hold paths, %d cells back, setup %.1f ps, hold %.1f ps" \
              $pass [llength $ends] $count $pass_setup $pass_hold]
    if {!$count || ($pass_setup >= $setup_target && $pass_hold >= 0)} {
        break
    }
}

# Hold misses left: each round takes the worst path to every endpoint
# that misses hold at either corner and moves each of its cells one
# flavour slower (hold buffers come out of repair in the fast flavours).
# Cells on paths that then miss setup go back to the flavour they had
# before these rounds, and stay there.
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] [[$inst getMaster] getName]
}
set hold_frozen {}
for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -scenes {slow fast} -path_delay min -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} {
        break
    }
    set count 0
    foreach inst [path_cells $ends] {
        if {[dict exists $hold_frozen [$inst getName]]} {
            continue
        }
        set slower [slower_master [$inst getMaster]]
        if {$slower ne ""} {
            $inst swapMaster $slower
            incr count
        }
    }
    set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max 0.0]
    set back 0
    foreach inst [path_cells $ends] {
        set name [$inst getName]
        if {[dict get $before_hold $name] ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $before_hold $name]]
            dict set hold_frozen $name 1
            incr back
        }
    }
    lassign [eco_slacks] round_setup round_hold
    puts [format "ECO: hold round %d, %d cells one flavour slower, %d back, setup %.1f ps, hold %.1f ps" \
              $round $count $back $round_setup $round_hold]
    if {!$count} {
        break
    }
}
# Slew and capacitance misses that the setup swaps made or left: each
# round moves their drivers one flavour faster, and a driver whose swap
# makes hold fail at either corner goes back.
for {set round 1} {$round <= 3 && [electrical_count]} {incr round} {
    set path $report_dir/5_2_eco_electrical_round$round.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    lassign [eco_slacks] round_setup hold_before
    set count 0
    set swapped {}
    foreach inst [electrical_drivers [list $path]] {
        set faster [faster_master [$inst getMaster]]
        if {$faster ne ""} {
            lappend swapped [list $inst [$inst getMaster]]
            $inst swapMaster $faster
            incr count
        }
    }
    lassign [eco_slacks] round_setup round_hold
    if {$round_hold < 0 && $round_hold < $hold_before} {
        foreach swap $swapped {
            lassign $swap inst master
            $inst swapMaster $master
        }
        set count 0
    }
    lassign [eco_slacks] round_setup round_hold
    puts [format "ECO: electrical round %d, %d drivers one flavour faster, %d misses left, setup %.1f ps, hold %.1f ps" \
              $round $count [electrical_count] $round_setup $round_hold]
    if {!$count} {
        break
    }
}

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        lappend swaps [list $name $master]
    }
}
lassign [eco_slacks] swap_setup swap_hold
set swap_electrical [electrical_count]
puts [format "ECO: %d threshold swaps, setup %.1f ps at slow, hold %.1f ps at slow and fast, %d electrical misses" \
          [llength $swaps] $swap_setup $swap_hold $swap_electrical]
# ECO_REROUTE=0 keeps the swapped routed database even with misses left,
# which then stand in the reports and in sign-off; the default repairs and
# routes every wire again.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : 1}]
set clean [expr {$swap_setup >= 0 && $swap_hold >= 0 && $swap_electrical == 0}]
if {$clean || !$reroute} {
    if {!$clean} {
        puts "ECO: misses left after the swaps are kept, since ECO_REROUTE=0"
    }
    set handle [open $report_dir/5_2_eco_swaps.txt w]
    set copy [odb::dbDatabase_create]
    odb::read_db $copy $build_dir/5_route.odb
    set copy_block [[$copy getChip] getBlock]
    foreach swap $swaps {
        lassign $swap name master
        [$copy_block findInst $name] swapMaster [$copy findMaster $master]
        puts $handle "$name $master"
    }
    close $handle
    report_timing_stage 5_2_eco_swaps_slow slow
    report_timing_stage 5_2_eco_swaps_fast fast
    odb::write_db $copy $build_dir/5_2_eco.odb
    exit
}
puts "ECO: threshold swaps leave misses, so the design is repaired and routed again"

# Cells as routed, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The repair works on placement parasitics. Without an estimate it fell
# back to wire load models, with no wire at all in this kit, found no
# setup miss, and left scan_out[1] at -69.5 ps once routed (run
# top_08_padded_rebuild). Global-route parasitics cannot serve here: on
# the reloaded routed database the incremental global route holds no
# route for most nets, and the resizer stopped with RSZ-0074.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement

set setup_margin 5
set hold_margin  10
repair_design -slew_margin 10 -max_wire_length 100
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move: the rest stay locked where they were
# routed while the new ones are legalised.
set locked {}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr moved
    }
}
pad_port_buffers
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: $moved new or resized cells placed"

filler_placement $fill_masters
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

# Every signal wire is routed again along its guide, as in the partition,
# where routing only the changed nets beside the old wires crashed the
# router.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1
stop_on_route_markers $report_dir/5_2_eco_drc.rpt

# The new routes are extracted and timed, and a database with a miss left
# stops the build here rather than at sign-off.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_eco.spef
}
report_timing_stage 5_2_eco_rerouted_slow slow
report_timing_stage 5_2_eco_rerouted_fast fast
lassign [eco_slacks] routed_setup routed_hold
set routed_electrical [electrical_count]
puts [format "ECO: rerouted, setup %.1f ps at slow, hold %.1f ps at slow and fast, %d electrical misses" \
          $routed_setup $routed_hold $routed_electrical]
if {$routed_setup < 0 || $routed_hold < 0 || $routed_electrical > 0} {
    error "ECO: misses left after the repair and reroute"
}

save_stage 5_2_eco
