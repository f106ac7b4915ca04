=========================
Juniata-SRE Specification
=========================

1. Design
=========

Juniata-SRE is a near-memory stream reduction engine. One engine sits in each
of the 64 system-cache slices of a server SoC, beside the slice's data arrays,
so that cores can have sums, maxima, minima and histograms of long streams
computed without moving the data to them. Software programs up to four
streams over AHB. The engine fetches each stream's 64-byte lines from the
slice, reduces their 32-bit elements into 64-bit buckets, and at the end of
the stream writes the merged buckets back to the slice as 512-bit lines. What
is seen at the ports and registers, including the function, is given in the
interface specification.

The engine is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C). It has two levels of hierarchy, listed below. The partition is
hardened once and placed four times, and its RTL takes no parameter override
from the top.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 16 26

   * - Level
     - Module
     - Instances
     - Cells
     - Memories
   * - Partition
     - sre_bucket
     - u_bucket0 to u_bucket3 in sre_top
     - 24,000 each
     - 4 fakeregfile_128x64
   * - Top
     - sre_top
     - one
     - 61,000 of its own (section 11.2)
     - none of its own

The engine therefore has about 112,000 placed cells and 16 SRAMs. The cell
counts are estimates (section 11).

1.1 Targets
-----------

The design targets are listed below. Each is a limit of this specification.
Those that the sign-off command measures stand in the sign-off limits with the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target
   * - Core clock
     - 1.1 GHz at SS, 0.63 V, 100 C (section 6)
   * - Throughput
     - One line a cycle, 1,000 lines committed per 1,000 cycles, 70.4 GB/s
   * - Snoop response
     - Within 4 cycles
   * - MBIST
     - A fault-free run over all 16 SRAMs within 3,000 clk_core cycles
   * - SRAM paths
     - 60 ps setup slack on functional paths to and from the SRAM pins, with
       BIST and scan inserted
   * - Partition
     - 54% utilization, routing on M1 to M5
   * - Top
     - Outline about 1.4:1, signals up to M7, plain channels at most 12 um
   * - Threshold voltage
     - At most 25% SLVT cells at each level
   * - Static IR drop
     - 3% per rail in total, with 5 mW per SRAM (section 9)
   * - Scan
     - 16 chains of at most 1,600 flops, balanced within 5%
   * - Port delays
     - As in the interface specification, section 2.1
   * - Clock uncertainty
     - 27 ps for setup and 8 ps for hold, in every mode

1.2 Status
----------

The RTL is frozen, and the south pin order with it. The runs of both levels
through placement, the partition's routing and its sign-off runs called for no
RTL change. A later change to the RTL or to the pin order needs a reason from
a report, a review or a failing test, and is recorded with that reason. Every
figure in this specification is derived from the planned sizes, and none
comes from a run. Figures from runs are kept with the run records, and those
that rest on the typical-only SRAM view are estimates.

2. Units
========

The units and their homes are listed below. Every unit is built at full size
from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 9 14 27

   * - Unit
     - Module
     - Instance
     - Level
     - Clock
     - Main storage
   * - Reset synchronizers
     - sre_reset_sync
     - u_core_reset, u_fabric_reset
     - top
     - own domain
     - two flip-flops each
   * - Register unit
     - sre_regs
     - u_regs
     - top
     - clk_fabric
     - 4 descriptors, status, events, MBIST control
   * - Clock-domain crossing
     - sre_cdc
     - u_cdc
     - top
     - both
     - start, status and MBIST handshakes
   * - Address generator
     - sre_agen
     - u_agen
     - top
     - clk_core
     - descriptor copies, 2-D counters, line address per stream
   * - In-flight tracker
     - sre_tracker
     - u_tracker
     - top
     - clk_core
     - 32 entries of line address, stream and state
   * - Return buffer
     - sre_return
     - u_return
     - top
     - clk_core
     - 8 lines of 512 bits
   * - Dispatch
     - sre_dispatch
     - u_dispatch
     - top
     - clk_core
     - one beat register per partition
   * - Drain and merge
     - sre_drain
     - u_drain
     - top
     - clk_core
     - 4-to-1 reduce, result line
   * - MBIST controller
     - sre_mbist
     - u_mbist
     - top
     - clk_core
     - March sequencer
   * - Bucket partition
     - sre_bucket
     - u_bucket0 to u_bucket3
     - partition
     - clk_core
     - 4 lanes, 4-to-1 lane reduce, retire counter
   * - Lane
     - sre_lane
     - g_lane[L].u_lane
     - partition
     - clk_core, gated
     - pipeline, forwarding registers
   * - SRAM wrapper and collar
     - sre_sram
     - u_sram in each lane
     - partition
     - clk_core, gated
     - fakeregfile_128x64 (u_regfile), BIST muxes and compare

SRAMs, clock gates and synchronizers are instantiated only inside their
wrappers sre_sram, sre_clock_gate, sre_sync and sre_reset_sync.

2.1 Internal interfaces
-----------------------

The main interfaces between the units are listed below. All are in clk_core
except those of the register unit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - From and to
     - Signals
   * - sre_regs and sre_cdc
     - start_request, start_acknowledge, descriptor, mbist_request,
       mbist_acknowledge, core_busy, done_event, mbist_done_event,
       mbist_refused_event, mbist_result, core_reset_seen
   * - sre_cdc and the core
     - start_request_sync, fabric_reset_sync, start_acknowledge_core,
       core_busy_core, done_toggle, mbist_request_sync,
       mbist_acknowledge_core, mbist_done_toggle, mbist_refused_toggle,
       mbist_fail_core
   * - sre_agen to sre_tracker
     - line_valid, line_address[33:0], line_stream, with line_ready back
   * - sre_return and sre_tracker
     - arrival_valid, arrival_tag, with arrival_drop, arrival_stream and
       snoop_drop[31:0] back
   * - sre_return to sre_dispatch
     - head_valid, head_tag, head_stream, head_data, with head_take back
   * - sre_dispatch to the core
     - commit_valid, commit_tag, commit_stream
   * - sre_agen and sre_drain
     - init_request, init_done, drain_request, drain_done
   * - sre_drain to sre_dispatch
     - command_valid, command_init, command_bucket, command_op,
       command_format, with element_dispatched back
   * - sre_dispatch to each partition
     - elem\_* and drn\_* beats (section 7)
   * - Each partition to sre_drain
     - drn_result_valid, drn_result, drn_retired
   * - sre_mbist and the partitions
     - bist\_* commands out, bist_fail back, any_busy and mbist_busy with
       sre_agen

3. Data Flow
============

A started stream goes through five steps.

1. Init. The drain unit sends one init command per bucket of the stream, and
   every lane writes the operation's identity into that bucket.
2. Fetch. sre_agen generates one line address per cycle, round-robin over the
   active streams with reissues first, and sre_tracker gives each request a
   free tag of 32.
3. Return. A returned line is held in sre_return for the snoop window
   (section 4) and is then dispatched as one beat of 16 elements. Element e
   goes to partition e / 4, lane e mod 4. Each partition receives only its own
   128 bits of the line, with the stream's operation, format, bucket base and
   mask beside them.
4. Update. Each lane reads its bucket, applies the operation and writes the
   bucket back (section 5).
5. Drain. When every line of the stream has been committed and every committed
   beat has retired from the lanes, sre_drain reads each bucket from all
   lanes. Each partition reduces its four lanes to one 64-bit value, the top
   reduces the four partitions, and eight results make one 512-bit line on the
   result port.

Each partition counts the beats and init commands that pass its write stage
and reports each one on drn_retired. The drain of a stream starts only when,
for every partition, the retired count has reached the number of beats and
init commands dispatched up to the cycle in which the stream asked for its
drain. The drain is thus ordered by count and never by an idle flag that
lags the pipeline. Element beats and commands never share a cycle at a
partition port, and commands go first.

The wait shows at the result port. A line committed in cycle D is reported
on drn_retired by every partition in cycle D + 7 and counted by sre_drain in
cycle D + 9. When a stream's last line is committed in cycle D, its drain
issues its first read in cycle D + 12 at the earliest, and its first result
line, complete after min(2^K, 8) reads, is valid in cycle D + 29 + min(2^K, 8)
at the earliest. A return sampled at edge R is committed in cycle R + 2 or
later (the interface specification, section 5.2), and the last return of a
stream that drains is always committed, since a dropped line is requested
again. The first result line of a stream whose last return was sampled at
edge R is therefore valid no earlier than cycle R + 31 + min(2^K, 8). A drain
that did not wait for the count would issue its first read in cycle D + 6,
six cycles earlier. The interface specification leaves the time of the result
lines free, so this bound is the design's own.

4. Tracker, Snoop and Return
============================

Each of the 32 tracker entries holds a line address, a stream number, a state
and a mark. Its transitions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - State
     - Event
     - Next state
   * - free
     - Request handshake
     - issued, marked if a snoop compare in the same cycle matches
   * - issued
     - Snoop match
     - issued and marked
   * - issued
     - Return arrives, entry neither marked nor matched in that cycle
     - returned, line written to the buffer
   * - issued
     - Return arrives, entry marked or matched in that cycle
     - reissue, line dropped, credit owed
   * - returned
     - First beat dispatched (commit)
     - free, credit owed
   * - returned
     - Snoop match before the commit
     - reissue, buffered line dropped, credit owed
   * - reissue
     - Snoop match
     - reissue
   * - reissue
     - Reissue handshake
     - issued, mark cleared, or set if a snoop compare in the same cycle
       matches

A snoop is registered at the port, compared with all 32 entries in the next
cycle and answered through a registered response, inside the 4-cycle limit.
The compare acts on each entry's next state, so a request handshake or a
return arrival in the compare cycle is matched as well. Without this a return
and a snoop for its line in the same cycle would leave the line stored while
the response said hit, and a snoop at a reissue handshake would send the tag
twice. The outcome at every offset is given in the interface specification,
section 6.

The snoop window is two cycles, from the edge that samples a return to the
earliest dispatch of its line. A snoop sampled no later than the return
itself is then compared in the return's arrival cycle or earlier, before the
line can leave. A line leaves the set that a snoop can match when its first
beat is dispatched. With four lanes a line is one beat, and a lane count below
four would also need the beats of one line dispatched in consecutive cycles
without a stall between them.

Reissues go ahead of new requests, with the same tag and address, so a tag
never has two requests in flight. Every accepted return gives back one credit
when its buffer slot is no longer needed, whether the line was committed,
dropped from the buffer or dropped on arrival. A return dropped on arrival
holds no slot but has spent a credit, and without its own credit pulse eight
snoop hits on issued tags would leave the slice with no credits and the
engine waiting for returns.

4.1 Protocol models
-------------------

The tracker protocol is checked in two Murphi models, run by rumur through
make model outside CI, at the smallest size at which requests collide. The
message model has two tags and two line addresses and the messages request,
return, snoop, response and credit, and a message that a state does not
expect is an error. The pipeline model follows the tracker and the return
buffer cycle by cycle, with the next-state compare, the buffer, the dispatch
and only the stalls and bypasses stated above. Both check that every issued
line is committed exactly once, that a snoop hit always drops the data that it
answered for, that no data older than a snoop hit is committed, that credits
are conserved, and that there is no deadlock. Each counterexample becomes a
directed test in the testbench.

5. Lane Pipeline
================

Each lane keeps its 128 buckets in one fakeregfile_128x64, a 1R1W register
file with separate rclk and wclk and a 218 ps read in its typical-only timing
view. Each element passes the stages below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Beat register at the partition port. Bucket index and value
       extraction.
   * - L1
     - The index register drives the SRAM read address through the BIST
       collar mux. The read is sampled at the end of L1.
   * - L2
     - SRAM read data is captured in a register with no logic before it. The
       matches against the older writes at distances 2 and 3 are resolved.
   * - L3
     - Forwarding mux (the result register at distance 1, else the L2
       selection), then add, max, min or count into the result register.
   * - L4
     - The result register drives the SRAM write address and data through the
       collar mux. The write completes at the end of L4.

5.1 Forwarding
--------------

Let an element's read be sampled at edge t, the end of its L1. The element d
beats older wrote its result at the end of its own L4, which is edge
t - d + 3. For d of 4 or more that edge lies before t, and the SRAM returns
the new value. For d = 3 the write lands on the same edge as the read, for
which the SRAM defines no result, and for d = 1 and d = 2 the write has not
happened yet. In L2 the element's bucket is compared with the element in L3
(distance 1), the result register (distance 2) and one delayed copy of the
result register with its bucket and valid bit (distance 3). The newest match
wins. The distance-2 or distance-3 value and a one-hot choice of the source
(result register, forwarded value or read data) are registered at the end of
L2. Init writes pass the same registers, so an element that follows an init
of its bucket within three beats sees the identity. Back-to-back updates of
one bucket never stall at any distance.

L3 holds three accumulate units side by side, one on each source, and a
one-hot AND-OR picks the one that the registered choice names. Each unit adds
the low 32 bits and picks the high word among the old high word, one more and
one less, formed beside the low add, since the operand is a 32-bit value
extended to 64 bits. Max and min reuse the low adder for the compare. Each
unit has its own copy of the operand registers. The result register feeds the
distance-1 source of the next element. This accumulate and bypass loop is the
design's only one-cycle loop, and only an adder, the high-word pick and the
final AND-OR sit in it. The collar muxes sit between the pipeline registers
and the SRAM pins and never inside the loop. Every SRAM pin path therefore
starts or ends at a register, which keeps the 60 ps slack on SRAM paths with
BIST and scan inserted.

Drain reads pass the same compares and sources as element updates, so a drain
read directly behind an update of its bucket still returns the updated value.
The drain is also ordered by the retired-beat count (section 3), which the
lane therefore does not depend on.

6. Clocks, Resets and Modes
===========================

The clocks are listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Period, func
     - Period, shift
     - Domain contents
   * - clk_core
     - 0.909 ns (1.1 GHz)
     - 5.0 ns
     - everything but the register unit
   * - clk_fabric
     - 1.25 ns (800 MHz)
     - 5.0 ns
     - sre_regs and the fabric side of sre_cdc

clk_core is the slice clock, a quarter of the DDR5-4400 transfer rate. The
modes are func, in which MBIST also runs, and shift, the scan shift at
200 MHz. Setup is timed at the slow corner and hold at the fast corner, with
5% OCV and the uncertainties of section 1.1.

Each reset pin is asserted asynchronously and released through its own
sre_reset_sync, two flip-flops in its domain. Every other flip-flop has a
synchronous reset or none, so that it can be a scan flop. The partitions take
the raw rst_core_n pin and synchronize it themselves, so a synchronizer that
resolves late releases its partition one clk_core edge after the top. Nothing
reaches a partition port until a start or an MBIST request has been accepted,
so the difference is never seen. Clock gates are enabled while their domain's reset is
asserted, so that the synchronous resets behind them take effect. What each
reset alone does, and the first live cycle of each port after it, is given in
the interface specification, section 12.

6.1 Crossings
-------------

Every crossing uses two-flop synchronizers behind sre_sync. The crossings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Signal
     - Direction
     - Scheme
   * - start_request, start_acknowledge
     - both
     - Four-phase handshake per stream
   * - descriptor
     - fabric to core
     - Held stable while the request is high, copied by the core
   * - core_busy
     - core to fabric
     - Level per stream
   * - done, mbist_done, mbist_refused
     - core to fabric
     - Toggles, edge-detected in the fabric
   * - mbist_request, mbist_acknowledge
     - both
     - Four-phase handshake
   * - mbist_fail
     - core to fabric
     - Held stable from the done toggle until the next request, captured
       when the done event is seen
   * - rst_fabric_n
     - fabric to core
     - Raw pin synchronized in clk_core, used to cancel starts
   * - rst_core_n
     - core to fabric
     - Raw pin synchronized in clk_fabric, stretched into STATUS.core_reset

The descriptor and the MBIST fail vector cross as data qualified by a
synchronized control, and they are stable for at least two cycles of the
receiving clock before they are used. The fabric's edge detectors load their
reference from the synchronized value while the fabric is in reset and while
STATUS.core_reset is 1, so that neither reset can create a done event.

6.2 Start crossing
------------------

A start crosses as a four-phase handshake, with the descriptor registers held
stable while the request is high. The fabric raises a new request only after
the previous acknowledge has been seen low. The core copies the descriptor in
the cycle c0 in which it first accepts the request, reserves the stream and
waits START_WAIT cycles. If the synchronized fabric reset is seen asserted, or
the synchronized request falls, in cycles c0 to c0 + 4, the copy is discarded
and the stream released. Otherwise the core raises the acknowledge and runs
the stream.

The wait covers the fabric reset's own synchronizer. A fabric reset can touch
the descriptor only at a clk_fabric edge after its assertion. If the copy at
c0 could have caught such a change, the reset was asserted before c0, so the
core's synchronizer holds it by c0 + 2, or by c0 + 3 when its first flop went
metastable. Both lie inside the window. Copying first and checking afterwards
closes the gap of one or two cycles that a wait before the copy leaves open.

After a core reset the core accepts a start only when it has seen the request
low. The fabric withdraws every pending request when it sees the core reset,
and it ignores START and MBIST_CTRL writes while STATUS.core_reset is 1. Eight
clk_fabric cycles (10 ns) of stretch are more than the core's release and one
pass of the withdrawn request through its synchronizer, about five clk_core
cycles (4.5 ns), so a START written after STATUS.core_reset falls is taken as
usual. A start for a busy stream, or for a stream whose bucket range overlaps
a busy stream, waits in the core without touching the running copy, and
STATUS.busy is reloaded from the core's busy levels after a fabric reset.

6.3 Clock trees
---------------

The partition's tree is built by the tree builder from its clock pin, with a
BUFx16f at the root and BUFx12 buffers below it. Each register file gets a
buffer of its own, fed at the depth of its lane's flip-flops. The partition's
slow timing view places its registers 229 ps behind the clock pin, midway
between its earliest and latest register.

The top's clk_core tree is planned from the east clock pin as follows.

==================  ==========================================================
Branch              Buffers and sinks
==================  ==========================================================
Trunk               One buffer beside the east pin, one at the spine's centre
                    at the pin's height, 135 um along the channel
Strip               A tap below the spine's centre, and the tree that the tree
                    builder grows from it over the port registers of the
                    south strip
East channel        A tap at the centre of the clk_core registers in the
                    channel east of the spine, and the tree grown from it
West channel        A tap at the centre of the clk_core registers in the
                    channel west of the spine, and the tree grown from it
Spine               A tap beside the spine's centre, and the tree grown from it
                    over every other clk_core register of the top
Partitions          One buffer midway between the four partitions' clock pins,
                    one level with each pair, and one beside each pin
==================  ==========================================================

The partition branch is symmetric about the spine's centre line and about the
midpoint of the pins, so its four leaves match by construction. The strip and
the spine get trees of their own because the port budgets count from the mean
register arrival, and the port registers lie along the whole 275 um of the
strip. The east channel gets its own because on the spine's tree its
registers came last, on branches that ran from the spine's centre south
towards the strip and back north into the channel: the return data port
registers there were clocked up to 55 ps after the mean (run
top_05_closing). The channel ends at the east clock pins, so the trunk
already passes it. The west channel's 696 registers of the return buffer
hung on the spine's tree by leaves up to 80 um from their parents, so at
FF, where such wires shrink less than the cells, u_return.port_data[141] at
the channel's west end was clocked 32.4 ps after the top's mean (run
top_06_east_channel). Its five clk_fabric registers stand beside the spine
and stay on the spine's clk_fabric tap.

clk_fabric has one buffer beside its east pin, which feeds a tap at the
spine's centre and a tap at the centre of the clk_fabric registers in the
east channel, each with a tree of its own.

The branches are then balanced at the slow corner against a fixed target,
the latest branch as the trees came out. A BUFx4 delay buffer at a time goes
ahead of the first buffer of an earlier branch until its mean register
latency (for the partitions, pin latency plus the view's 229 ps) is within
5 ps of the target; a branch that ends more than 5 ps after it has its own
delay buffers moved one threshold flavour faster, one at a time. The two
clk_fabric branches are balanced to the later of them in the same way, and
clk_fabric as a whole is then delayed at its pin buffer to the mean of
clk_core. In shift one tester clock drives both pins, so the crossings
between the two domains are timed for hold in shift, and a tree 300 ps
shorter than the other would fail them. The implementation flow therefore
keeps hold on the crossings in functional mode as well and repairs them
there, except where they end at a scan flop's D pin, which shift does not
capture.

The routed branches do not keep the balance that placement parasitics
gave. In run top_06_east_channel the strip's and the east channel's
registers came 58 and 57 ps later at SS than the clock stage's estimate,
and the spine's 34 ps, so the strip's port registers lay up to 33.5 ps from
the clk_core mean. Global-route parasitics and the platform's correlated
clock wire values did not predict these offsets either. The ECO therefore
trims the clk_core branches on the extracted routes at SS: a branch whose
mean lies more than 5 ps after the clk_core mean gets its delay buffers,
then its tap, then the first buffer of its tree, one threshold flavour
faster, one step at a time, while setup and hold stay within their guards.
A threshold swap keeps the cell's footprint and pins, so the routes
stand.

7. Partition Ports and Budgets
==============================

The partition's ports are listed below for LANES = 4. The partition has no
stream number port, because op, format, base and mask travel with every
beat.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Group
     - Signals
     - Dir
     - Pins
   * - Elements
     - elem_valid, elem_op[1:0], elem_format[3:0], elem_base[6:0],
       elem_mask[3:0], elem_data[127:0]
     - in
     - 146
   * - Drain commands
     - drn_valid, drn_init, drn_bucket[6:0], drn_op[1:0], drn_format[3:0]
     - in
     - 15
   * - Drain results
     - drn_result_valid, drn_result[63:0], drn_retired
     - out
     - 66
   * - BIST
     - bist_en, bist_write, bist_read, bist_addr[6:0], bist_invert,
       bist_checker, bist_clear
     - in
     - 13
   * - BIST results
     - bist_fail[3:0]
     - out
     - 4
   * - Clock, reset and test
     - clk_core, rst_core_n, scan_en, test_mode, scan_in[3:0]
     - in
     - 8
   * - Scan out
     - scan_out[3:0]
     - out
     - 4

The partition has 256 pins on its east edge, which faces the spine in both
orientations. Every input goes to a port register first, and
every output comes from a register. With a register on both sides of every
partition port, a path across the boundary is split as 60% of the period
outside the partition and 40% inside. At 0.909 ns that gives 545 ps from the
top's register to the partition pin and 364 ps from the pin to the
partition's register, and the same split in the other direction. The 545 ps
cover the top's clock-to-output, the spine wires and their repeaters, and the
364 ps cover the partition's input buffering and the setup of its port
register.

The top's clock tree is balanced to the partition's own insertion delay,
because a lag of 85 ps between the two at a registered boundary input fails
hold at the fast corner. The split is proved by flat timing with both levels'
extracted parasitics.

8. Floorplan
============

8.1 Partition
-------------

The partition is about 100 x 81 um, which is 300 rows of 0.27 um. Its area is
derived below from the planned cells. The scan flop is SDFHx1 (0.3645 um2),
the average of the other cells is taken as 0.09 um2 because the platform bars
the xp cells, and each SRAM is 8.36 x 33.6 um.

=======================================  ==========
Item                                     Area (um2)
=======================================  ==========
3,000 scan flops at 0.3645 um2           1,094
21,000 other cells at 0.09 um2           1,890
Tap cells                                70
4 SRAMs at 281 um2                       1,124
Sum                                      4,178
Core needed at 54%                       7,737
Core of 100 x 81 um                      8,100
=======================================  ==========

The estimate fills 51.6% of the 8,100 um2 core, and the remaining 2.4 points
up to 54% hold the clock tree and repair cells. The outline is set again from
the first scan netlist.

The outline was set once more from the routed layout of the 300-row core,
whose cells, taps and register files took 4,423 um2, 54.6% of it. At 54%
they need 8,191 um2, so the core has 304 rows (100.0 x 82.1 um, 8,209 um2,
53.9%), and the die is 104.3 x 86.4 um (9,014 um2, within the 9,100 um2 of
the sign-off limits). A 305th row would move the top's north partitions up
by one more step of their 2.16 um grid and take the top over its area limit.

The four lanes are columns of 25 um, and each SRAM stands at the south end of
its column. The SRAMs block M1 to M4, and M5 runs north and south, so no
layer of the partition crosses an SRAM from east to west. The SRAMs therefore
stand in back-to-back pairs: lane 0's at the west edge of its column, mirrored
so that its M4 pins face east, and lane 1's at the east edge of its column,
unmirrored, with its pins facing west. Lanes 2 and 3 repeat the pattern. Each
pair of lanes shares the 31 um between its two SRAMs, and no lane has an SRAM
between its logic and its own SRAM's pins. The port registers, the element
dispatch and the lane reduce are on the east edge, where the ports are, and
the ports begin north of lane 3's SRAM. The partition routes on M1 to M5.

8.2 Top
-------

The top is 275.4 x 197.6 um (1.39:1, 54,430 um2). Its width holds two
partitions of 104.3 um (their die, with their own 2.16 um margin ring) and
the 64 um spine, and its height holds the 11.9 um south strip, two partitions
of 86.4 um and the 10.8 um channel between them. The partitions' origins lie
on a 2.16 um grid in y, where rows and the M2 and M4 tracks repeat. The rest is edge margin. The plan's 52 um
spine gave a die of 263 x 194 um (1.35:1). The top's own cells, about four
times the estimate below, took 61.5% of the area the partitions leave free,
its 4.32 um density bins in the spine averaged 65% with a peak of 81%, and the
placer raised its density target from 0.70 to 0.84, so the spine was widened (the design review, section 5). The partitions are placed
as listed below, in mirrored pairs, so that every partition's ports face the
spine.

==========  ==========  ===========
Instance    Place       Orientation
==========  ==========  ===========
u_bucket0   west south  R0
u_bucket1   west north  R0
u_bucket2   east south  MY
u_bucket3   east north  MY
==========  ==========  ===========

One partition netlist serves both orientations. It is timed and routed once,
the MY copies are placed on the track grid, and flat timing covers both.

The spine runs from the south edge to the north edge between the two columns.
It holds, from south to north, the tracker and snoop logic, the return
buffer, dispatch, drain and merge, and the MBIST controller, and it carries
both wide buses. Its width follows from its flops. The top's own cells are
about 9,700 scan flops (section 11) at 0.3645 um2 and 6,300 other cells at
0.09 um2, about 4,100 um2 together. Above the strip a 52 um spine offers
about 9,050 um2, so by this estimate the spine would be about 45% full before
clock and repair cells. The synthesized top has 11,530 flip-flops and about
61,000 cells of about 8,800 um2 after the scan swap, which is why the spine is
64 um.

The south strip runs along the whole south edge under the partitions and holds
the port buffers and port registers of the wide interfaces, about 1,160 flops
(420 um2) in 3,120 um2. The register unit, about 900 flops, sits in the east
end of the channel, and the AHB, clock, reset and test pins sit on the east
edge at the channel's height. The top routes signals on M1 to M7 and crosses
the partitions on M6 and M7.

8.3 Pin order
-------------

All wide interfaces, 1,163 pins, are on the south edge, and the AHB, clock,
reset and test pins, 133 pins, are on the east edge. The narrow interfaces
(request, snoop, and the return and result control) sit under the spine. The
return data and the result data spread to either side in element order, so
that the data of partitions 0 and 1 lies west of the spine and that of
partitions 2 and 3 east of it, and each partition's 128 bits are registered in
the south strip before they climb the spine. The south pin order is kept in
its own table, written by the team in the order of the abutting slice
pipeline, and is frozen with the RTL (section 1.2).

9. Power
========

The partition's grid is M1 and M2 rails with M5 strap pairs every 3.312 um,
which are also its supply pins, and the SRAMs' M4 supply pins are strapped by
M5. The rails end at each SRAM's keep-out, so the straps are set so that no
rail end lies more than 1 um from a strap. The strap pair 3.6 um inside the
partition's east edge has no via stack to the rails north of lane 3's SRAM,
where the port registers and the port pins' M4 routes fill the rows. Those
rails are fed by the pair at the edge and by the pair 7 um in. The top adds M6
and M7 straps over everything, and M8 and M9 straps fed from the slice's grid
at the points listed in its configuration. The top's rails are fed by M5
strap pairs every 4.32 um, which stop 0.54 um from each partition, half the
cells' keep-out, so that the last rail below a partition also gets its via
stack. Every rail of the top's own rows therefore has a strap of each net
within 4.32 um, in the strip and the channel as in the spine.

The static IR drop limit is 3% per rail in total, with 5 mW per SRAM. The
drops of the two levels add, so the limit is shared as 0.5% for the partition
and 2.5% for the top. At 0.63 V that is 3.2 mV and 15.8 mV of the 18.9 mV per
rail. The partition is fed along its M5 pins and its drop is estimated near
0.2%. The top carries about 3 W/mm2, about 145 mW over its 0.048 mm2, and
takes the larger share.

10. Test
========

10.1 Scan
---------

Scan uses ASAP7 SDFH flops, swapped in by an odb script. Each partition has
four chains. Each of the 16 top chains is one partition chain followed by one
sixteenth of the top's own flops. With about 3,000 flops per partition and
9,700 at the top, a chain holds about 750 + 606 = 1,356 flops, under the limit
of 1,600. The partition's chains differ by at most one flop and so do the top
shares, so two chains differ by at most two flops, far inside 5%. A chain
changes clock domain at most once, through a lockup latch, and never ends on a
synchronizer's first stage. Clock gates are kit ICGs with their test enable
on scan_en.

10.2 MBIST
----------

The MBIST controller runs March C- with two backgrounds on all 16 SRAMs in
parallel at clk_core. Every read and every write has its own cycle and is
never overlapped with another access. The elements of one background b are
listed below.

=======  ==========  ============  ======
Element  Order       Operations    Cycles
=======  ==========  ============  ======
M0       ascending   w b           128
M1       ascending   r b, w ~b     256
M2       ascending   r ~b, w b     256
M3       descending  r b, w ~b     256
M4       descending  r ~b, w b     256
M5       ascending   r b           128
=======  ==========  ============  ======

One background takes 10 x 128 = 1,280 cycles. The backgrounds are solid
(b = 0) and a checkerboard that alternates by address (0x5555_5555_5555_5555
at even addresses and 0xAAAA_AAAA_AAAA_AAAA at odd ones). The two take
2 x 10 x 128 = 2,560 cycles. Of the 3,000-cycle limit this leaves 440 cycles
for the latency, of which a run uses 25 or 26. The request spends 2 cycles in
its synchronizer and 3 more while the controller takes it, checks for busy
streams and clears the fail bits. After the last March cycle the controller
waits a fixed FAIL_LATENCY of 16 cycles before it flips the done toggle. The
wait covers its own broadcast and fail registers and up to 14 cycles in the
partition, and the RTL's path from the last read command to the capture of
its fail bit takes 8 of the 16. The toggle reaches EVENT at the fourth
clk_fabric edge, 4 or 5 clk_core cycles later.

The collar compares every read with the expected word and keeps a sticky fail
bit per SRAM until the next run. The controller broadcasts its commands
through registers to the partitions, and each partition returns bist_fail per
lane.

11. Throughput and Size
=======================

11.1 Throughput
---------------

With LANES = 4 a line of 16 elements is one beat, and the engine commits one
line per cycle, 64 B x 1.1 GHz = 70.4 GB/s. This needs one request per cycle
from sre_agen, one return per cycle from the slice, one commit per cycle, and
lanes that never stall, which the forwarding of section 5 provides.

A tag is held from its handshake until its line is committed. With a slice
latency of L cycles from handshake to return, the return buffer's two-cycle
window and about two cycles to hand the freed tag to a new request, a tag is
busy for about L + 4 cycles. At one request per cycle the 32 tags therefore
cover a slice latency of about 28 cycles, and the slice answers in about 20.

A credit goes round a shorter loop. A pulse sampled at edge P lets the slice
send a return sampled at P + 1 or P + 2, as the slice answers a credit within
one or two cycles. The line arrives one cycle later, is committed two cycles
after the return is sampled, and its pulse is driven two cycles after the
commit. The round trip is therefore 5 to 6 cycles, and the 8 credits sustain
one line per cycle with 2 to 3 to spare, which absorb commits delayed by the
buffer's oldest-first order. Init and drain stall commits for up to 128
cycles, and the return port then waits for credits, so those windows lie
outside the throughput measurement.

11.2 Size
---------

The partition is estimated at 24,000 cells, about 3,000 scan flops and 21,000
other cells, and the top at 16,000 cells of its own, including about 9,700
flops. The top's flops are estimated below from the widths of its registers.

=================================================  =====
Group                                              Flops
=================================================  =====
Return port register                               518
Return buffer, 8 lines with tag and stream         4,152
Result output register                             553
Request and snoop port registers                   89
Tracker, 32 entries                                1,248
Dispatch beat registers, 4 partitions              644
Descriptors in the register unit and core copies   1,632
Address generator counters                         400
=================================================  =====

These groups come to about 9,240 flops, and the drain and merge, the MBIST
controller, the crossings and the status take the rest.

The first synthesis of the top gave about 61,000 cells of its own, with
11,530 flip-flops, against the first estimate of 16,000. The return buffer,
the result register, the tracker and the descriptors alone hold about 11,000
flip-flops, and each scan flop comes with its share of the multiplexers,
comparators and enables around it, which the first estimate did not count.
The planned size of the top is therefore 61,000 cells. The sign-off limits
set each level's cell ceiling at twice its planned size, 48,000 for the
partition and 122,000 for the top.

The lane count is the package constant sre_pkg::LANES. It may lie from 2 to
4, and it is set once after the first synthesis to the value that comes
nearest the planned partition size. A count below 4 sends a line in two
beats, which halves the throughput and the SRAM count, and 3 lanes cost more
area than 2 for the same throughput. Only 4 meets every target, and LANES = 4
is the value in use.

12. Verification
================

The testbench sre_top_tb is self-checking and is written from the interface
specification, independently of the RTL. Its runs are selected by the plusarg
+test=NAME and are listed below. Together they take under 40 seconds, and
each has a watchdog. Every run also asserts that each snoop is answered
within 4 cycles and that the first result line of each stream with lines is
valid no earlier than section 3 gives, and carries the clock checks of the
register-file model and the crossing assertions described after the table.
The bound on the first result line is the design's (section 3), since the
interface leaves the time of the result lines free.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Sustained full rate, FIGURE lines_per_kcycle, activity for power
   * - ops
     - The four operations, signed and unsigned, K = 0 and keyed, masks,
       negative strides, a stream with no lines
   * - distance
     - One bucket at distances 1 to 4, with gaps, and with two and three
       round-robin streams
   * - snoop
     - Snoops at every offset from a handshake, a return and a dispatch, more
       snoop hits on issued tags than credits, two entries on one line
   * - drain
     - Drains of each stream requested with 256n - 1, 256n and 256n + 1
       beats and init commands dispatched since the reset, one-line and
       straggler streams, result back-pressure, overlapping bucket ranges
       held, start of a busy stream held
   * - core_reset
     - 27 core resets: in mid-traffic, during a drain, at 24 points of a
       start handshake and during MBIST, with an access in the first live
       cycle. STATUS is read in every clk_fabric cycle until core_reset
       rises. In that read busy, pending and mbist_busy must be 0, and the
       read before must still show the active stream or run. After 25 of the
       releases, START writes and STATUS reads alternate until a start is
       taken. Each read must show pending[s] exactly when core_reset reads 0,
       and the start taken must run to its done event.
   * - fabric_reset
     - Fabric reset at each phase of a start handshake, including the late
       window, and in mid-stream with the busy reload
   * - mbist
     - Fault-free run with FIGURE mbist_cycles, held to the exact run time
       of the interface specification, section 10, refusal while streams
       run, start held while MBIST runs, MBIST_CTRL written in the transfer
       after START and refused, MBIST requests next to a fabric reset
   * - mbist_fault
     - A stuck-at fault in each of the 16 SRAMs, reported per instance, a
       coupling fault between neighbouring words, and neighbourhood faults in
       all 16 SRAMs at word 126 and in a random set at a random word, for
       which MBIST_RESULT must equal the set. Each timed run starts after 0
       to 7 idle clk_fabric cycles in turn and must take one of the two
       exact run times, and both must occur. A final run continues through
       a fabric reset.
   * - ahb
     - Register map, reset values, ERROR responses, W1C and the interrupt. A
       read in the transfer directly after a write to the same register, for
       IRQ_ENABLE, the nine descriptor registers of each stream, ID, STATUS,
       MBIST_CTRL, START and a W1C write to EVENT

The testbench's model of the register file has the LEF's pins. For a read of
a word that is written on the same edge it returns the old word inverted, so
that a missing bypass shows as a wrong result. Its fault settings inject a
stuck-at bit or a coupling fault into one chosen instance, or a neighbourhood
fault into any set of instances. A neighbourhood fault inverts one cell on a
read while its four neighbours (the same bit of the words above and below and
the bits beside it in its own word) all hold its complement. Only the last
March element of the checkerboard background creates that pattern, and at
word 126 the failing read is the last but one of the run, so the test also
covers the controller's wait for the fail bits.

The model also checks the gated clock of its lane. More than 24 edges in a
row without a read or a write, outside a core reset, fail the run, because the
gate has then stayed open on an idle lane. The longest idle stretch of a
working lane is 20 edges, in the wait at the end of an MBIST run. While
rst_core_n is low the testbench requires the opposite. Every register file
must see its clock at each clk_core edge, except the first, because clock
gates are enabled during reset (section 6).

The module sre_cdc_checks is bound into sre_cdc and holds two assertions on
the data that crosses quasi-statically (section 6.1). descriptor_held_in_start
requires that a stream's descriptor does not change at a clk_fabric edge
while its start request is high. fail_vector_held_in_done requires that the
MBIST fail vector does not change at a clk_core edge while its done toggle is
in flight, from the flip until the fabric's edge detector holds the new
level. Edges taken in a fabric reset, and in a core reset respectively, are
not checked, because each reset clears the data and its qualifier together
and the start is then cancelled or the done edge masked.

The module sre_status_checks is bound into sre_top and compares, at every
clk_fabric edge, the register state that reads of STATUS, EVENT and
MBIST_RESULT return before and after that edge. Each relation that the
interface specification ties to one cycle or to an order (sections 8.2, 9,
10 and 12.1) is a check of its own, and a failure names the relation, the
stream and the core cycle of the edge that broke it. The relations are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Relation
     - Rule
   * - busy_falls_with_done
     - STATUS.busy[s] falls only in the cycle in which EVENT.done[s] is set
       or STATUS.core_reset rises
   * - done_clears_busy
     - EVENT.done[s] is set only while STATUS.busy[s] is 1, and busy is 0
       after it unless a new acknowledge is seen in the same cycle
   * - busy_rises_by_acknowledge
     - STATUS.busy[s] rises only while STATUS.pending[s] is 1
   * - pending_falls_with_busy
     - When STATUS.pending[s] falls at the acknowledge, STATUS.busy[s] is 1
   * - mbist_busy_falls_with_event
     - STATUS.mbist_busy falls only in the cycle in which EVENT.mbist_done or
       EVENT.mbist_refused is set
   * - mbist_done_clears_busy, mbist_refused_clears_busy
     - Either event is set only while STATUS.mbist_busy is 1 and clears it
       in the same cycle
   * - mbist_done_or_refused
     - The two MBIST events are never set in the same cycle
   * - mbist_result_with_done
     - MBIST_RESULT changes only in the cycle in which EVENT.mbist_done is
       set, or when a taken MBIST_CTRL write clears it
   * - core_reset_aborts
     - In the cycle in which STATUS.core_reset rises, EVENT.aborted[s] is set
       for every stream that was busy or pending
   * - core_reset_refuses_mbist
     - In that cycle EVENT.mbist_refused is set if STATUS.mbist_busy was 1
   * - aborted_at_core_reset
     - EVENT.aborted[s] is set only in that cycle
   * - core_reset_clears_status
     - While STATUS.core_reset is 1, busy, pending and mbist_busy are 0
   * - no_done_from_core_reset
     - EVENT.done and EVENT.mbist_done are never set while STATUS.core_reset
       is 1, nor on an idle stream just before it rises

After a fabric reset, busy may follow the core's levels up to E3 + 4, and
one MBIST event of a run or request that the reset cut may arrive while
STATUS.mbist_busy is 0. A fall of busy with no event is judged up to four
cycles later, so that a done or a core reset that follows names the
relation. make sim-status-faults breaks each relation in a copy of the RTL
(the patches in tests/cases/status_faults) and requires its run to report
that relation.

Simulation takes every synchronizer's input at the first edge, so the
crossings' own timing is not exercised by the runs above. The testbench's
model tb/models/sre_sync.sv replaces sre_sync in the build of make
sim-late-sync alone and acts as the RTL without +late_sync. With
+late_sync=SEED each bit whose input differs from its first stage is held
back at that edge with a chance of 50% (+late_sync_percent), as a first
stage that resolves to the old value, and is taken at the next edge. The
MBIST run time may then be up to 3 core cycles longer (section 10 of the
interface specification), and the reach of the fabric reset sweeps is
printed instead of required.

Beside the testbench, the Murphi models of section 4.1, a four-state reset
simulation, a scan shift simulation through every chain and flat timing
across both levels complete the checks.

13. Decisions and Open Points
=============================

The points below were decided beyond the architecture as first planned, or
change it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Decision
     - Reason
   * - No stream number port on the partition
     - Op, format, base and mask travel with every beat.
   * - Per-stream ELEM_MASK register, reset to all ones
     - Lets a stream reduce a subset of the 16 elements of each line.
   * - Snoop compare on next state, window of 2 cycles from the port sample
       to the earliest dispatch
     - A snoop sampled with or before a return is compared before the line
       can leave.
   * - A credit for every freed slot, including returns dropped on arrival
     - Keeps the credits conserved under snoop hits.
   * - Drain ordered by retired count
     - An idle flag lags the pipeline by two registers.
   * - Descriptor copied at the first acceptance, then START_WAIT = 4 cycles
       with cancel on a fabric reset or a falling request
     - A wait before the copy misses a reset seen by only the first
       synchronizer flop.
   * - A start of a busy stream is held, and STATUS.busy is reloaded after a
       fabric reset
     - A restart must never replace a running stream's descriptor.
   * - A start is held while a busy stream's bucket range overlaps
     - Two streams never share a bucket, so init and drain need no ordering
       against other streams.
   * - Pending starts withdrawn on a core reset, and a start accepted only
       after its request has been seen low
     - A stream reported as aborted never restarts by itself.
   * - MBIST refused while a stream is busy or a start is pending, and starts
       held during a run
     - The SRAMs serve either streams or the test, never both.
   * - MBIST refused during a run, which a request can meet only after a
       fabric reset
     - The run in progress completes and reports once.
   * - MBIST reads and writes in separate cycles, checkerboard alternating by
       address
     - Overlapped accesses and a per-word checkerboard miss coupling faults
       that March C- must find. The cost is 2,560 cycles instead of 1,544.
   * - An event wins over a W1C write at the same edge, and a read after a
       write returns the written value
     - No event is lost, and software sees its own writes.

   * - The partition's outline of 100 x 81 um is kept after the first scan
       netlist
     - The cells, taps and SRAMs filled 50.4% of its core at that netlist,
       which leaves room for the clock tree and repair below 54%.
   * - test_mode reaches no logic
     - Shift needs only scan_en, which is also the clock gates' test enable,
       and the chains avoid the reset synchronizers, so no test bypass is
       needed. The port stays for the slice's test controller.

The following point remains open.

- The figures of section 1.1 are confirmed by the runs, and until then the
  derivations above stand for them.
