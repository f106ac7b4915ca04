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
`runs/sre_bucket_route.png`, the placed top in `runs/sre_top_place.png` and
the routed top, with the partitions' GDS merged, in `runs/sre_top_route.png`.

**The design is not signed off.** Both levels are routed to GDS. The
partition's whole sign-off run is OPEN: 25 checks pass, and routing, drc and
lvs fail only at the router's three markers beside its port registers. The
top is routed with no router marker, its ECO met setup by threshold swaps,
and its first whole sign-off run is listed in runs/top_03_route.rst with
every miss in `signoff/pending`. Flat timing across both levels misses hold
by 5.4 ps on a port input. The RTL and the south pin order are frozen.

## Targets and results

Each figure names the run that made it. Figures that rest on the register
file's typical-only timing view, or on the partition's views written from its
global route, are estimates. Runs named build/... were made at the commit
that adds this table; their records are in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS | 0.909 ns, slack >= 0 | placed +104.3 ps, global route +14.4 ps (fast hold +11.7 ps); routed and extracted +23.0 ps, hold +11.2 ps at FF, no slew miss, 3 router markers (2 shorts to VSS, listed) | runs/bucket_06_route.rst |
| Core clock, top, SS | 0.909 ns | on the routed partition's views: placed +11.8 ps, clock tree +5.8 ps, global route -30.8 ps after repair; routed and extracted -43.0 ps, +1.0 ps after 34 threshold swaps (hold +4.8 ps at FF); sign-off: setup met in func, hold -1.8 ps (SS) at one port input, shift hold -284 ps on 818 clock-crossing D pins | runs/top_03_route.rst |
| Throughput | 1,000 lines / 1,000 cycles | 1,000 | testbench run workload |
| MBIST, fault-free, all 16 SRAMs | 3,000 cycles | 2,585 | testbench run mbist |
| Snoop response | 4 cycles | 3 (assertion in every run; `make target-snoop`) | testbench, all runs |
| Partition cells | 24,000 (estimate) | 22,531 synthesized | build/sre_bucket/reports/1_synth_stat.txt |
| Top cells of its own | 16,000 (estimate) | 61,486 synthesized | runs/top_01_spine.rst |
| Partition utilization | 54% | 51.9% placed; 54.6% routed, 0.6 points over (own check fails) | runs/bucket_05_file_pairs.rst |
| Top aspect | about 1.4:1 | 1.417 (275.4 x 194.4 um) | runs/top_01_spine.rst |
| Top channels | 12 um at most | 9.72 um | runs/top_01_spine.rst |
| SLVT share | 25% per level | partition 0% routed, top 0.4% final (236 of 67,329 cells, from the ECO's swaps and repair) | `make targets-check`, runs/top_03_route.rst |
| Static IR drop, partition share | 0.5% | VDD 0.338%, VSS 0.328% routed (was 0.505% at 4.032 um straps) | runs/bucket_06_route.rst |
| Static IR drop, top share | 2.5% | VSS 27.3% (191 mV) at the strip's east end; VDD passes (sign-off run of the routed top) | runs/top_03_route.rst |
| Functional SRAM paths | 60 ps setup slack | +369.6 ps routed (estimate) | `make target-sram-paths` |
| Scan chains | 16 of at most 1,600, within 5% | 16 chains of 1,502 to 1,503 flops, one lockup latch each; top scan check and the shift simulation of the final netlists pass | runs/top_03_route.rst |
| Top clock balance | partition registers with the top's | final top, slow: partitions -31.7 to +8.7 ps from the top's mean (u_bucket0 over the check's 30 ps), port registers up to 48.5 ps (check fails) | runs/top_03_route.rst |
| Mutants (top) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | CI |
| Mutants (partition) | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage (top) | 90% lines and branches | 100%, 100% | CI |
| Coverage (partition) | 90% lines and branches | 100%, 100% | CI |
| Flat timing, both levels | setup and hold met | func SS setup +1.4 ps, hold -5.4 ps (ret_data[99] port input); func FF hold -1.4 ps; shift hold -284.1 ps (SS) on clock-crossing D pins | runs/top_03_route.rst |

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
| `make handoff` | Both levels signed off, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty by corner, netlists, SPEF, standalone SDC and a manifest of both levels in build/handoff, from the builds as they are |
| `make model` | Runs the Murphi models (outside CI) |
| `make ci` | The continuous-integration checks (the test command) |
| `make signoff` | Both levels to GDS, the sign-off with `--record` at each, and every own check: scan checks and shift simulations, clock checks, target checks, flat timing and four-state simulation (hours, outside CI) |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` with
the checks lock, design, bench, coverage and mutants at both levels, takes the
partition through global placement with the floorplan check, and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist.

## Known weaknesses

These were found by reasoning, by probes on copies of the design, or by the
mutant runs, and are not answered by a test.

- The start crossing's rule that the core needs a request seen low after a
  core reset is not observable at the ports. With the shortest specified
  core reset (5 ns) the fabric withdraws the request by 5.0 ns after
  `rst_core_n` falls, and the core's synchronizer shows it low by 6.82 ns,
  one core edge before the core could take it. Removing the rule passes
  every run.
- The drain's ordering by retired beats cannot be seen at a port. A drain
  is requested only after the stream's last line is committed, beats and
  drain commands take one in-order path into each lane, and a drain read
  gets the same forwarding as an update, so the retired count only decides
  when the first result line appears, which the interface leaves free. The
  partition's mutant that resets `drn_retired` to 1 survives for this
  reason.
- Surviving mutants that no port or register can show: a lane clock gate
  that stops one edge early while its next beat reloads it before the SRAM
  is accessed (top 105, partition 102); bit 63 of the add and count
  identity in lane 0, which the four partitions' sum cancels modulo 2^64
  (partition 3); a carry-in stuck at 0 where both operands are equal, which
  writes the same word (partition 18); `drn_result` loaded every cycle,
  read only when all four `drn_result_valid` are high (partition 99);
  `bist_en` stuck at 1 beside `bist_read`, which the controller raises only
  with `bist_en` (partition 105).
- The crossing assertions of tb/sre_cdc_checks.sv are bound into `sre_cdc`
  and act in `make sim` only. The sign-off's bench, gate-level and mutant
  runs do not load them.
- Each stream's busy level and done toggle cross through separate
  synchronizers. In silicon, busy can fall one fabric cycle before the done
  event is set, where the interface states the same cycle. RTL simulation
  cannot show it.
- The exact MBIST time (2,585 or 2,586 cycles) that the testbench checks
  assumes that each synchronizer takes its input at the first edge.
- The top's RTL comparison passes through the check's second reading of the
  RTL, which reshapes arrays as synthesis does (`u_drain.assembly`,
  `u_tracker.entry_line`, `u_tracker.entry_state`); a literal reading by
  name does not match those registers.
- The four-state simulation runs the kit's cell models in zero delay, and
  flat timing takes each port's clock at the mean arrival over the
  registers of both levels, unlike the top's own timing, which counts the
  top's registers only.
- The standalone SDC of the hand-off is checked port by port against the
  project's SDC, so a lost internal exception would not be caught.
