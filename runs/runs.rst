========
Run List
========

Every run that decided something is listed below with the stage it reached.
Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
27 ps setup uncertainty, clk_core at 0.909 ns. Placement figures use
placement parasitics and ideal clocks. Figures that involve the register
file rest on its typical-only view and are estimates. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 12 10 10 8 14

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - bucket_01_size
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,802
   * - bucket_02_scan_enable, before
     - placement
     - -747.5
     - -720,718
     - -6.5
     - \-
     - \-
     - \-
   * - bucket_02_scan_enable, after
     - placement
     - +8.0
     - 0
     - -6.5
     - \-
     - \-
     - 2,996 (cells and taps)
   * - bucket_03_lane_operands
     - placement
     - +124.1
     - 0
     - -6.5
     - \-
     - \-
     - \-
   * - top_01_spine, 52 um spine
     - placement
     - -376
     - -3,445,000
     - \-
     - \-
     - \-
     - 8,922 (cells)
   * - top_01_spine, 64 um spine
     - placement
     - -4.1
     - -4.1
     - +30.2
     - 0 (estimate)
     - \-
     - \-
   * - top_01_spine, real partition views
     - placement
     - -62.1
     - -225.4
     - -8.5 (FF)
     - 0
     - \-
     - 8,861 (cells and taps)
   * - bucket_04_route
     - detailed route, sign-off
     - -3.6
     - -3.6
     - -4.4 (FF)
     - 0
     - 0
     - 3,252
   * - bucket_05_file_pairs, files by column
     - global route
     - -176.0
     - -4,964
     - -60.3 (FF)
     - 0
     - \-
     - \-
   * - bucket_05_file_pairs, files in pairs
     - global route
     - +14.4
     - 0
     - +11.7 (FF)
     - 0
     - \-
     - \-
   * - top_02_back_end
     - placement
     - +21.9
     - 0
     - +28.0
     - \-
     - \-
     - 44,479 (with partitions)
   * - top_02_back_end
     - clock tree
     - -9.2
     - -9.2
     - +13.5 (FF)
     - \-
     - \-
     - \-
   * - top_02_back_end
     - global route (failed)
     - \-
     - \-
     - \-
     - 56 edges
     - \-
     - \-
   * - bucket_06_route
     - detailed route, final
     - +23.0
     - 0
     - +11.2 (FF)
     - 0
     - 3
     - 3,299 (cells and taps)
   * - top_03_route, global route run 1
     - global route
     - -80.5
     - -187.7
     - +7.6 (FF)
     - 0
     - \-
     - \-
   * - top_03_route, global route run 2
     - global route
     - -30.8
     - -31.2
     - +2.1 (FF)
     - 0
     - \-
     - 45,256 (with partitions)
   * - top_03_route
     - detailed route, extracted
     - -43.0
     - -125.7
     - +4.8 (FF)
     - 0
     - 0
     - \-
   * - top_03_route, ECO swaps
     - final, extracted
     - +1.0
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - \-
   * - bucket_07_outline
     - detailed route, final
     - +41.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 3,290 (cells and taps)
   * - top_04_clock_plan
     - clock tree
     - -10.9
     - \-
     - +13.0 (FF)
     - \-
     - \-
     - \-
   * - top_04_clock_plan, global route run 1
     - global route, after repair
     - -135.5
     - -5,085.1
     - \-
     - 0
     - \-
     - \-
   * - top_04_clock_plan, global route run 2
     - global route (stopped, DPL-0036)
     - -62.6 (before repair)
     - -1,110.5
     - -48.0 (FF)
     - \-
     - \-
     - \-
   * - bucket_08_clean_rebuild
     - detailed route, final
     - +41.2
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - \-
   * - top_05_closing
     - global route
     - +10.3
     - 0
     - -38.8 (FF)
     - 0
     - \-
     - \-
   * - top_05_closing
     - ECO swaps, sign-off
     - +12.7
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 9,687 (cells)
   * - top_06_east_channel
     - global route
     - +10.2
     - 0
     - +9.8 (FF)
     - 0
     - \-
     - \-
   * - top_06_east_channel
     - ECO swaps (ECO_REROUTE=0)
     - +15.7
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - \-
   * - top_07_west_channel
     - global route
     - +11.0
     - 0
     - +8.5 (FF)
     - 0
     - \-
     - \-
   * - top_07_west_channel
     - ECO trims and swaps
     - +11.1
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - \-
   * - release_1_0, partition
     - sign-off
     - +41.2
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3,250.7
   * - release_1_0, top
     - global route
     - +11.0
     - 0
     - +8.5 (FF)
     - 0
     - \-
     - \-
   * - release_1_0, top
     - ECO trims and swaps
     - +11.2
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - \-
   * - release_1_0, top
     - sign-off
     - +11.8
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 9,566.1
   * - cdc_late_sync
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top_08_padded_rebuild
     - global route
     - +16.9
     - 0
     - +13.5 (FF)
     - 0
     - \-
     - \-
   * - top_08_padded_rebuild
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild
     - ECO swaps, routed
     - +13.4
     - \-
     - +14.0 (FF)
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild
     - final, after repair and reroute
     - -69.5
     - -79.7
     - +14.3 (FF)
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild
     - ECO repair on placement parasitics, rerouted
     - +7.7
     - 0
     - +13.0 (FF)
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild
     - ECO, fanout cap of 40 in the repair, rerouted
     - -56.9
     - -3,932.8
     - +14.0 (FF)
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild
     - ECO, load splits on the routed database, final
     - +13.7
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - \-
   * - top_08_padded_rebuild (release 1.0.1)
     - sign-off, --record and --release
     - +13.9
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - 9,501.9
   * - top_09_eco_standin
     - ECO patch and global route, placement parasitics, new cells swapped
     - +3.3
     - 0
     - +9.3 (FF)
     - \-
     - \-
     - \-
   * - top_10_eco_1_1
     - release 1.1 ECO patch and global route on the base top, placement parasitics
     - +18.4
     - 0
     - +9.3 (FF)
     - \-
     - \-
     - \-
   * - top_10_eco_1_1
     - release 1.1 ECO routed, extracted, before repair
     - -176.1
     - -2,818.5
     - +14.0 (FF)
     - \-
     - 0
     - \-
   * - top_10_eco_1_1
     - release 1.1 ECO, 108 threshold swaps, then 12 load splits rerouted
     - +12.1
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - \-
   * - top_10_eco_1_1 (release 1.1)
     - sign-off, --record and --release
     - +12.2
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - 9,506.2
   * - ci_release_1_1
     - continuous integration, both releases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top_12_make_signoff (base)
     - make signoff from a clean checkout, partition and base top
     - +13.9
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - 9,501.9
   * - top_12_make_signoff (release 1.1)
     - make signoff from a clean checkout, ECO signed off, rc 0
     - +12.2
     - 0
     - +14.0 (FF)
     - \-
     - 0
     - 9,506.2
   * - drain_bound
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
