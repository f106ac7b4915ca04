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
port registers along the east edge.

**The design is not signed off.** Both levels are placed. The partition has
been taken further (clock tree, routing) as the runs below record. The top has
not been routed, and no whole sign-off run has passed at either level. Every
miss stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. Figures that rest on the register
file's typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.909 ns | partition placed: WNS +124.1 ps | runs/bucket_03_lane_operands.rst |
| Throughput | 1,000 lines / 1,000 cycles | 1,000 | testbench run workload |
| MBIST, fault-free, all 16 SRAMs | 3,000 cycles | 2,585 | testbench run mbist |
| Snoop response | 4 cycles | 3 (assertion in every run) | testbench, all runs |
| Partition cells | 24,000 (estimate) | 22,531 | runs/bucket_01_size.rst |
| Top cells of its own | 16,000 (estimate) | 60,835 | runs/bucket_01_size.rst |
| Partition utilization | 54% | 50.9% placed | runs/bucket_02_scan_enable.rst |
| SLVT share | 25% per level | partition 0% placed | runs/bucket_03_lane_operands.rst |
| Functional SRAM paths | 60 ps setup slack | partition placed: +346 ps in, +592 ps out (estimate) | runs/bucket_02_scan_enable.rst |
| Mutants (top) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | CI |
| Mutants (partition) | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage (top) | 90% lines and branches | 100%, 100% | CI |
| Coverage (partition) | 90% lines and branches | 99.1%, 98.6% | CI |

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
