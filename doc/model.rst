.. ----------------------------------------------------------------------
.. model.rst    Murphi models of the tracker protocol
.. ----------------------------------------------------------------------

=============================
Tracker Protocol Models
=============================

1. Design
=========

The request, return, snoop and credit protocol of the in-flight tracker is checked in two
Murphi models before its RTL is written. The message model treats the slice and the engine as
two agents that exchange messages in any order. The pipeline model steps the tracker, the
return port, the return buffer, dispatch, the snoop port and the credit counter one
``clk_core`` cycle at a time, with the timing of the interface specification, sections 4 to
6. Both are run by
rumur (Debian package rumur, version 2025.02.02), whose C output is compiled with
``-O2 -mcx16`` and run with 4 threads.

Each model is cut to the smallest size at which requests collide. The sizes are given in the
following table. The design itself has 32 tags, 34-bit line addresses and 8 return credits.

================================ ====== ====== =============== =============================
Run                              Tags   Lines  Return slots    Other bounds
================================ ====== ====== =============== =============================
``sre_messages``                 2      2      1               2 snoops outstanding
``sre_messages_credits2``        2      2      2               2 snoops outstanding
``sre_pipeline``                 3      2      2               1 snoop sampled a cycle
================================ ====== ====== =============== =============================

The return slots equal ``RET_CREDITS`` in every run. The second message run is generated from
the first by make with ``RET_CREDITS`` set to 2, so that a two-line buffer and its order are
also exercised at the message level. The pipeline model has three tags because with as many
tags as slots a freed credit always reaches the slice by the edge of the earliest new
handshake, and returns then never wait for credit (section 6).

2. Message Model
================

The file ``model/sre_messages.m`` holds the engine's tracker entries (free, issued, returned,
reissue, with the marked bit), the request register, the return buffer and the count of owed
credits, and on the slice's side its credits and the tags it has accepted. Every step is one
atomic rule, and rules interleave in any order. The messages are listed in the following
table. A message that reaches a state that does not expect it stops the run with an error.

================ ========== ========== ======================= ==================================
Message          Sender     Receiver   Content                 Error when received
================ ========== ========== ======================= ==================================
Request          engine     slice      tag, line               tag still held by the slice, or
                                                               entry issued or returned
Return           slice      engine     tag                     entry not issued, or buffer full
Credit           engine     slice      one credit              none
Snoop            slice      engine     line                    none
Snoop response   engine     slice      line, hit               none
================ ========== ========== ======================= ==================================

The request is a valid and ready handshake. The engine loads its request register with a
reissue if one is waiting, else with a new line on a free tag, and the slice takes the request
whenever it chooses. A new line waits with its entry still free. Returns travel in order on
one channel, but the slice returns its accepted tags in any order and only while it holds a
credit. The engine compares a snoop atomically against its entries. An issued entry is marked,
a returned entry loses its buffered line at once and goes to reissue, and a reissue entry is
left as it is. A marked entry's return is dropped on arrival. Committing takes the oldest
buffered line. Each commit, drop on arrival and drop from the buffer adds one owed credit, and
the engine sends owed credits one at a time.

3. Pipeline Model
=================

The file ``model/sre_pipeline.m`` has one rule, which is one ``clk_core`` cycle. All registers
are updated together at the edge from the register values of the cycle and from inputs chosen
freely in every cycle. The inputs are listed in the following table.

============ ==================== ==================================================
Input        Values               Meaning
============ ==================== ==================================================
ready        0 or 1               ``req_ready`` while ``req_valid`` is high
fetch        none or a line       line offered by the address generator
returning    none or a held tag   return on the port, only while the slice has a credit
probe        none or a line       snoop on the port
stall        0 or 1               dispatch held by an init or drain command
start        a tag                first tag tried when the request register loads
============ ==================== ==================================================

The registers are listed in the following table. Idle fields are undefined, so that states
differ only in what is in use.

=========================== ============== ===================================================
Register                    Field          Contents
=========================== ============== ===================================================
Tracker entry (one a tag)   ``entry``      state, marked bit (issued only), line (not free)
Request output register     ``request``    valid and tag, address read from the entry
Return port register        ``arrival``    valid and tag of the return in its arrival cycle
Return buffer               ``buffer``     tags of the stored lines, oldest first
Snoop port register         ``snoop``      valid and line in the compare cycle
Owed credit counter         ``owed``       credits freed and not yet sent
Credit output register      ``credit_out`` the pulse on ``ret_credit``
Slice credits and tags      ``slice_*``    credits held, tags accepted and not yet returned
=========================== ============== ===================================================

Within the cycle the next state is formed in this order. A handshake moves a free or reissue
entry to issued. The return in the port register is dropped if its entry is marked, else its
entry goes to returned and the line is written at the edge. Dispatch takes the oldest
buffered line unless stalled, and its entry goes to free. The snoop in its port register is
then compared with the next state of every entry. A match on issued marks the entry, a match
on returned drops the line (in the buffer, or in the port register without being stored) and
sends the entry to reissue, and a match on reissue changes nothing. The request register,
when empty or accepted, loads a reissue tag, else a new line on a free tag. The specification
leaves both choices free, so every tag is tried as the first candidate.

A snoop sampled at edge S is compared in cycle S+1. A return sampled at edge R is in the port
register in cycle R+1, is written at the end of that cycle and can be dispatched from cycle
R+2. The compare therefore sees a return that arrives in its own compare cycle, and a line
dispatched in the compare cycle has left and is not matched.

4. Properties
=============

A line's data is taken to be read by the slice at the request handshake, the earliest it can
be. Every snoop of that line sampled after the handshake then makes the data stale. The models
track this with a flag on each tag's data and check the properties in the following table.

====================================================== ============================== ========
Property                                               Form                           Models
====================================================== ============================== ========
Each line is committed exactly once                    assertions, invariant          both
A snoop that finds stale data in flight answers hit    assertion at the compare       both
No stale data is committed after its snoop's compare   assertion at commit            both
Stale data belongs only to an issued, marked entry     invariant                      both
A snoop no later than the return's arrival hits        assertion at the compare       pipeline
No tag has two requests in flight                      assertion at handshake         both
Credits are conserved                                  invariant                      both
Returned entries are exactly the buffered lines        invariant                      both
Issued entries have data at the slice or in the port   invariant                      both
The return buffer never overflows                      assertion at write             both
No message reaches a state that does not expect it     assertion in each receiver     message
Idle is reachable from every state                     liveness                       both
====================================================== ============================== ========

A line counts from the cycle the address generator's offer is taken, and reissues do not
start a new count. The snoop no later than a return's arrival cycle also makes that data
stale, so the check at commit covers the rest of that property.

The credit invariant counts the slice's credits, the owed credits, the credit on its way (the
``ret_credit`` register, or credit messages), the returns on their way (the port register, or
return messages) and the occupied slots, and their sum is ``RET_CREDITS``. The liveness
property is checked by rumur from every reachable state. Rumur's deadlock detection is left
at its default, which also flags a state whose every rule leads back to itself.

Every case of the snoop outcomes is a cover, and a cover that is never reached fails the run.
The covers of the pipeline model and their counts in the last run are listed in the following
table.

================================================== ========
Cover                                              Hits
================================================== ========
Return dropped on arrival after a mark             451,440
Snoop marks a new request at its handshake         149,400
Snoop marks a reissue at its handshake             176,904
Return dropped in its arrival cycle                80,838
Buffered line dropped                              107,118
Snoop on an entry waiting for reissue              260,334
Snoop misses a new request before its handshake    18,846
Snoop hits two entries                             406,854
Commit and buffer drop in one cycle                6,696
Line leaves in the compare cycle of its snoop      93,726
Reissue ahead of a new line                        36,612
Return buffer full                                 792
Slice holds a line without a credit                10,260
Stale data waiting for its drop                    14,730
================================================== ========

The message model covers a drop on arrival, a drop from the buffer, a stale line committed
before its snoop is compared, a hit with no stale data, a slice holding a line without a
credit, stale data waiting for its drop and both tags on one line. Each is reached in both
message runs.

5. Results
==========

Every run finished with no error, every cover reached and the liveness property proved. The
figures in the following table were measured with 4 threads on the project's 15-core machine.

============================ =========== ========= ============ ======= ========
Run                          State bits  States    Rules fired  Time    Memory
============================ =========== ========= ============ ======= ========
``sre_messages``             68          20,243    69,562       0.3 s   2.6 MB
``sre_messages_credits2``    72          51,362    204,026      0.6 s   4.9 MB
``sre_pipeline``             63          34,279    1,948,359    29 s    3.7 MB
============================ =========== ========= ============ ======= ========

The pipeline run spends about 6 s on exploration and the rest on the liveness pass. An
earlier form of the model with four tags and a fixed lowest-first tag choice had 511,129
states and took 252 s. With the free choice it would pass the five-minute limit, so four tags
are not run.

6. Decisions Taken in the Models
================================

The following points had to be fixed to build the models, and the RTL is expected to follow
them.

1. A new line waits in the request register with its entry free, so a snoop before its
   handshake misses. The free-tag search skips the tag in the request register. The entry's
   line address is written when the request register loads, so the compare needs only
   registered addresses.
2. The reissue and free-tag choices read the registered entry states, so an entry that goes
   to reissue in a cycle can be loaded from the next cycle. Any eligible tag may be chosen.
3. A snoop that drops a buffered line removes it at once. The lines behind it keep their
   order, and the slot's credit is owed from that edge.
4. The ``ret_credit`` register is set whenever the owed count is not zero, and credits freed
   in a cycle join the count at its edge. A slot freed at edge D is seen by the slice at edge
   D+2.
5. The credit invariant also counts the credit on ``ret_credit`` that the slice has not yet
   sampled. Without it the sum of the interface specification, section 5.1, is one short in
   every cycle in which ``ret_credit`` is 1.
6. A hit for a handshake in the compare cycle is conservative. A variant in which such an
   entry does not match passed every check, because its data is read after the snoop. The
   hit is kept, since the compare on next state gives it at no cost and it costs only a
   reissue.
7. With as many tags as return slots, returns never wait for credit. The pipeline model
   therefore has three tags over two slots, as the design has 32 over 8.

7. What the Models Leave Out
============================

The models leave out resets, stream numbers, descriptors and the data itself. A line's data is
represented only by its stale flag. The address generator may offer any line in any cycle and
need not hold an offered line. Dispatch is one beat a line, as with four lanes, so the
splitting of a line's beats at fewer lanes is not modeled. The snoop response is checked in
the compare cycle, and the two registers that delay it to the port are left out. The slice's
own ordering of reads and writes is reduced to the read at the handshake. Runs at 32 tags,
many line addresses or 8 credits are out of reach, and the models rest on the argument that
each tag's protocol is independent except for the buffer order and the shared credits, which
the reduced sizes already exercise.

8. Counterexamples and Testbench Cases
======================================

No counterexample was found against the request, return, credit and snoop rules of the
interface specification, sections 4 to 6. The only failure during development was a fault of the model
itself, in which the slice could return a tag it did not hold. The guard on the return input
was corrected.

Deliberately broken copies were run once in ``build/model`` and are not kept. Their traces
are the first two testbench cases below.

1. Credit on a drop on arrival (design review, finding R2). The credit for a return dropped
   on arrival was removed. Both models failed "credits conserved" within about a second and
   the first 1,400 states. With that invariant also removed, the message model failed the
   liveness property, which is the deadlock of the finding. Stimulus: snoop the line of an issued tag, return that tag, and
   expect a hit, one ``ret_credit`` pulse for the dropped return and a reissue with the same
   tag and address. Repeat on more tags than there are credits, and expect traffic to go on.
2. Return in the compare cycle (design review, finding R3). The compare was changed so that a
   return in its arrival cycle is stored although its snoop matches. The pipeline model
   failed "stale data belongs to a marked entry", and with that invariant removed,
   "committed data older than a snoop hit", each within the first 4,200 states. Stimulus: accept a
   request for tag T and line A, then drive the return of T and a snoop of A so that both are
   sampled on the same edge. Expect ``snp_resp_hit`` high three cycles later, none of T's
   data at the partitions, one ``ret_credit`` pulse and a reissue of T ahead of new requests.

The covers of section 4 give the remaining cases, each a snoop at a fixed offset from a
request handshake at edge H, a return sampled at edge R or a dispatch in cycle D.

3. Snoop at H-2 or earlier misses, and the line is committed.
4. Snoop at H-1 hits, for a new request and for a reissue.
5. Snoop at R-1 hits, and the return is dropped on arrival.
6. Snoop at D-1 misses, and the line is committed. With D = R+2 this is a snoop at R+1.
7. Snoop at R+1 with dispatch stalled hits, and the buffered line is dropped.
8. Snoop of a line held by two tags hits both, and both are reissued.
9. A buffered line is dropped in the cycle in which an older line is dispatched.
10. A snoop hits a tag that waits for reissue, and the tag is sent once.
11. A reissue and a new line are ready in one cycle, and the reissue goes first.
12. More tags are accepted than there are credits, with snoop hits among them.

9. Running the Models
=====================

``make model`` builds the three verifiers in ``build/model`` and runs each under a
300-second limit, outside CI. It fails if rumur is missing, if any property or cover fails, or
if a run passes the limit. Its last line gives the count of passed and failed runs. The
failing paths were each run once: with a missing rumur, with the limit set to 5 seconds, and
with a broken copy of the pipeline model passed in through ``MODEL_SOURCE``. Each made the
target fail.
