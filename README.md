# Juniata-SRE

Juniata-SRE is the stream reduction engine of one system-cache slice of a
server SoC. Software programs up to four streams over AHB. The engine fetches
each stream's 64-byte lines from the slice, reduces their 32-bit elements into
64-bit buckets (add, max, min or count, by stream or by a key field), and
writes the merged buckets back as 512-bit lines. It is built in ASAP7 for
1.1 GHz at the slow corner, in two levels: the bucket partition `sre_bucket`,
hardened once and placed four times, and the top `sre_top`.

![Placed partition sre_bucket](runs/sre_bucket_place.png)

The picture shows the placed partition: the four register files (red) at the
south ends of their lane columns, each lane's logic in its own colour, and the
port registers along the east edge. The routed partition is in
`runs/sre_bucket_route.png` and the placed top in `runs/sre_top_place.png`.

**The design is not signed off.** The partition is routed, and its first whole
sign-off run passed 24 checks and missed four by small margins (slack, slew,
drop and the run record). The top is placed on a 64 um spine with the
partition's own views, misses the slow corner by 62.1 ps at placement, and has
not been routed, so flat timing,
the top's scan chains and its clock tree are not done. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. Figures that rest on the register
file's typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed, SS | 0.909 ns, slack >= 0 | setup -3.6 ps (1 endpoint), hold -4.4 ps at FF | runs/bucket_04_route.rst |
| Core clock, top, placed, SS | 0.909 ns | WNS -62.1 ps, hold -8.5 ps at FF (partition's own views, ideal clocks) | runs/top_01_spine.rst |
| Throughput | 1,000 lines / 1,000 cycles | 1,000 | testbench run workload |
| MBIST, fault-free, all 16 SRAMs | 3,000 cycles | 2,585 | testbench run mbist |
| Snoop response | 4 cycles | 3 (assertion in every run) | testbench, all runs |
| Partition cells | 24,000 (estimate) | 22,527 synthesized, 24,712 placed | runs/bucket_04_route.rst |
| Top cells of its own | 16,000 (estimate) | 61,486 synthesized | runs/top_01_spine.rst |
| Partition utilization | 54% | 54.6% routed | runs/bucket_04_route.rst |
| Top aspect | about 1.4:1 | 1.417 (275.4 x 194.4 um) | runs/top_01_spine.rst |
| Top channels | 12 um at most | 9.72 um | runs/top_01_spine.rst |
| SLVT share | 25% per level | partition 0%, top 0% placed | runs/bucket_03_lane_operands.rst, runs/top_01_spine.rst |
| Static IR drop, partition share | 0.5% | 0.505% (VDD) | runs/bucket_04_route.rst |
| Static IR drop, top share | 2.5% | not measured | |
| Functional SRAM paths | 60 ps setup slack | partition placed: +346 ps in, +592 ps out (estimate) | runs/bucket_02_scan_enable.rst |
| Scan chains | 16 of at most 1,600, within 5% | partition: 4 chains of 781 to 782; top not stitched | runs/bucket_04_route.rst |
| Mutants (top) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | CI |
| Mutants (partition) | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage (top) | 90% lines and branches | 100%, 100% | CI |
| Coverage (partition) | 90% lines and branches | 100%, 100% | runs/bucket_04_route.rst |
| Flat timing, both levels | setup and hold met | not run | |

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
| `make top` | Top through placement |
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
