# ----------------------------------------------------------------------
# setup.tcl    Bucket partition settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Four lane columns of 463 sites (25.0 um) side by side. The core starts on
# a common multiple of the row height and the M4 pitch, so register file
# pins at the core's south edge fall on M4 tracks.
#
# Sizing from the routed layout of the 300-row core: 4,423 um2 of cells,
# taps and register files filled 54.6% of it. At 54% they need 8,191 um2 of
# core, and 304 rows give 8,209 um2 (53.9%). With the 2.16 um margin the
# die is 104.3 x 86.4 um (9,014 um2). A 305th row would take the top's
# north partitions up by one more step of their 2.16 um grid.
set site_width   0.054
set lane_count   4
set lane_sites   463
set core_rows    304
set core_margin  2.16

set lane_width   [expr {$lane_sites * $site_width}]
set core_width   [expr {$lane_count * $lane_width}]
set core_height  [expr {$core_rows * $row_height}]

# Register files
# The files stand at the south ends of their columns in back-to-back pairs:
# lane 0's at the west edge of its column and lane 1's at the east edge,
# and the same for lanes 2 and 3. Each faces its pins into its own lane,
# and lanes 0 and 1 share the space between their files, as do lanes 2
# and 3. No horizontal layer crosses a file below M6, so a lane that had
# cells on both sides of its file detoured around it.
set sram_master   fakeregfile_128x64
set sram_pattern  {g_lane\[([0-9]+)\]\.u_lane\.u_sram\.u_regfile}
set sram_sides    {west east west east}
set sram_orients  {MY R0 MY R0}
set sram_halo     1.0

# Ports on the east edge, south to north, by interface
set pin_layer  M4
set pin_groups {
    bist  {bist_en bist_write bist_read bist_addr bist_invert bist_checker bist_clear bist_fail}
    elem  {elem_valid elem_op elem_format elem_base elem_mask elem_data}
    clock {clk_core rst_core_n scan_en test_mode scan_in scan_out}
    drain {drn_valid drn_init drn_bucket drn_op drn_format drn_result_valid drn_result drn_retired}
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# M5 straps at 69 tracks (3.312 um), offset so that none ends on a
# register file's edge, at least two pairs lie wholly over each file, and
# no rail runs more than 1 um from a strap beside a file's keep-out.
set strap_width  0.120
set strap_space  0.072
set strap_pitch  3.312
set strap_offset 0.384

# Port band
# The east strap pairs lie 0.3 and 3.6 um inside the core's edge, where the
# port registers and their hold buffers fill the rows. Their via stacks
# down to the rails blocked M3 and M4 there, and three routes stayed
# shorted to them. North of lane 3's file the straps in this band keep no
# via to the rails, which are fed from the next pair 7 um in.
set port_band 4.0

# ----------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------

set signal_layers M2-M5
set clock_layers  M4-M5
set top_layer     M5
set place_density 0.65

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set sdc_func  constraints/sre_bucket.func.sdc
set sdc_shift constraints/sre_bucket.shift.sdc

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Cells on the port nets (not clock, reset or test fanout) keep one site
# free on either side in every legalisation, so that the rows beside the
# pins never fill and the port routes have room to reach M4.
proc pad_port_cells {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            dpl::set_padding_inst [$iterm getInst] 1 1
            incr count
        }
    }
    puts "Port cells padded: $count"
}
