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
# Sizing from the first scan netlist: 2,909 um2 of cells, 50 um2 of taps
# and 1,124 um2 of register files are 4,083 um2, 50.4% of this core. 54%
# would be 280 rows. The core keeps 300 rows, so the clock tree, hold
# repair and later timing repair have about 3.5 points before the 54%
# target on the final layout.
set site_width   0.054
set lane_count   4
set lane_sites   463
set core_rows    300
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
