===================================
Juniata-SRE Interface Specification
===================================

1. Design
=========

Juniata-SRE is a stream reduction engine placed beside the data arrays of one
system-cache slice. Software programs up to four streams through an AHB-Lite
register port. For each stream the engine requests 64-byte lines from the
slice, reduces their 32-bit elements into 64-bit buckets and, when the stream
ends, writes the buckets back to the slice as 512-bit result lines. This
document gives what is seen at the engine's ports and registers, fully enough
to verify the engine from them. The design behind the ports is described in
the specification.

The engine has two asynchronous clock domains. The slice ports (request,
return, snoop and result) are timed by clk_core, and the register port by
clk_fabric. The clock periods and modes are given in the specification,
section 6. The relations of this specification hold while three clk_fabric
periods are no longer than five clk_core periods. Counts that convert
clk_fabric edges into clk_core cycles, such as the MBIST run time, hold at the
specified periods.

1.1 Timing conventions
----------------------

The rising edges of each clock are numbered. Cycle n is the clock period that
ends at edge n. A signal is sampled at edge n when the receiving flip-flop
captures it at that edge, so a value that one side drives in cycle n is
sampled by the other side at edge n. A handshake takes place at edge n when
valid and ready are both 1 at edge n. Cycle counts are in clk_core cycles
unless stated otherwise. Latencies between the clock domains hold when each
synchronizer takes its input at the first edge after it changes. One that
resolves a metastable input late adds one cycle of its own clock.

2. Ports
========

The top-level module is sre_top. Its ports are listed below, with directions
as seen by the engine.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock
   * - clk_fabric
     - in
     - 1
     -
     - Fabric clock
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low (section 12)
   * - rst_fabric_n
     - in
     - 1
     - async
     - Fabric reset, active low (section 12)
   * - req_valid
     - out
     - 1
     - clk_core
     - Line request valid
   * - req_ready
     - in
     - 1
     - clk_core
     - Slice accepts the request
   * - req_addr
     - out
     - 40
     - clk_core
     - Byte address of the requested line, bits 5:0 are 0
   * - req_tag
     - out
     - 5
     - clk_core
     - Tag of the request
   * - ret_valid
     - in
     - 1
     - clk_core
     - Returned line valid
   * - ret_tag
     - in
     - 5
     - clk_core
     - Tag of the returned line
   * - ret_data
     - in
     - 512
     - clk_core
     - Line data, element e in bits 32e+31:32e
   * - ret_credit
     - out
     - 1
     - clk_core
     - Return credit, one for each cycle at 1
   * - snp_valid
     - in
     - 1
     - clk_core
     - Snoop valid
   * - snp_addr
     - in
     - 40
     - clk_core
     - Snooped byte address, bits 39:6 are compared
   * - snp_resp_valid
     - out
     - 1
     - clk_core
     - Snoop response valid
   * - snp_resp_hit
     - out
     - 1
     - clk_core
     - Snoop hit, meaningful while snp_resp_valid is 1
   * - res_valid
     - out
     - 1
     - clk_core
     - Result line valid
   * - res_ready
     - in
     - 1
     - clk_core
     - Slice accepts the result line
   * - res_addr
     - out
     - 40
     - clk_core
     - Byte address of the result line, bits 5:0 are 0
   * - res_data
     - out
     - 512
     - clk_core
     - Result line, slot s in bits 64s+63:64s
   * - ahb_hsel
     - in
     - 1
     - clk_fabric
     - Slave select
   * - ahb_haddr
     - in
     - 12
     - clk_fabric
     - Byte address
   * - ahb_htrans
     - in
     - 2
     - clk_fabric
     - Transfer type
   * - ahb_hwrite
     - in
     - 1
     - clk_fabric
     - Write when 1
   * - ahb_hsize
     - in
     - 3
     - clk_fabric
     - Transfer size, only 2 (word) is legal
   * - ahb_hburst
     - in
     - 3
     - clk_fabric
     - Ignored
   * - ahb_hprot
     - in
     - 4
     - clk_fabric
     - Ignored
   * - ahb_hmastlock
     - in
     - 1
     - clk_fabric
     - Ignored
   * - ahb_hready
     - in
     - 1
     - clk_fabric
     - Bus ready, the previous transfer ends
   * - ahb_hwdata
     - in
     - 32
     - clk_fabric
     - Write data
   * - ahb_hreadyout
     - out
     - 1
     - clk_fabric
     - Transfer done
   * - ahb_hresp
     - out
     - 1
     - clk_fabric
     - 1 for an ERROR response
   * - ahb_hrdata
     - out
     - 32
     - clk_fabric
     - Read data
   * - ahb_irq
     - out
     - 1
     - clk_fabric
     - Interrupt, active high (section 8)
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - 0 in functional mode, 1 for the whole of a scan test
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs

In functional mode, MBIST included, scan_en, test_mode and scan_in are held at
0. The RTL drives scan_out to 0, and the chains exist only in the netlist
after scan insertion.

2.1 Port timing
---------------

Every output but ahb_hrdata is driven directly by a flip-flop. ahb_hrdata is
a read multiplexer in the data phase, selected by registers loaded in the
address phase. Every input goes to a flip-flop before any other logic, with
two exceptions. The AHB address and control inputs are sampled by the
address-phase registers, and req_ready and res_ready also decide whether the
request and result output registers hold, so they pass through a little logic
before a flip-flop.

The delays outside the engine are given below for functional mode. An input
delay is the time after the launching edge at which the input is valid at the
engine's pin, and an output delay is the time that the receiver needs after
the engine's pin before its capturing edge. The minimum delay is 0 for every
port.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - Request
     - req\_*
     - 355 ps
     - 355 ps
   * - Return
     - ret\_*
     - 355 ps
     - 355 ps
   * - Result
     - res\_*
     - 355 ps
     - 355 ps
   * - Snoop
     - snp\_*
     - 400 ps
     - 400 ps
   * - Register port
     - ahb\_*
     - 625 ps
     - 625 ps

3. Stream function
==================

A stream is described by the fields below, which software writes into the
stream's registers (section 8).

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - base
     - 40
     - Byte address of the first line
   * - stride0
     - 32
     - Inner byte stride, two's complement
   * - stride1
     - 32
     - Outer byte stride, two's complement
   * - count0
     - 16
     - Inner line count
   * - count1
     - 16
     - Outer line count
   * - op
     - 2
     - Operation (section 3.3)
   * - format
     - 4
     - Bit 3 signed, bits 2:0 key width K
   * - bucket_base
     - 7
     - First bucket of the stream
   * - result
     - 40
     - Byte address of the first result line
   * - mask
     - 16
     - Element enable, bit e for element e

3.1 Lines
---------

For j from 0 to count1 - 1 (outer loop) and i from 0 to count0 - 1 (inner
loop), the stream reads the line at byte address B + i x stride0 +
j x stride1 modulo 2^40, where B is the base with bits 5:0 taken as 0. Both strides are sign-extended from 32 to 40 bits,
and bits 5:0 of every computed address are forced to 0. A stream with
count0 = 0 or count1 = 0 reads no lines. It still initializes and drains its
buckets, so every used slot of its result lines holds the identity.

3.2 Elements and buckets
------------------------

Element e (0 to 15) of a line is ret_data[32e+31:32e]. It is reduced only if
mask[e] is 1. With K = 0 the value is the whole element and the bucket is
bucket_base. With K > 0 the element holds a key in bits 31:16 and a value in
bits 15:0, and the bucket is (bucket_base + key[K-1:0]) mod 128. The value is
sign-extended to 64 bits when format[3] is 1 and zero-extended when it is 0.

3.3 Operations
--------------

Each bucket is a 64-bit accumulator. The operations and their identities are
listed below. Max and min compare as signed 64-bit numbers when format[3] is 1
and as unsigned numbers when it is 0.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 22 22

   * - op
     - Name
     - Update
     - Identity, signed
     - Identity, unsigned
   * - 0
     - add
     - acc + value, modulo 2^64
     - 0
     - 0
   * - 1
     - max
     - the larger of acc and value
     - 0x8000_0000_0000_0000
     - 0
   * - 2
     - min
     - the smaller of acc and value
     - 0x7FFF_FFFF_FFFF_FFFF
     - 0xFFFF_FFFF_FFFF_FFFF
   * - 3
     - count
     - acc + 1, modulo 2^64, the value is not used
     - 0
     - 0

The final value of bucket b is the operation applied, starting from the
identity, to every reduced element of every line of the stream whose bucket is
b. Every operation is commutative and associative, so the value does not
depend on the order in which lines return or elements are reduced.

3.4 Result lines
----------------

A stream with key width K writes N = max(1, 2^K / 8) result lines, as listed
below.

=====  =======  ============
K      Buckets  Result lines
=====  =======  ============
0      1        1
1      2        1
2      4        1
3      8        1
4      16       2
5      32       4
6      64       8
7      128      16
=====  =======  ============

Slot s (0 to 7) of line n holds bucket (bucket_base + 8n + s) mod 128 when
8n + s < 2^K, and 0 otherwise. Line n is written to byte address
{result[39:6], 6'b0} + 64n modulo 2^40. The lines of one stream are written in
increasing n.

4. Request port
===============

The engine drives req_valid with req_addr and req_tag, and holds all three
stable while req_valid is 1 and req_ready is 0. The request is accepted at the
edge at which both are 1. The slice may drive req_ready at any time, and the
engine can present one request in every cycle.

Tags are 0 to 31. A tag is presented for a new request only when the slice
holds no accepted and unreturned request with that tag. The engine keeps up to
32 requests in flight, one for each tag, and while the slice holds back every
return it presents new lines until all 32 tags are in flight. After a snoop hit
(section 6) the engine requests the line again with the same tag and address.
A line dropped in cycle C, its arrival cycle or the snoop's compare cycle
(section 6), is presented again before every new request that is first
presented in cycle C + 3 or later. Only a request already in the request
register, or another reissue, can go before it.

The lines of the active streams are requested round-robin, one stream after
another, and the lines of one stream in the order of section 3.1 apart from
reissues. Which free tag a new request receives, and the order among several
reissues, is free.

5. Return port and credits
==========================

The slice returns each accepted request exactly once, with the request's tag,
as one cycle of ret_valid with ret_tag and ret_data. Returns may come in any
order. There is no ready signal, and every return sampled with ret_valid = 1
is taken. The slice may return a line only for a tag that it has accepted and
not yet returned, and only while it holds a credit. Each return spends one
credit.

5.1 Credits
-----------

After a core reset the engine gives exactly 8 credits (RET_CREDITS) as
one-cycle pulses on ret_credit, not necessarily in consecutive cycles. After
that it gives one pulse for every accepted return whose buffer slot is no
longer needed, which is when the line is committed, when its slot leaves the
buffer after a snoop dropped it, or when it is dropped on arrival. The engine
drives at most one pulse per cycle and queues the pulses it owes. Once the 8
credits of a core reset have been given, ret_credit is 1 in cycle n exactly
when a credit owed from cycle n - 2 or earlier has not been pulsed before cycle
n. The slice may use a credit from the cycle after the pulse, so a pulse
sampled at edge P allows a return sampled at edge P + 1.

At every edge, the credits held by the slice, the pulse on ret_credit that the
slice has not sampled yet, the returns sampled but not yet placed in the
buffer or dropped, the occupied buffer slots and the credits owed but not yet
pulsed add up to 8. When the engine is idle, the slice holds
all 8.

5.2 Arrival and commit
----------------------

A return sampled at edge R sits in the return port register in cycle R + 1, its
arrival cycle. The line is written into the return buffer at edge R + 1 and can
be committed from cycle R + 2 on. A line is committed in the cycle D in which
its first beat is dispatched to the lanes. Buffered lines leave the buffer in
the order of their arrival, at most one a cycle. A line that a snoop drops
keeps its slot until the slot reaches the head, and the slot then leaves in a
cycle of its own without a commit. When the buffer holds no older line or
dropped slot and no init or drain command is waiting, D = R + 2. A committed
line's credit is owed from cycle D, a line dropped from the buffer owes its
credit from the cycle in which its slot leaves, and a line dropped on arrival
owes it from cycle R + 1.

6. Snoop port
=============

The slice may present a snoop in every cycle, as snp_valid with snp_addr.
A snoop sampled at edge S is answered by exactly one response, with
snp_resp_valid = 1 for one cycle, sampled by the slice at edge S + 3. The
response carries snp_resp_hit. Responses come in the order of the snoops.

The snoop is compared with all 32 tracker entries in cycle S + 1, its compare
cycle. The compare acts on each entry's next state, which is the state that
the entry takes at edge S + 1. An entry matches when that state is not free
and its line address equals snp_addr[39:6]. The response is a hit when any
entry matches.

The outcomes are listed below by where the matching line stands. H is the
edge of the request's handshake, R the edge at which its return is sampled and
D the cycle in which the line is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 44

   * - Line
     - Snoop edge
     - Response
     - Effect
   * - Held by no entry, for example never requested
     - any
     - miss
     - None
   * - New request, accepted at H later, whether or not req_valid is already
       1
     - S <= H - 2
     - miss
     - None. The entry is allocated after the compare, and the returned data is
       used.
   * - Accepted, return not yet arrived
     - H - 1 <= S <= R - 1
     - hit
     - The entry is issued and marked. Its return is dropped on arrival
       without being stored, and the entry goes to reissue.
   * - Returning
     - S = R
     - hit
     - The compare cycle is the arrival cycle. The return is dropped without
       being stored, and the entry goes to reissue.
   * - In the return buffer
     - R + 1 <= S <= D - 2
     - hit
     - The buffered line is dropped at once, and the entry goes to reissue.
   * - Committing or committed
     - S >= D - 1
     - miss
     - The entry is free from cycle D, and the line is reduced.
   * - Waiting for its reissue
     - any
     - hit
     - The entry stays in reissue.

For a reissued request the rows from "Accepted" on apply, with H the edge of
the reissue's handshake. Before that handshake the entry is in reissue, and a
snoop hits.

A hit never lets the dropped data reach a bucket, and each line is committed
exactly once. Every dropped line gives back its credit (section 5). Two or
more entries with the same line address (for example with stride 0) all
match, and each of them is handled by its own row. The handshake of a
request, new or reissued, clears the entry's mark, and a match in the
handshake's own cycle sets it again. The engine does not snoop its result
lines.

7. Result port
==============

The engine drives res_valid with res_addr and res_data, and holds all three
stable while res_valid is 1 and res_ready is 0. The line is accepted at the
edge at which both are 1. The slice may hold res_ready at 0 for any number of
cycles.

The result lines of one stream follow section 3.4. The drains of different
streams never interleave, and the order in which streams drain is free. The
engine signals a stream as done only after the slice has accepted its last
result line.

8. Registers
============

The register port is an AHB-Lite slave with 32-bit data and no wait states.
A transfer is taken at a clk_fabric edge A at which ahb_hsel, ahb_hready and
ahb_htrans[1] are all 1. Its data phase is cycle A + 1. Only word transfers
(ahb_hsize = 2 and ahb_haddr[1:0] = 0) to mapped addresses are legal.

A legal transfer completes in its data phase with ahb_hreadyout = 1 and
ahb_hresp = 0. A write takes ahb_hwdata at edge A + 1 and takes effect there.
A read drives ahb_hrdata in the data phase. Any other taken transfer gets the
two-cycle ERROR response (ahb_hreadyout = 0 and ahb_hresp = 1 in cycle A + 1,
then ahb_hreadyout = 1 and ahb_hresp = 1 in cycle A + 2) and changes nothing.
IDLE and BUSY transfers get a zero-wait OKAY response. Outside the two cycles
of an ERROR response, ahb_hreadyout is 1 and ahb_hresp is 0. ahb_hburst,
ahb_hprot and ahb_hmastlock are ignored.

A read returns the register as left by every earlier transfer, so a read that
directly follows a write to the same register returns the written value.
Bits that the core changes are sampled at edge A. Unlisted bits read 0 and
ignore writes. A write to a read-only register is ignored with an OKAY
response.

8.1 Register map
----------------

The engine's own registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 9 15 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5352_4501
     - [31:0] engine identification
   * - 0x004
     - CONFIG
     - RO
     - 0x1008_2044
     - [3:0] LANES = 4, [7:4] PARTS = 4, [15:8] TAGS = 32,
       [23:16] RET_CREDITS = 8, [31:24] SRAMS = 16
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [3:0] busy, [7:4] pending, [8] mbist_busy, [9] core_reset
   * - 0x00C
     - EVENT
     - W1C
     - 0x0000_0000
     - [3:0] done, [7:4] aborted, [8] mbist_done, [9] mbist_refused
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [9:0] enable for EVENT bits 9:0
   * - 0x014
     - MBIST_CTRL
     - WO, reads 0
     -
     - [0] write 1 to request an MBIST run
   * - 0x018
     - MBIST_RESULT
     - RO
     - 0x0000_0000
     - [15:0] fail, bit 4p + l for lane l of partition p

Each stream s (0 to 3) has the registers below, at 0x100 + 0x40 x s plus the
offset given.

.. list-table::
   :header-rows: 1
   :widths: 9 15 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - BASE_LO
     - RW
     - 0x0000_0000
     - [31:0] base bits 31:0, bits 5:0 are stored and not used
   * - 0x04
     - BASE_HI
     - RW
     - 0x0000_0000
     - [7:0] base bits 39:32
   * - 0x08
     - STRIDE0
     - RW
     - 0x0000_0000
     - [31:0] stride0
   * - 0x0C
     - STRIDE1
     - RW
     - 0x0000_0000
     - [31:0] stride1
   * - 0x10
     - COUNT
     - RW
     - 0x0000_0000
     - [15:0] count0, [31:16] count1
   * - 0x14
     - OPERATION
     - RW
     - 0x0000_0000
     - [1:0] op, [7:4] format (bit 7 signed, bits 6:4 K),
       [14:8] bucket_base
   * - 0x18
     - RESULT_LO
     - RW
     - 0x0000_0000
     - [31:0] result bits 31:0, bits 5:0 are stored and not used
   * - 0x1C
     - RESULT_HI
     - RW
     - 0x0000_0000
     - [7:0] result bits 39:32
   * - 0x20
     - ELEM_MASK
     - RW
     - 0x0000_FFFF
     - [15:0] mask
   * - 0x24
     - START
     - WO, reads 0
     -
     - [0] write 1 to request a start of stream s

The mapped addresses are 0x000 to 0x018 and, for each stream, offsets 0x00 to
0x24. Every other address gets the ERROR response. A write of 0 to bit 0 of
START or MBIST_CTRL has no effect.

8.2 Status, events and interrupt
--------------------------------

STATUS.pending[s] is 1 from a taken START write until the core's acknowledge
is seen in the fabric, or until the request is withdrawn by a core reset or
cleared by a fabric reset. STATUS.busy[s] is 1 while the core holds stream s.
It may rise once the core has reserved the stream, before the acknowledge is
seen, and it rises at the latest in the cycle in which the acknowledge is
seen. It falls in the cycle in which EVENT.done[s] is set, or when
STATUS.core_reset rises. STATUS.mbist_busy is 1 from a taken
MBIST_CTRL write until EVENT.mbist_done or EVENT.mbist_refused is set.
STATUS.core_reset is described in section 12.1.

An EVENT bit is set by its event and cleared by writing 1 to it. When an event
occurs at the edge at which a write of 1 to its bit takes effect, the bit
stays 1. ahb_irq is a flip-flop that holds the OR of the bitwise AND of EVENT
and IRQ_ENABLE, so it follows a change of either register one clk_fabric
cycle later. A reset never sets EVENT.done or EVENT.mbist_done.

9. Starting a stream
====================

Software writes the descriptor registers of stream s and then writes 1 to
START. The write raises the start request of stream s, and STATUS.pending[s]
becomes 1. The request crosses into clk_core. The core accepts it in a cycle
in which all of the following hold:

- the core has seen the request low since its last reset or its last
  cancelled start of s (the request is armed),
- stream s is not busy in the core,
- no busy stream's bucket range overlaps the range of s (section 11),
- no MBIST run is in progress.

On acceptance the core copies the descriptor and reserves the stream. It raises
the acknowledge at the fourth clk_core edge after it accepts the start
(START_WAIT), as the init begins, unless the start has been cancelled in the
meantime (section 12.2). STATUS.pending[s] falls, with STATUS.busy[s] at 1, at
the third clk_fabric edge after that. From then on the descriptor registers of
s take writes again, and the running stream is not affected by them.

The stream then initializes its buckets, which shows nothing at the ports,
requests its lines (section 4), waits until every line has been committed and
reduced, and writes its result lines (section 7). After the slice has accepted
the last result line, the done crosses to the fabric. The core ends the stream
at the second clk_core edge after the handshake of its last result line, and
EVENT.done[s] is set and STATUS.busy[s] falls at the fourth clk_fabric edge
after that. So when software sees EVENT.done[s], every result line of the
stream is in the slice. The time from the START write to the first request is
not fixed. It contains the synchronizer delay, START_WAIT and the
initialization of 2^K buckets.

9.1 Writes during a start
-------------------------

While STATUS.pending[s] is 1, writes to the descriptor registers of s (BASE_LO
to ELEM_MASK) are ignored with an OKAY response. While the stream is busy and
not pending, such writes are taken and affect only the next start. A write of
1 to START is ignored while STATUS.pending[s] or STATUS.core_reset is 1
(section 12.1).

A start that the core cannot accept waits, with STATUS.pending[s] = 1, until
the condition that holds it clears. A start of a stream that is still busy
waits until that stream is done and leaves the running stream as it is.
Software can write START for a busy stream, for example after a fabric reset
has cleared the fabric's status (section 12.2).

10. MBIST
=========

A write of 1 to MBIST_CTRL requests an MBIST run. It is ignored while
STATUS.mbist_busy or STATUS.core_reset is 1 (section 12.1). A taken write sets
STATUS.mbist_busy and clears MBIST_RESULT. The request crosses into clk_core.
A write that takes effect less than four clk_fabric edges after the edge at
which EVENT.mbist_refused was set for the previous request reaches the core as
if it took effect at the third or fourth edge after that event, as the phase
of the clocks gives, because the previous request's handshake ends there. The
counts of this section then start at that edge.

If the core sees the request while any stream is busy, while a start request is
high in the core and not yet acknowledged, or while a run is in progress, it
refuses it. No test runs then, and MBIST_RESULT stays 0. The core sees the
request in the cycle that ends at the fourth clk_core edge after the write
takes effect (the third for a request that meets a run in progress), and a
refusal flips at that edge. EVENT.mbist_refused is set and STATUS.mbist_busy
falls at the fourth clk_fabric edge after it. A run in progress can only meet a
new request after a fabric reset, and it completes as usual.

Otherwise the core runs the March test of the specification, section 10.2, on
all 16 SRAMs in parallel. Starts that arrive during the run wait until it ends
(section 9). At the end, the fabric loads MBIST_RESULT with the fail vector,
sets EVENT.mbist_done and clears STATUS.mbist_busy, all in one cycle. Bit
4p + l of MBIST_RESULT is 1 when any read of the SRAM of lane l in partition
p returned a value other than the expected one during the run. That SRAM
holds the buckets of element 4p + l of every line. The fail bits stay as they
are until the next MBIST request.

A run that is not refused takes a fixed time, with or without faults. The
core ends it at the 2,581st clk_core edge after the clk_fabric edge at which
the MBIST_CTRL write takes effect. The cycles are listed below.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
Request through the core's synchronizer                  2
Request taken, streams checked, clear of fail bits sent  3
March test, two backgrounds                              2,560
Fixed wait for the fail bits of the last reads           16
=======================================================  ======

The end then crosses to the fabric, and EVENT.mbist_done is 1 from the fourth
clk_fabric edge after it, which comes 4 or 5 clk_core edges later depending on
the phase of the two clocks. EVENT.mbist_done is therefore first 1 at a
clk_fabric edge 2,585 or 2,586 clk_core cycles after the write takes effect,
counted as in section 13.

The SRAM contents are not defined after a run. This is not visible, because
every stream initializes its buckets before it uses them.

11. Concurrent requests
=======================

The outcome wherever two requests meet on one address or resource is listed
below. The snoop cases are in section 6, and the resets in section 12.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - Two elements of a stream update one bucket of one lane 1, 2, 3 or
       more beats apart, with or without beats of other streams between them
     - Both updates take effect in order and nothing stalls. The bucket ends
       as in section 3.3.
   * - A stream's init writes and its first updates of the same bucket
     - The updates start from the identity.
   * - Init writes or drain reads of one stream and element beats of other
       running streams
     - The order is free. They touch different buckets (next row), so no
       result changes.
   * - A start whose bucket range overlaps the range of a busy stream
     - The start waits until no busy stream overlaps it. The range of a
       stream is the circular range bucket_base to bucket_base + 2^K - 1,
       modulo 128. A stream with K = 7 overlaps every other stream.
   * - Two starts with overlapping ranges that could both be accepted in one
       cycle
     - One is accepted and the other waits until that stream is done. Which
       one goes first is free. A restart that waits for its own stream is
       eligible one cycle before an overlapping start that waits for the same
       stream, so it goes first, and the overlapping start can wait for as
       long as software keeps restarting that stream.
   * - A stream's drain reads and its own last element beats
     - A bucket is drained only after every element beat of the stream has
       been written.
   * - Drains of two streams
     - They do not interleave. Which stream drains first is free.
   * - START of a busy stream, or descriptor writes to a busy or pending
       stream
     - Section 9.1.
   * - MBIST request while streams are busy or starts are pending
     - Refused (section 10).
   * - START while an MBIST run is in progress
     - The start waits until the run ends.
   * - START and MBIST_CTRL written close together
     - The order is free. Either the MBIST request is refused and the stream
       runs, or the run goes first and the start waits until it ends. When
       the core sees both in the same cycle, the MBIST request is refused.
   * - An event and a write of 1 to its EVENT bit at the same edge
     - The bit stays 1.
   * - A read directly after a write to the same register
     - The read returns the written value.
   * - Result writes and line requests to the same address
     - The engine does not order them against each other. A stream that
       reads another stream's result area gets whatever the slice returns.

12. Resets
==========

Each reset pin is asserted asynchronously and released through its own
synchronizer in its domain. Both clocks run during reset. A reset pin must be
held low for at least 4 cycles of clk_core and 4 cycles of clk_fabric,
whichever is longer.

E1 is the first edge of the domain's clock at which its reset pin is sampled
high, and E2 and E3 are the edges after it. The logic behind a port leaves
reset at E3. Inputs sampled at E3 and later are taken, and inputs presented
before E3 are ignored. Outputs reach their reset values at the first edge
after the pin falls, keep them through edge E3 and may first change after E3,
so the earliest other value is sampled at E4. The reset values are listed
below. The other outputs carry no meaning while their valid is 0.

===============  ============  =====
Output           Reset         Value
===============  ============  =====
req_valid        rst_core_n    0
ret_credit       rst_core_n    0
snp_resp_valid   rst_core_n    0
res_valid        rst_core_n    0
ahb_hreadyout    rst_fabric_n  1
ahb_hresp        rst_fabric_n  0
ahb_hrdata       rst_fabric_n  0
ahb_irq          rst_fabric_n  0
===============  ============  =====

12.1 Core reset alone
---------------------

A core reset clears the tracker, the return buffer, the credits, the drain,
the MBIST controller and the lanes' pipelines, and stops every stream and any
MBIST run. The accumulator SRAMs keep their contents, which the next init
rewrites. rst_core_n is also the reset of the slice's side of the request,
return, snoop and result ports. While it is low the slice drops its credits,
forgets its outstanding requests and sends no snoops and no returns. A result
area of a stopped stream may hold some of its result lines.

The register port stays live. The fabric sees the core reset through its own
synchronizer. Let F be the first clk_fabric edge that samples rst_core_n low,
and E1 the first that samples it high. STATUS.core_reset then rises at edge
F + 2 (F + 3 in release 1.0.1) and falls at edge E1 + 10. In the cycle in which
STATUS.core_reset rises, the fabric does the following:

- withdraws every pending start request,
- sets EVENT.aborted[s] for every stream that is busy or pending, and clears
  its STATUS.busy[s] and STATUS.pending[s],
- sets EVENT.mbist_refused if an MBIST run is requested or in progress, and
  clears STATUS.mbist_busy.

The descriptor registers, IRQ_ENABLE, MBIST_RESULT and the other EVENT bits
keep their contents. A START or MBIST_CTRL write is ignored when
STATUS.core_reset is 1 after the edge at which it takes effect, so one at the
edge where the bit rises is ignored and one at the edge where it falls is
taken. After the core reset the core accepts a start only when it has seen that
start's request low, so a start that was acknowledged just before the reset
never runs again. A start written after STATUS.core_reset has fallen is handled
as usual.

12.2 Fabric reset alone
-----------------------

A fabric reset returns the register unit to its reset values (section 8.1),
with STATUS.pending and STATUS.mbist_busy at 0, and cancels every pending
start. STATUS.core_reset follows rst_core_n through its synchronizer and
stretch during a fabric reset as well, so after E3 it reads 1 only while a core
reset or its stretch lasts. The core sees the fabric reset through its own
synchronizer. A start that it has accepted and not yet acknowledged is
cancelled when the reset is seen within the START_WAIT window. The copied
descriptor is then discarded and the stream is released. A start that the core
acknowledged before it saw the reset runs to its end. So after a fabric reset
in the middle of a start, either the stream does not run, or it runs with the
descriptor that software wrote, never with a descriptor that the reset has
touched.

Running streams and an MBIST run in progress continue. An MBIST request that
the core has not acknowledged when it sees the reset is dropped, refused or
run in full as in section 10. A stream that completes after E3 sets
EVENT.done[s], and a run that completes after E3 sets EVENT.mbist_done and
loads MBIST_RESULT. A completion that reaches the fabric before E3 is not
recorded. STATUS.busy is reloaded from the core's busy levels within 4
clk_fabric cycles of E3, so software sees streams that are still running. A
START written for such a stream waits until it is done (section 9.1).

12.3 First live cycle
---------------------

The first live cycle of each port after each reset is listed below. E3 and E4
are counted in the clock of the reset's own domain.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Port
     - After rst_core_n
     - After rst_fabric_n
   * - snp_valid
     - A snoop sampled at E3 or later is answered. Snoops sampled before E3
       get no response.
     - Not affected
   * - ret_credit
     - The first pulse is sampled at E4 at the earliest.
     - Not affected
   * - ret_valid
     - Taken from E3. The slice holds no credit before the first pulse, so
       the first return is sampled at E5 at the earliest.
     - Not affected
   * - req_valid
     - Sampled 1 at E4 at the earliest. A request follows only a start and
       its init.
     - Not affected
   * - res_valid
     - 1 only after a stream's drain
     - Not affected
   * - AHB
     - Not affected. STATUS.core_reset is 1 (section 12.1).
     - The first address phase is taken at E3. Transfers presented before
       E3 are ignored.
   * - ahb_irq
     - May rise from the events of section 12.1
     - 0 through E3

13. Measured figures
====================

The testbench reports two figures. Their targets are in the specification,
section 1.

FIGURE lines_per_kcycle N gives the lines committed per 1,000 clk_core cycles
in the steady state of the sustained workload. It is counted at the ports as
accepted returns or as ret_credit pulses, over a window that contains no init,
no drain and no snoop hit.

FIGURE mbist_cycles N gives the time of a fault-free MBIST run, in clk_core
cycles, from the edge at which the write to MBIST_CTRL takes effect to the
first clk_fabric edge at which EVENT.mbist_done is 1.
