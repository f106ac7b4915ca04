# ----------------------------------------------------------------------
# setup.tcl    Engine top level settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

set partition_master sre_bucket
set partition_views  build/sre_bucket/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef           $partition_views/sre_bucket.lef
set partition_lib(slow)     $partition_views/sre_bucket_slow.lib
set partition_lib(fast)     $partition_views/sre_bucket_fast.lib
set partition_lib(typical)  $partition_views/sre_bucket_typical.lib

proc read_partition_views {} {
    global corners partition_lib
    foreach corner $corners {
        read_liberty -corner $corner $partition_lib($corner)
    }
}

# The outline comes from the partition's own settings, read in a separate
# interpreter so that none of its names leak into this one.
set partition [interp create]
$partition eval [list set row_height $row_height]
$partition eval {source flow/sre_bucket/setup.tcl}
set partition_width  [$partition eval {expr {$core_width + 2 * $core_margin}}]
set partition_height [$partition eval {expr {$core_height + 2 * $core_margin}}]
interp delete $partition

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# All lengths below are in nm, so that grid steps stay exact.
proc nm {microns} {
    return [expr {round($microns * 1000)}]
}

proc um {nanometres} {
    return [expr {$nanometres / 1000.0}]
}

proc round_up {value step} {
    return [expr {(($value + $step - 1) / $step) * $step}]
}

# Grids
# Partition origins in R0 sit on multiples of 432 nm, where sites (54) and
# the M1, M3 and M5 tracks (36, 48) repeat, and on multiples of 2,160 nm in
# y, where rows (270) and the M2 and M4 tracks (48) repeat.
set site_nm        54
set origin_x_nm    432
set origin_y_nm    2160
set m5_pitch_nm    48
set m5_offset_nm   12

# Margins, strip, spine and channel (minimum sizes before rounding to the grids)
# The west column stands at the core's edge, so the x margin is a multiple of
# the origin step.
# The spine is 64 um wide. At 52 um the placed top cells took 8,922 um2,
# 61.5% of the 14,514 um2 that the partitions leave free, the spine's 4.32 um
# bins averaged 65% with peaks of 81%, and the placer raised its target from
# 0.70 to 0.84. The wider spine adds 2,325 um2 where the tracker, return
# buffer and drain sit, and brings the die to 1.42:1.
set margin_x_nm    [expr {3 * $origin_x_nm}]
set margin_y_nm    1080
set strip_min_nm   11500
set spine_min_nm   64000
set channel_min_nm 9500

set width_nm  [nm $partition_width]
set height_nm [nm $partition_height]

# Columns
# An MY copy keeps the partition's M5 tracks on the top's when its right
# edge lies on a mirrored track, x0 + width = 2 x offset (mod pitch). Its M1
# and M3 tracks cannot follow at the same time, and carry no pins.
set core_x0_nm   $margin_x_nm
set west_x_nm    $core_x0_nm
set east_x_nm    [expr {$west_x_nm + $width_nm + $spine_min_nm}]
set east_x_nm    [round_up [expr {$east_x_nm - $core_x0_nm}] $site_nm]
incr east_x_nm   $core_x0_nm
while {($east_x_nm + $width_nm - 2 * $m5_offset_nm) % $m5_pitch_nm} {
    incr east_x_nm $site_nm
}
set core_x1_nm   [expr {$east_x_nm + $width_nm}]
set die_x_nm     [expr {$core_x1_nm + $margin_x_nm}]
set spine_x0_nm  [expr {$west_x_nm + $width_nm}]
set spine_x1_nm  $east_x_nm

# Rows
set core_y0_nm   $margin_y_nm
set south_y_nm   [round_up [expr {$core_y0_nm + $strip_min_nm}] $origin_y_nm]
set north_y_nm   [round_up [expr {$south_y_nm + $height_nm + $channel_min_nm}] $origin_y_nm]
set core_y1_nm   [expr {$north_y_nm + $height_nm}]
set die_y_nm     [expr {$core_y1_nm + $margin_y_nm}]
set channel_y0_nm [expr {$south_y_nm + $height_nm}]
set channel_y1_nm $north_y_nm

# Partition places by number: column origin, row origin, orientation
set partition_places [dict create \
    0 [list $west_x_nm $south_y_nm R0] \
    1 [list $west_x_nm $north_y_nm R0] \
    2 [list $east_x_nm $south_y_nm MY] \
    3 [list $east_x_nm $north_y_nm MY]]
set partition_pattern {^u_bucket([0-9]+)$}

# Keep-outs
# Cells stay 1.08 um clear of a partition's edge, so that its M4 pins at
# the spine keep free access.
set partition_halo 1.080

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_order_file flow/sre_top/pin_order.txt
set pin_length     0.192

# South edge: wide interfaces on M5 (vertical), at least four tracks apart
set south_layer      M5
set south_min_tracks 4

# East edge: AHB, clock, reset and test at the channel's height, on M4 and
# M6 in turn, at least two tracks apart on each layer
set east_layers      {M4 M6}
set east_min_tracks  2
set east_clearance   0.500

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Rails and straps: layer, width, spacing, pitch, offset (um)
# At an M5 offset of 1.08 the last pair fell in the east partitions' halo at
# the core's edge, and pdngen left it whole across them. At 2.16 it stays
# clear. The M8 and M9 offsets centre their pairs on the core, 4.6 to 7.6 um
# from each edge.
set rail_width   0.018
set rail_pitch   0.540
set strap_table {
    M5  0.120  0.072   4.320  2.160
    M6  0.288  0.096   4.320  1.080
    M7  0.544  0.128   8.640  2.160
    M8  1.600  1.000  21.600  8.400
    M9  1.600  1.000  21.600  5.400
}

# The core grid stops half a keep-out from each partition. Stopped at the
# keep-out's edge, the M5 straps ended below the last rail under the south
# partitions, whose VSS rail then ran 106 um from the spine to the strip's
# east end with no strap (27% static drop there).
set grid_halo 0.540

# Via arrays between wide straps
# V6 and V8 cuts need wider spacing than pdngen's default arrays give.
set cut_pitch(M6) 0.078
set cut_pitch(M8) 0.114

# ----------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------

# The placer raises a density target below the cells' share of the free
# area. With their padding the cells took 72% of it with the 64 um spine.
set signal_layers M2-M7
set clock_layers  M4-M7
set place_density 0.75
set tap_distance  25

# Port buffers keep one site free on either side in every legalisation.
# Abutting under the south pins, an input and an output buffer left an M2
# short between their nets that 20 router passes did not clear, in a
# repeat build of release 1.0.
proc pad_port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            lappend buffers [[lindex [$net getITerms] 0] getInst]
        }
    }
    set buffers [lsort -unique $buffers]
    foreach buffer $buffers {
        dpl::set_padding_inst $buffer 1 1
    }
    puts "Port buffers padded: [llength $buffers]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set sdc_func  constraints/sre_top.func.sdc
set sdc_shift constraints/sre_top.shift.sdc
