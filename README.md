# Juniata-SRE

Juniata-SRE is the stream reduction engine of one system-cache slice of a
server SoC. Software programs up to four streams over AHB. The engine fetches
each stream's 64-byte lines from the slice, reduces their 32-bit elements into
64-bit buckets (add, max, min or count, by stream or by a key field), and
writes the merged buckets back as 512-bit lines. It is built in ASAP7 for
1.1 GHz at the slow corner, in two levels: the bucket partition `sre_bucket`,
hardened once and placed four times, and the top `sre_top`.

![Placed partition sre_bucket](runs/sre_bucket_place.png)

The picture shows the placed partition: the four register files (red) in
back-to-back pairs at the south ends of their lane columns, each lane's
registers in its own colour, the M5 strap pairs (yellow) and the port
registers along the east edge. The routed partition is in
`runs/sre_bucket_route.png` and the placed top in `runs/sre_top_place.png`.

**The design is not signed off.** The partition is rebuilt on a floorplan with
its register files in back-to-back pairs and is routed, and the top is placed,
its 16 scan chains stitched through the partitions and its clock tree built
around the partition's views. The top's global route failed with congestion
where the south strip meets the east partitions. The top is not detail-routed,
so it has no GDS, no sign-off run and no flat timing yet. Every miss stands in
`signoff/pending` with its figure. The RTL and the south pin order are
frozen.

## Targets and results

Each figure names the run that made it. Figures that rest on the register
file's typical-only timing view, or on the partition's views written from its
global route, are estimates. Runs named build/... were made at the commit
that adds this table; their records are in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS | 0.909 ns, slack >= 0 | placed +104.3 ps, global route +14.4 ps (fast hold +11.7 ps); routed and extracted +23.0 ps, hold +11.2 ps at FF, no slew miss, 3 router markers (2 shorts to VSS, listed) | runs/bucket_06_route.rst |
| Core clock, top, SS | 0.909 ns | placed +21.9 ps; after the clock tree -9.2 ps (1 endpoint), hold +15.5 ps; global route failed with congestion in the south strip beside the east partitions (estimates) | runs/top_02_back_end.rst |
| Throughput | 1,000 lines / 1,000 cycles | 1,000 | testbench run workload |
| MBIST, fault-free, all 16 SRAMs | 3,000 cycles | 2,585 | testbench run mbist |
| Snoop response | 4 cycles | 3 (assertion in every run; `make target-snoop`) | testbench, all runs |
| Partition cells | 24,000 (estimate) | 22,531 synthesized | build/sre_bucket/reports/1_synth_stat.txt |
| Top cells of its own | 16,000 (estimate) | 61,486 synthesized | runs/top_01_spine.rst |
| Partition utilization | 54% | 51.9% placed; 54.6% routed, 0.6 points over (own check fails) | runs/bucket_05_file_pairs.rst |
| Top aspect | about 1.4:1 | 1.417 (275.4 x 194.4 um) | runs/top_01_spine.rst |
| Top channels | 12 um at most | 9.72 um | runs/top_01_spine.rst |
| SLVT share | 25% per level | partition 0% routed, top 0% placed | `make target-slvt` |
| Static IR drop, partition share | 0.5% | VDD 0.338%, VSS 0.328% routed (was 0.505% at 4.032 um straps) | runs/bucket_06_route.rst |
| Static IR drop, top share | 2.5% | not measured (top not routed) | |
| Functional SRAM paths | 60 ps setup slack | +369.6 ps routed (estimate) | `make target-sram-paths` |
| Scan chains | 16 of at most 1,600, within 5% | 16 chains of 1,502 to 1,503 flops, one lockup latch each; shift simulation passes on the stitched top with the partition's global-route netlist | runs/top_02_back_end.rst |
| Top clock balance | partition registers with the top's | slow: partitions -19.9 to +29.1 ps from the top's mean, port registers within 28.9 ps; typical: u_bucket1 +35.1 ps (check limit 30 ps) | runs/top_02_back_end.rst |
| Mutants (top) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | CI |
| Mutants (partition) | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage (top) | 90% lines and branches | 100%, 100% | CI |
| Coverage (partition) | 90% lines and branches | 100%, 100% | CI |
| Flat timing, both levels | setup and hold met | not run (top not routed) | |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking top testbench, reference model, register-file model |
| model/ | Murphi models of the tracker protocol (`make model`) |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level scripts |
| signoff/ | Sign-off configurations, locked limits, pending list |
| doc/ | Specification, interface, plan review, models, pin order |
| runs/ | Run records and report excerpts |

## Use

The project needs the installed tools OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`,
and the sign-off command `signoff`. `make model` needs the Debian package
`rumur`.

| Command | Does |
|---|---|
| `make sim` | Builds the testbench with Verilator and runs its ten runs |
| `make` | Partition through synthesis, scan swap, floorplan, power grid and placement |
| `make BLOCK=sre_bucket layout` | Partition to GDS, abstract and timing views |
| `make top` | Top through placement |
| `make top-layout` | Top to GDS with the partition's GDS merged |
| `make check-scan scan-sim top-check-scan top-scan-sim` | Own scan checks and shift simulations of the final netlists |
| `make targets-check flat-timing four-state` | Own checks of the targets that `signoff` does not measure |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make model` | Runs the Murphi models (outside CI) |
| `make ci` | The continuous-integration checks (the test command) |
| `make signoff` | Every level to GDS and the whole sign-off (hours, outside CI) |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` with
the checks lock, design, bench, coverage and mutants at both levels, takes the
partition through global placement with the floorplan check, and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist.

## Known weaknesses

These were found by reasoning, by probes on copies of the design, or by the
mutant runs, and are not yet answered by a test.

- The start crossing's rule that the core needs a request seen low after a
  core reset is not observable at the ports, because the fabric's withdrawal
  of the request reaches the core before its first live edge. Removing the
  rule passes every run.
- The ordering of a drain by retired beats is redundant in the lane, since
  drain reads pass the lane's forwarding. A drain started early passes every
  run, and its counter leaves a surviving mutant.
- The testbench never reads a register in the transfer directly after a
  write to the same register, and a STATUS.core_reset read one cycle early
  passes every run.
- The checkerboard background's odd-address bit can be inverted without a
  failing run, because the register-file model's stuck-at and coupling faults
  are found with either background.
- Surviving mutants that change only clock-gate enables, the MBIST settle
  count or a partition's reset release are listed in each CI run's output.
- The static-drop split script has read only a report made for its fault
  test, not a sign-off run of either level, and flat timing has run only on
  the partition alone, on an earlier global-route database.
- The four-state simulation runs the kit's cell models in zero delay, and
  the flat timing's port budgets take the mean clock arrival over the
  partitions' registers as well, unlike the top's own timing.
- The top's scan shift simulation ran on the stitched top before its clock
  tree, with the partition's netlist from its global route, not on the final
  netlists.
- The top's clock tree root stands far from the clock pin, and the top's
  clk_core insertion is 569 ps at the slow corner.
