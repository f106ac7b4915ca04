# Juniata-SRE

Juniata-SRE is the stream reduction engine of one system-cache slice of a
server SoC. Software programs up to four streams over AHB. The engine fetches
each stream's 64-byte lines from the slice, reduces their 32-bit elements into
64-bit buckets (add, max, min or count, by stream or by a key field), and
writes the merged buckets back as 512-bit lines. It is built in ASAP7 for
1.1 GHz at the slow corner, in two levels: the bucket partition `sre_bucket`,
hardened once and placed four times, and the top `sre_top`.

![Routed top sre_top, release 1.1](runs/sre_top_route.png)

The picture shows the routed top of release 1.1 with the partitions' GDS
merged (M2 blue, M3 green, M4 red, M5 yellow): the four partitions in
mirrored pairs either side of the spine, their register files (white) at
the south ends of the lane columns, the south strip of port registers under
them and the channel between the pairs. The cells that the release 1.1
ECO added are shown over their wires in `runs/sre_top_eco_area.png`. The
routed partition is in `runs/sre_bucket_route.png`, the placed partition in
`runs/sre_bucket_place.png` and the placed top of run top_05_closing in
`runs/sre_top_place.png`.

**Both levels and release 1.1 are signed off.** One `make signoff` from
a clean checkout (run top_12_make_signoff, commit 0b89cc7) rebuilt the
partition, the base top and the release 1.1 ECO, and gave SIGNOFF PASS at
every level with every own check passing. Its partition and base top have
release 1.0.1's databases, and its ECO release 1.1's netlist and SPEF.
Release 1.1 is the
routed top of release 1.0.1 with the fix of the status crossings in
`sre_cdc` taken in as a functional ECO, built stage by stage by run
top_10_eco_1_1 (runs/top_10_eco_1_1.rst). `signoff run signoff/sre_top-eco.toml`
gave SIGNOFF PASS with `--record` (30 checks, `frozen`, `equiv` and
`rtl` among them) and with `--release` (31 checks), and every own check
passed on the ECO's database: scan check and shift simulation, clock
check at SS, TT and FF, target checks, flat timing in func and shift at
SS and FF, partition port budgets and four-state simulation. The top
reads setup +12.2 ps at SS, hold +14.0 ps at FF, port skew 21.4 ps, no
electrical miss and no router or DRC marker. The partition is release
1.0.1's, byte for byte, with that release's sign-off. The RTL of
this tree and the south pin order are frozen; release 1.1's RTL is this
tree's with the patches of eco/1.1.

The testbench's bound on the first result line of a drain (the
specification, section 3; runs/drain_bound.rst) was added after run
top_12_make_signoff and changed no RTL. With it, the sign-off's design,
bench, coverage and mutant checks pass at both levels and on release 1.1
in `make ci`. The sign-off's gate-level runs and the four-state
simulation have not been run with it.

## Release 1.0.1

Release 1.0.1 replaces release 1.0's top layout. A clean-checkout make
signoff of release 1.0's sources on another machine reproduced the
partition, but the top's detailed route left two markers beside two
abutting port buffers under the south pins, and the ECO stage passed
them on to the GDS. The flow now pads the top's port buffers by one site
in every legalisation, routes any marker that detailed routing leaves
again in its window and stops when one stays (since commit 9b679ed, after
this build, each round in an OpenROAD process of its own), and its ECO splits the
loads of nets that the threshold swaps cannot bring under the slew limit
(commits ca8d27f, 4233c3e, 9fe6560 and 4783580).

| Step | Result |
|---|---|
| Partition | netlist, abstract and Liberty views byte for byte release 1.0's; route stage repeated byte for byte; SIGNOFF PASS with `--record`, 28 checks, 17 figures as in release 1.0 |
| Top placement, stitch, clock tree, global route, detailed route | each stage repeated byte for byte from the same input database |
| Top detailed route | 0 markers after 9 passes (26,784 after the first) |
| Top ECO | 50 threshold swaps, then 18 buffers on the 10 nets over 304 ps of slew, 28 nets routed again; setup +13.7 ps, hold +14.0 ps, no electrical miss |
| Top sign-off, `--record` | SIGNOFF PASS, 29 checks |
| Top, `--release` | SIGNOFF PASS, 30 checks |
| Own checks | all pass |

The top's figures against release 1.0, from the two sign-offs with
`--record` (runs/signoff.csv holds the new ones):

| Figure | Release 1.0 | Release 1.0.1 | Change |
|---|---|---|---|
| Setup, SS | +11.8 ps | +13.9 ps | +2.1 ps |
| Hold, FF | +13.5 ps | +14.0 ps | +0.5 ps |
| Port skew, clk_core, FF | 22.0 ps | 21.2 ps | -0.8 ps |
| Wire length | 505,341 um | 502,902 um | -2,439 um |
| Cell area | 9,566.1 um2 | 9,501.9 um2 | -64.2 um2 |
| Power | 256.8 mW | 256.5 mW | -0.3 mW |
| Static IR drop, VDD and VSS | 1.717%, 1.960% | 1.717%, 1.960% | none |
| Flat hold, func FF | +9.6 ps (inside the partitions) | +8.1 ps (u_drain.result_in[3][20], from a partition output) | -1.5 ps |

make handoff-views packed both levels from this build. Its manifest,
runs/release_1_0_1_manifest.txt, shows by hash that the partition's
netlist, abstract, Liberty views and standalone SDCs and the top's LEF
are those of release 1.0 (the partition's GDS and SPEF carry their write
time). The top's GDS, netlist, SPEF, Liberty views and standalone SDCs
changed. The integration notes (doc/integration.rst) give the figures
that the SoC takes from this build.

Release 1.0.1 is rebuilt with `git checkout 4783580 && make signoff`.
Every stage of the top up to detailed routing, and the partition's route
stage, was run a second time from the same input database and wrote the
same database byte for byte (runs/top_08_padded_rebuild.rst). A third
build, from a clean checkout of commit 492ce11 on the same machine
(runs/top_11_clean_checkout.rst), repeated the partition and the top up
to its stitch, but its clock stage mirrored one hold buffer fewer, so the
top's stages from the clock tree on do not always repeat. That rebuild
still routed to 0 markers and gave SIGNOFF PASS at the top with
`--record` (setup +14.9 ps, hold +13.8 ps), and every own check of
`make signoff-top` passed; the release 1.1 ECO was not built on it. A
fourth build, `make signoff` of commit 0b89cc7 on a machine started
afresh (runs/top_12_make_signoff.rst), wrote release 1.0.1's databases at
every stage of both levels from the top's stitch on, its clock stage
mirroring hold12786 as the release did, and release 1.1's ECO netlist and
SPEF. Release 1.0 itself is rebuilt from
commit df09cf1, with the two-marker hazard that its flow carries.

## Release 1.0

Release 1.0 is the build of commit df09cf1. make signoff built both
levels from an empty build tree, in a checkout of its own, at the thread
counts of the recorded runs, over two sessions (about eight hours of
layout), and its last pass ran every check (runs/release_1_0.rst):

| Step | Result |
|---|---|
| Partition sign-off, `--record` | SIGNOFF PASS, 28 checks |
| Partition, `--release` | SIGNOFF PASS, 29 checks |
| Top sign-off, `--record` | SIGNOFF PASS, 29 checks |
| Top, `--release` | SIGNOFF PASS, 30 checks |
| Own checks | all pass |

The partition's final DEF, netlist, abstract and timing views are byte
for byte those of run bucket_08_clean_rebuild. The top departs from run
top_07_west_channel from its clock stage on by one mirrored cell, and its
figures differ from that run's by a few picoseconds. make handoff-views
packed the hand-off views of both levels from the release build into
build/handoff; its manifest, with each file's size, stage and commit, is
kept as runs/release_1_0_manifest.txt. The integration notes
(doc/integration.rst) took their figures from this build until release
1.0.1.

## Release 1.1, functional ECO

Release 1.1 takes the fix of the status crossings in `sre_cdc` into the
routed top of the base release (release 1.0.1, the sources of this tree)
as a functional ECO. The base's RTL, testbench, flow and
signoff/sre_top.toml stay as they are, so `make top-layout` still rebuilds
the base top in build/sre_top, and `make signoff-top` rebuilds and signs
off the base alone. The changes of release 1.1 are the patches in eco/1.1,
which `make eco-src` applies to a copy of rtl/, tb/, tests/ and doc/ in
build/eco/src, together with a design file that names the copy. A patch
that does not apply exactly stops the build.

The patches are listed below.

| Patch | Contents |
|---|---|
| eco/1.1/rtl.patch | `sre_cdc`: STATUS.busy ends on the done event alone, the busy level is taken one flop after the done toggles, and the core reset's mask rises at its synchronizer's output; the status relation and crossing assertions inside `sre_regs` and `sre_cdc` |
| eco/1.1/bench.patch | The bound checkers of tb/ removed, since the RTL now holds them, and the fault patches of tests/cases/status_faults moved to the new RTL |
| eco/1.1/doc.patch | Specification section 6.1 (each crossing pair of `sre_cdc` and how its relation is kept) and the review cases X1 and X2 |

The ECO stages (flow/sre_top_eco.mk) synthesize the patched RTL as the
top's synthesis does, compare its registers with the base's synthesized
netlist, and copy the cones of the registers whose next state changed, and
of the new registers, into the base's build/sre_top/6_final.odb. Cells
that nothing reads afterwards are removed. The new cells are placed with
every base cell locked, new flops join the nearest clock leaf and scan
chain of their clock, and only the nets whose pins changed are routed
again. The top's own ECO stage then repairs timing on the routed database,
and the final stage writes the views in build/sre_top_eco. The partition
is the base's, unchanged. signoff/sre_top-eco.toml signs off the result
with the locked limits, the patched sources and a `[frozen]` table on the
base database.

The ECO's figures against its base, from run top_10_eco_1_1 on the top
of release 1.0.1 (the start's GDS, netlist and SPEF have the hashes of
that release's manifest):

| Figure | Value |
|---|---|
| Registers with new cones | 42 changed, 4 new flops (`u_cdc.busy_trailing`) |
| Patch, on placement parasitics | 151 cells added, 126 removed; setup +18.4 ps at SS, hold +9.3 ps at FF, as the base |
| Detailed route of the changed nets | 0 markers after seven passes, 18 minutes at 14 threads, 29.9 GB |
| Timing repair on the routed database | setup -176.1 ps before, on 48 paths through new cells that the legaliser put 20 to 44 um from their loads; 108 threshold swaps, then 12 buffers on the 12 nets over 304 ps of slew, 24 nets routed again; setup +12.1 ps, hold +14.0 ps, no electrical miss |
| Frozen check of the final database | 5 of 5 (placement, pins, pin order, outline, exceptions); 163 cells added, 126 removed, 51 resized, 0 moved, 680 nets rerouted |
| Equivalence | 6 of 6 against the new netlist, 6 of 6 against the new RTL (`rtl`) |

The sign-off figures of the two releases, from their runs with `--record`
(runs/signoff.csv holds both):

| Figure | Release 1.0.1 | Release 1.1 | Change |
|---|---|---|---|
| Setup, SS | +13.9 ps | +12.2 ps | -1.7 ps |
| Hold, FF | +14.0 ps | +14.0 ps | none |
| Port skew, clk_core, FF | 21.2 ps | 21.4 ps | +0.2 ps |
| Wire length | 502,902 um | 509,486 um | +6,584 um |
| Cell area | 9,501.9 um2 | 9,506.2 um2 | +4.3 um2 |
| Power | 256.5 mW | 256.6 mW | +0.1 mW |
| Static IR drop, VDD and VSS | 1.717%, 1.960% | 1.717%, 1.960% | none |
| Flat hold, func FF | +8.1 ps | +7.6 ps (same endpoint) | -0.5 ps |
| Mutants, top | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | none |
| Coverage, top | 100% of 1,040 lines, 365 branches | 100% of 1,061 lines, 365 branches | 21 lines |

make handoff-views packed both levels from the release 1.1 build: the
partition of release 1.0.1 and the ECO's top (rc 0, every standalone SDC
check with 0.000 ps of difference, the top LEF's pin order check passed).
Its manifest, runs/release_1_1_manifest.txt, against release 1.0.1's:

| Files | Hash | SoC action |
|---|---|---|
| Top GDS, netlist, SPEF (SS, FF), Liberty (SS, TT, FF), standalone SDCs (func, shift at SS and FF), port slack | changed | take again |
| Top LEF (pins, pin order, outline) | same | keep |
| Every partition file: GDS, netlist, SPEF, LEF, Liberty, standalone SDCs, port slack | same | keep |

The integration notes (doc/integration.rst, section 1.3) give the SoC
team what changed in function, which views to take again and what did
not change.

`make signoff` builds both releases from a clean checkout: the partition
and the base top to GDS, each signed off, then the ECO on that base top and
its sign-off and own checks. A rebuilt base top can differ from release 1.0.1's from its clock tree
on (runs/top_11_clean_checkout.rst), in which case the ECO and its frozen
check take that rebuild as their start. The base release alone is rebuilt with `make
signoff-bucket signoff-top` in this tree, or with `git checkout 4783580 &&
make signoff`, the commit of release 1.0.1. `make eco-layout` builds the
ECO from a base top that is already built (`ECO_BASE=<folder>` reads one
from elsewhere), and `make eco-checks-layout eco-checks-signed` run its
own checks, the second after its sign-off.

The late synchronizer model cannot enter the sign-off's bench (the
pending row bench_late_sync, 'tool:'), so `make eco-sim` stands in for it
within `make sim` and `make ci`: 80 of 80 late runs pass on release 1.1's sources and
73 of 80 fail on release 1.0's (runs/cdc_late_sync.rst).

## Targets and results

Each figure names the run that made it. Figures that rest on the register
file's typical-only timing view are estimates. Release 1.1 (release_1_1)
is run top_10_eco_1_1, the ECO on the top of release 1.0.1; its partition
is release 1.0.1's, which is run top_08_padded_rebuild, the build of
commit 4783580 from an empty build tree, whose partition figures repeat
release 1.0's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, SS | 0.909 ns, slack >= 0 | sign-off: setup +41.2 ps, hold +9.6 ps, no marker, SIGNOFF PASS | release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst |
| Core clock, top, SS | 0.909 ns, slack >= 0 | sign-off: setup +12.2 ps (SS), hold +14.0 ps (FF), func and shift at SS, TT and FF; port skew 21.4 ps; no router marker; SIGNOFF PASS | release_1_1, runs/top_10_eco_1_1.rst |
| Throughput | 1,000 lines / 1,000 cycles | 1,000 | sign-off bench, release_1_1, runs/top_10_eco_1_1.rst, runs/signoff.csv |
| MBIST, fault-free, all 16 SRAMs | 3,000 cycles | 2,585 (checked exactly, 2,585 or 2,586 by phase) | sign-off bench, release_1_1, runs/top_10_eco_1_1.rst, runs/signoff.csv |
| Snoop response | 4 cycles | 3 (assertion in every run; `make target-snoop`) | testbench, all runs |
| Partition cells | 24,000 (estimate) | 22,527 synthesized | release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst, runs/signoff.csv |
| Top cells of its own | 61,000 (planned, specification section 11.2) | 61,722 synthesized (61,412 in release 1.0.1) | release_1_1, runs/top_10_eco_1_1.rst, runs/signoff.csv |
| Partition utilization | 54% | 53.8% routed (304 rows) | release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst (target check) |
| Partition die | 9,100 um2 | 9,014 um2 | release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst, runs/signoff.csv |
| Top die | 54,500 um2 | 54,430 um2 (275.4 x 197.6 um) | release_1_1, runs/top_10_eco_1_1.rst, runs/signoff.csv; outline in flow/sre_top/pin_order.txt |
| Top aspect | about 1.4:1 | 1.39 | flow/sre_top/pin_order.txt |
| Top channels | 12 um at most | 10.8 um | doc/pin_order.rst |
| SLVT share | 25% per level | partition 0% routed (1 of 24,795 cells), release_1_0_1; top 0.3% routed (230 of 67,820), release_1_1, runs/top_10_eco_1_1.rst | target check |
| Static IR drop, partition share | 0.5% | VDD 0.338%, VSS 0.328% (sign-off) | release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst |
| Static IR drop, top share | 2.5% | VDD 1.717%, VSS 1.960% (sign-off); split with the partition 2.056% and 2.288% of 3% (`make target-ir`) | release_1_1, runs/top_10_eco_1_1.rst |
| Functional SRAM paths | 60 ps setup slack | +385.3 ps routed (estimate) | `make target-sram-paths`, release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst |
| Scan chains | 16 of at most 1,600, within 5% | partition chains 782, 782, 781, 781 (release_1_0_1); top chains 1,502 to 1,505 (spread 0.20%, release_1_1, runs/top_10_eco_1_1.rst); shift simulation of the final netlists passes at both levels | release_1_0_1 and release_1_1 |
| Top clock balance | partition registers within 30 ps of the top's | -0.2 to +8.9 ps at SS, TT and FF; port spread 17.2 ps (SS), 18.1 ps (TT), 21.4 ps (FF) against the own 30 ps (routed, own check) | release_1_1, runs/top_10_eco_1_1.rst |
| Mutants (top) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off, release_1_1, runs/top_10_eco_1_1.rst |
| Mutants (partition) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off, release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst |
| Coverage (top) | 90% lines and branches | 100%, 100% | sign-off, release_1_1, runs/top_10_eco_1_1.rst; CI |
| Coverage (partition) | 90% lines and branches | 100%, 100% | sign-off, release_1_0_1 (4783580), runs/top_08_padded_rebuild.rst; CI |
| Flat timing, both levels | setup and hold met | pass in func and shift at SS and FF: setup +12.2 ps (func SS), hold +7.6 ps (func and shift FF, at u_drain.result_in[3][20] from u_bucket3/drn_result[20]) | release_1_1, runs/top_10_eco_1_1.rst (flat timing against the stated reference) |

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
| `make sim` | Runs `make eco-sim` on the release 1.1 sources, then builds the testbench with Verilator and runs its ten runs on the base's RTL, with the status relation checks of tb/sre_status_checks.sv |
| `make sim-late-sync` | The ten runs with seeds 1 to 8 in a build whose synchronizers may take a changed input one edge late (tb/models/sre_sync.sv, `+late_sync=SEED`); fails on the release 1.0 RTL (runs/cdc_late_sync.rst) |
| `make sim-status-faults` | Each status relation check on a copy of the RTL that breaks it (tests/cases/status_faults), which must report that relation |
| `make sim-drain-faults` | Each drain fault of tests/cases/drain_faults on a copy of the RTL, whose run must fail on the testbench's bound on the first result line (in `make ci`) |
| `make` | Partition through synthesis, scan swap, floorplan, power grid and placement |
| `make BLOCK=sre_bucket layout` | Partition to GDS, abstract and timing views |
| `make top` | Top through placement |
| `make top-layout` | Top to GDS with the partition's GDS merged |
| `ECO_REROUTE=0 make top-layout` | The same, with the ECO stage keeping its threshold swaps on the routed database when misses are left, instead of splitting the loads of the nets that still miss slew and routing those nets again |
| `make check-scan scan-sim top-check-scan top-scan-sim` | Own scan checks and shift simulations of the final netlists |
| `make targets-check flat-timing four-state` | Own checks of the targets that `signoff` does not measure; flat timing first writes the top's standalone SDC of each mode and corner, whose port reference it reads |
| `make flat-timing-fault` | Flat timing on bad inputs, each of which must fail (after `make flat-timing`) |
| `make partition-budgets` | What the top gives each partition pin in flat timing against the partition's own port budgets, setup at SS and hold at FF (after `make flat-timing`); `make partition-budgets-fault` runs it on bad inputs |
| `make route-repair-case route-repair-fault` | The route stage's marker repair on the partition's global route with the stage's edge via stacks, routed in passes 0 to 7 only, whose 32 markers it must clear, and on the same routed database with a VSS shape on M2 over a register's output pin, which must make it fail after its third round (runs/top_08_padded_rebuild.rst) |
| `make handoff` | `make signoff`, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty by corner, netlists, SPEF, standalone SDC and a manifest of both levels in build/handoff, from the builds as they are: the partition and release 1.1's top (`HANDOFF_TOP=build/sre_top` packs the base release's top) |
| `make handoff-sdc-fault` | The standalone SDC check on a copy of one packed SDC with one exception removed, which must fail (after `make handoff-views`) |
| `make eco-src` | Copies rtl/, tb/, tests/ and doc/ to build/eco/src and applies the patches of eco/1.1, failing on any that does not apply exactly; `make eco-src-fault` applies them to a copy with one line of `sre_cdc` changed, which must fail |
| `make eco-sim` | The ten runs on the patched sources with the RTL synchronizer, then with seeds 1 to 8 on the late synchronizer model (`eco-sim-rtl`, `eco-sim-late-sync`) |
| `make eco-sim-status-faults` | Each fault patch of the patched sources, which must be reported by its assertion's name |
| `make eco-patch` | The functional ECO on build/sre_top/6_final.odb through placement, incremental global route and timing report (`ECO_BASE=<folder>` reads the base's 1_synth.v and 6_final.odb from another folder) |
| `make eco-route` | The same patch with the detailed route of the changed nets |
| `make eco-repair eco-final` | The top's timing repair on the ECO's routed database (threshold swaps, then load splits and their reroute), and the final views |
| `make eco-layout` | The ECO to GDS in build/sre_top_eco, with the routed picture of the ECO's area |
| `make eco-checks-layout eco-checks-signed` | The ECO's own checks: scan check, shift simulation and clock check, then (after its sign-off) target checks, flat timing, partition port budgets and four-state simulation |
| `make eco-frozen` | Writes the frozen check's exceptions (signoff/sre_top-eco.frozen.toml) from the patch stage's removed cells |
| `make signoff-eco` | The ECO built on the base top, its simulations, own checks and `signoff run signoff/sre_top-eco.toml --record` |
| `make model` | Runs the Murphi models (outside CI) |
| `make ci` | The continuous-integration checks of both releases (the test command) |
| `make signoff` | Both levels of the base to GDS, then the release 1.1 ECO on the base top, the sign-off with `--record` at each, and every own check: scan checks and shift simulations, clock checks, target checks, flat timing, partition port budgets and four-state simulation (about six hours in run top_12_make_signoff, outside CI). Each level's layout runs at the thread counts of its recorded run (partition 4, detailed route 10; top 6, detailed route 14). At those counts, on one machine, the partition repeated byte for byte in a clean checkout (GDS and SPEF apart from their write date), and so did the top up to its stitch; the top's clock stage, which repeated once from the same input (run top_08_padded_rebuild), differed in a third run by the orientation of one hold buffer (run top_11_clean_checkout); in run top_12_make_signoff every stage of both levels from the top's stitch on, and the ECO's netlist and SPEF, repeated release 1.1 |

The test command is `make ci`, which `.ci/run` calls, and it checks both
releases. On the base release it runs `signoff` with the checks lock, design,
bench, coverage and mutants at both levels and `make sim-drain-faults`, takes
the partition through global placement with the floorplan check, and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist. For release 1.1 it builds the patched sources with `make eco-src`,
which fails when a patch does not apply, runs the same five checks on them
with signoff/sre_top-eco.toml, and runs `make eco-sim`, whose late
synchronizer runs stand in for the sign-off's bench there. A failure in one release's checks does not stop the
other's, and any failure fails `make ci`. On a clean clone with an empty HOME
it took 14.5 minutes (runs/ci_release_1_1.rst).

## Known weaknesses

These were found by reasoning, by probes on copies of the design, or by the
mutant runs, and are not answered by a test.

- The start crossing's rule that the core needs a request seen low after a
  core reset is not observable at the ports. With the shortest specified
  core reset (5 ns) the fabric withdraws the request by 5.0 ns after
  `rst_core_n` falls, and the core's synchronizer shows it low by 6.82 ns,
  one core edge before the core could take it. Removing the rule passes
  every run.
- The retired-beat count decides only when a drain starts, not what it
  reads. A drain is requested only after the stream's last line is
  committed, beats and drain commands take one in-order path into each
  lane, and a drain read gets the same forwarding as an update, so a drain
  that starts early still writes the right lines. The testbench sees the
  count at the result port only through its bound on the first result line
  (the specification, section 3), which the interface leaves free. With
  the count's margin never computed in `sre_drain`, the drains that nothing
  else held back read 6 cycles early, and all ten runs of `make sim`'s
  build failed on the bound (`make sim-drain-faults` runs one of them;
  runs/drain_bound.rst). In a scratch build that printed the distance,
  nine of the ten runs on the tree's RTL had a drain exactly at the bound, and workload's nearest was 5 cycles above it, so
  an early start of 1 cycle is seen only in those nine. The bound is not
  checked for a stream with no lines, which has no return to count from,
  and it cannot show an early start of a drain that another stream's drain
  or init holds back for longer. A count that holds a drain back for good
  is seen, and the drain run requests drains at the wrap of the 8-bit count
  for that reason (top mutant 3). The partition's mutant that resets
  `drn_retired` to 1 (partition 91) survived at release 1.0; with the
  bound, the sign-off's mutant check fails it in the ahb run, whose drain of
  stream 0 showed its first line 6 cycles early.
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
  runs do not load them: listed among the bench files, the bind fails the
  sign-off's design check (bench/inside). The same properties written
  inside `sre_cdc` passed design and bench in a scratch copy and failed the
  bench on a planted fault (runs/cdc_late_sync.rst). In the release 1.1
  sources they are written inside `sre_regs` and `sre_cdc`, and the
  sign-off's bench of signoff/sre_top-eco.toml runs them.
- In release 1.0.1 and earlier (this tree's own RTL), each stream's busy
  level and done toggle cross through separate synchronizers, and busy
  can fall one fabric cycle before the done event is set, where the
  interface states the same cycle. With the testbench's late synchronizer
  model, 73 of 80 runs of `make sim-late-sync` fail on it, first at core
  cycle 139 (drain), and a core reset whose own synchronizer is late lets
  the cleared levels through as a busy fall without EVENT.aborted or as a
  done event (runs/cdc_late_sync.rst). Release 1.1 closes it: its sources
  pass all 80 runs (`make eco-sim`), and its routed top gives SIGNOFF PASS.
- The status relation checks and the late synchronizer model act in
  `make sim`, `make sim-late-sync` and `make sim-status-faults` only. The
  checks are bound into the design, which the sign-off's design check
  rejects, and the sign-off's bench compiled rtl/sre_sync.sv in place of
  the model from `[sim] models`, from the bench's own file list and from an
  `[[extra_bench]]`. The sign-off's help keeps `[sim] models` for delay
  lines, oscillators and own cells, and counts an extra bench for coverage
  and mutants only (runs/cdc_late_sync.rst).
- The exact MBIST time (2,585 or 2,586 cycles) that the testbench checks
  assumes that each synchronizer takes its input at the first edge, and
  that the write takes effect four or more clk_fabric edges after any
  refusal (interface specification, section 10). It
  also rests on the specified clock periods (0.909 and 1.25 ns), at which
  the end's crossing to the fabric takes 4 or 5 core edges. With a slower
  core it can take 3: make sim-one TEST=mbist read 2,584 cycles and failed
  the exact check on the unchanged RTL with TB_PERIOD at 1.1, 1.2 and
  1.3 ns, and passed at 1.0 and 1.15 ns, where the phase fell otherwise.
  With the late synchronizer model the runs took 2,585 to 2,588 cycles,
  and the testbench then allows up to 3 more.
- The top's RTL comparison passes through the check's second reading of the
  RTL, which reshapes arrays as synthesis does (`u_drain.assembly`,
  `u_tracker.entry_line`, `u_tracker.entry_state`); a literal reading by
  name does not match those registers.
- The four-state simulation runs the kit's cell models in zero delay.
- The port budgets hang on the choice of clock reference. Flat timing takes
  it from the top's standalone SDC, the register nearest the mean over the
  top's own registers, as the integration notes state. Measured over the
  registers of both levels instead, the reference in run
  top_07_west_channel was a partition register with an early arrival
  12 ps earlier at FF (283.5 ps), and func hold at FF missed by 0.5 ps at
  u_return.port_data[183]. An SoC whose neighbouring registers are clocked
  earlier than the stated arrival loses that much hold at the return
  port.
- In the top's global route stage, hold repaired to +20 ps fell back to
  -4.6 ps at FF on three direct QN-to-SI wires after legalisation and the
  incremental route (estimate, run top_05_closing); the cause is not
  settled. The routed top read +0.9 ps in sign-off. In runs
  top_06_east_channel and top_07_west_channel, with the exception read from
  placement on, the stage's hold at FF stayed at +9.8 and +8.5 ps. The ECO's hold swaps
  cannot help such a path, since it has no cell but the two flops. The
  ECO's load splits do not repair hold either, so a miss there stops the
  ECO stage.
- Routed slews can exceed the global route stage's estimate on long nets.
  In run top_06_east_channel one buffer's net from the spine into the east
  channel (66 um, eight loads) read 0.397 ns after routing against the
  0.32 ns limit, after a hold repair and reroute that no design repair
  followed. The stage now ends with a design repair; in run
  top_07_west_channel the routed database still had three slew misses (up
  to 354 ps), which the ECO's driver swaps cleared. A miss whose driver is
  already the fastest flavour, or whose slew the wire's resistance sets,
  is split on the routed database: its loads go to buffers placed near
  them, and only the changed nets are routed again. In run
  top_08_padded_rebuild the routed top had 34 slew misses, the driver
  swaps left 28 on one net of 99 loads (up to 338.2 ps), and the splits
  put 18 buffers on the 10 nets over 304 ps and cleared them all. Three
  earlier forms of the ECO, a repair on wire load models or on the
  placement estimate followed by a reroute of every wire, each missed
  once rerouted (runs/top_08_padded_rebuild.rst). The placement estimate
  read the routed slew of nets with more than 40 loads 1.1 to 2.3 times
  too low, and the stages before the ECO still repair on it.
- The route repair has been seen to clear only markers that the router's
  own later passes also clear. On the partition's global route with the
  stage's edge via stacks, stopped after pass 7, its first round cleared
  the 32 markers that the stage's own route clears in pass 8
  (`make route-repair-case`). No marker that stands after all 20 passes,
  such as the two of the top's repeat of release 1.0, has been given to it.
  The ECO stages stop on any marker after their reroute without a repair
  round, since the rounds need a process of their own.
- Hold at the drain's result registers reads less in flat timing than in
  the sign-off, which times the partitions through their Liberty views. In
  release 1.0.1 flat timing read +8.1 ps at FF at
  u_drain.result_in[3][20], from u_bucket3/drn_result[20], where the
  sign-off's worst hold is +14.0 ps over the whole top. Both pass. The
  margin that the partition's views leave for such paths is therefore
  about 6 ps smaller than the sign-off shows.
- Repeat builds were measured stage by stage on one machine only. The
  release 1.0 build and a repeat of its sources on another machine read
  27,016 and 26,774 markers after the top's first detailed route pass, and
  the repeat left two markers where the release had none; their earlier
  stages were not compared. On this machine a clean-checkout build of
  commit 492ce11 parted from release 1.0.1 at the top's clock stage: its
  last `optimize_mirroring` left hold buffer hold12786 unmirrored, where
  the release's mirrored it, at the same HPWL to 0.1 um, with the same
  input database, thread count and tool (runs/top_11_clean_checkout.rst).
  A rebuild of the top can therefore differ from the release from its
  clock tree on, and the cause inside the tool was not found. A later
  make signoff on a machine started afresh repeated release 1.0.1 at every
  stage from the stitch on, and release 1.1's ECO netlist and SPEF
  (runs/top_12_make_signoff.rst), so the mirroring decided alike in three
  of four runs.
- The functional ECO places its new cells with every base cell locked,
  and the register unit has no free sites near its flops. In release 1.1
  the legaliser put many of them in the east channel, 20 to 44 um from
  their loads, and the routed ECO read setup -176.1 ps at SS on 48 paths
  where placement parasitics had read +18.4 ps; threshold swaps and load
  splits on the routed database brought it to +12.1 ps
  (runs/top_10_eco_1_1.rst). A larger change there would need spare
  sites or cells near the register unit, which the base does not hold.
- The ECO's clock trims can only make a routed branch earlier, by
  threshold swaps of its delay buffers, tap and first tree buffer, and they
  stop within 5 ps of the clk_core mean. A branch that routes early cannot
  be delayed without a reroute.
- The global route stage repairs hold on the first global route of the
  clock nets, which it routes before the constraints are read. A probe on
  run top_07_west_channel's databases replayed the stage up to its repair
  (FF, worst -59.1 ps, as the stage read) and traced the buffers. On that
  first route the wire of clock_centre_net to the strip's and east
  channel's first delay buffers took 81.1 and 102.9 ps, against 50.8 and
  53.7 ps on the stage's final routes, so the port registers there looked
  30 to 49 ps later than they end up. The 856 buffers on ret_data into
  u_return.port_data and about 370 others (by the probe's count) are not
  needed on the final routes. About 1,100 more, in this run and the one
  before, come from the step of the hold margin from 15 ps in the clock
  stage to 20 ps here on short scan hops. The database holds 2,506 new
  hold buffers from this stage where its log reports 1,293 (1,667 in
  top_06_east_channel, whose record gives 7); the difference was not
  explained. A probe on the release build's clock and global route
  databases found the same 2,506 new buffers, numbered in one run from
  hold14214 to hold16722 and all BUFx2 but one, while the stage calls the
  hold repair once. Only 99 of them are driven by another new hold
  buffer, so the difference is not chains of buffers that the log counts
  once. The flow was left as it is for release 1.0.
- The clk_fabric mean arrival that the port clock reference is taken
  from (521.1 ps at SS in release_1_0) counts the 16 scan lockup latches
  at their active, falling edge, which reaches them 75 to 86 ps later
  than the rising edge at SS. The own clock check's table of arrivals
  counts rising edges only and reads 519.8 ps for the same 999 pins. A
  probe on the release build's final database at SS compared the two per
  pin, and every other clk_fabric register agreed within 0.001 ps.
- The hand-off check compares each standalone SDC with the project's SDC at
  every port, and inside by the worst slack and the violating and timed
  endpoints of each clock pair and between registers, and by the arcs that
  constants hold off. A lost exception would still pass where its paths
  are neither the worst of their clock pair nor failing, and their
  endpoints are timed through other paths anyway.
