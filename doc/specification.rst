==========================
Georgina-NFB Specification
==========================

1 Design
========

Georgina-NFB is the node fetch and broadcast network of one GPU ray core. It sits between the
core's eight intersection lanes and its L1, holds 512 recently used BVH nodes of 64 bytes, merges
lane requests for the same node and delivers each node to every lane that asked for it. One copy
is placed in each of the 96 ray cores.

The block is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C). It is made of the
top level ``nfb_top`` and the hardened partition ``nfb_bank``, which is placed four times as
``u_bank0`` to ``u_bank3``. Each bank holds a quarter of the node store and its own match window.
The top holds the request steering, a shared deferral queue, the miss and fill path to the L1, the
broadcast crossbar to the lanes and the configuration ring. The ports are specified in the
Interface.

1.1 Function
------------

A lane issues at most one request a cycle, made of a 26-bit node index and a 6-bit tag. Bits [1:0]
of the index select the bank. In its bank the request is compared with the pending reads and with
the other requests of the same cycle, and it joins any of them for the same node whose read has not
started. A bank reads one node every two cycles and sends it as two 256-bit beats to every lane of
the merged request at once, each lane with its own tag. A node that is not held is fetched from the
L1. Requests that cannot be served yet are parked in the deferral queue and replayed later. Every
accepted request is delivered exactly once.

The figures that set the design are listed below.

==========================  ==============================  ==========================================
Item                        Value                           Basis
==========================  ==============================  ==========================================
Core clock ``clk``          1.2 GHz (0.833 ns)              L1 return share of 38.4 GB/s at one
                                                            32-byte beat a cycle
Ring clock ``ring_clk``     100 MHz, asynchronous to clk    Configuration and status only
Scan shift                  100 MHz on both clocks          Mode ``shift``
Lane delivery               One node every two cycles       Eight lanes on four distinct nodes, one a
                            to each lane                    bank
Hit latency                 At most 11 cycles               Request accepted to beat 0 at the lane,
                                                            uncontended hit
Fill rate                   One beat a cycle                L1 return share
Node store                  4 banks of 128 nodes            Two ways of 64 sets in each bank
Match window                ``WINDOW_ENTRIES`` = 10         Sized at the first synthesis
Deferral queue              64 groups                       Shared by the four banks
==========================  ==============================  ==========================================

The block has two modes. ``func`` is the functional mode. In ``shift`` both clocks run at 10 ns
and ``test_mode`` and ``scan_en`` are held high.

2 Node store bank
=================

2.1 Organisation
----------------

Node index bits [7:2] select the set and bits [25:8] form the 18-bit tag. Once steered to its bank
a node travels as node[25:2]. The memories of one bank are listed below.

===================  =====  =================  ===============================================
Macro                Count  Wrapper            Use
===================  =====  =================  ===============================================
``fakeram_256x128``  2      ``nfb_data_sram``  Low and high 128 bits of a beat at row {set,
                                               way, beat}. Both are read or written together,
                                               so one SRAM cycle moves one 256-bit beat.
``fakeram7_64x28``   2      ``nfb_tag_sram``   One a way, addressed by set, holding
                                               {10'b0, tag[17:0]}.
===================  =====  =================  ===============================================

Each of the 128 ways has a ``valid``, a ``fill_pending`` and a ``protect`` flop, and each set has
one LRU flop. A fill completion, a reset or an invalidate therefore never writes a tag SRAM. The
tag SRAMs are written only by a miss allocation, at most one a slot.

Time in the banks and in the top is divided into slots of two cycles, c0 and c1, aligned to one
phase that the top distributes on ``slot_first``. An SRAM access named for a cycle is captured at
the edge that starts that cycle, so its address is presented in the cycle before. In a slot the
data SRAMs either read one node (beat 0 in c0, beat 1 in c1) or write one fill node. The tag SRAMs
are read in c0 and written only in c1, so their single port never takes both in one cycle.

2.2 Match window
----------------

The window holds ``WINDOW_ENTRIES`` pending reads. An entry holds node[25:2], an 8-bit lane mask,
one tag a lane, its age, its state (waiting, issued or held) and, for a replayed group that
allocated its way, the owner flag and that way. The size was chosen at the first synthesis as the
one that brings the bank nearest 26,000 cells, and the bank's placed timing at that size does not
cap it (section 11).

Up to eight lane requests and one replayed group arrive in a cycle, each into an input register at
the bank's pins. In the next cycle every lane request is compared with every entry and with the
other arrivals, and every arrival is merged or allocated in that cycle under these rules:

1. A lane request merges into a waiting entry for its node whose slot for its lane is free.
2. A lane request that finds no such entry joins the replayed group's new entry when the group is
   for its node and does not hold its lane.
3. Other lane requests for one node that find no such entry share one new entry.
4. A replayed group always takes a new entry and never merges into a waiting one.
5. Two arrivals that carry the same lane never go into one entry.
6. An issued or held entry is not merged into. A request for its node takes a new entry, which is
   how a request whose read has started re-queues.

An entry that the age arbiter issues at the end of a cycle is still waiting in that cycle, so a
lane request compared then merges into it and is served by its read.

Free entries are assigned from a registered list, one to the first lane request of each node and
one to the replayed group, so that the merge fits in one cycle. The other requests of a node that
need a new entry take the entry of its first request. Allocation is bounded by credits (section
3.1), so every node and group finds a free entry.

2.3 Issue and lookup
--------------------

An age arbiter picks the oldest waiting entry that has a lane to offer (section 3.5) in c1 and
issues it at the slot boundary. The issued entry reads both tags in c0. The tags are compared from
the SRAM output in that cycle together with the ``valid`` flops, the node is compared with the
eight entries of the bank's miss table, and the result is acted on in c1.

The tag of an allocation made in slot S is written in S+1.c1, after the lookup of slot S+1 has read
the set. That lookup still sees the allocation. The way's ``valid`` flop is cleared at the
allocation, so its old tag never hits, and the miss table, written at the allocation, finds the
node as a way waiting for its fill. The lookup results are listed below.

=============================  ===================================================================
Result                         Action
=============================  ===================================================================
Hit on a valid way             LRU updated, offer made to the top, data read in the next slot. The
                               lanes whose beats were sent are cleared. The entry is freed when
                               its mask is empty, else it waits again.
Node in the miss table         The entry leaves as a deferred group of kind miss, waiting for that
                               miss. No second miss is sent.
Miss with a free victim,       Victim tag written, ``valid`` cleared, ``fill_pending`` set, miss
fewer than eight misses        recorded as {node, way} and sent to the top. The entry leaves as a
outstanding, no invalidate     miss group carrying the owner flag and the way.
running and the victim not
kept for replays
Miss of a lookup whose victim  The entry leaves as a listed conflict group marked woken.
is kept for replays
Any other miss                 The entry leaves as a deferred group of kind conflict.
=============================  ===================================================================

A set is waited on from a lookup of it that finds no free way until a replayed lookup allocates
in it, and the miss table is waited on from a lookup that finds it full until a replayed lookup
allocates. While either applies, a free victim is kept for the replays of listed conflict groups
(section 3.2), so only such a replay may take it. Any other lookup that would have taken it,
a lane request or a replayed lane head, leaves as a listed conflict group and replays from the
queue at once, behind the groups that were waiting.

The victim is the LRU way if it is neither pending nor protected, else the other way if it is
free of both. The set's LRU flop moves on every hit, one whose read a fill cancels included, and on
every allocation.

2.4 Fills and protection
------------------------

A fill whose beats cross the bank's pins in slot F writes the data SRAMs in slot F+1, beat 0 in c0
and beat 1 in c1. The hit looked up in slot F, whose read would take F+1, is cancelled before it
reaches the SRAMs. No beat is sent, and the entry becomes eligible again with its mask unchanged.
The top's grant registered at the end of F.c1 is zero for that bank (section 3.4).

The fill node is matched against those misses of the bank's table that the L1 has taken. A fill
whose beat 0 is transferred at the L1 port before its miss is transferred therefore finds no match
(section 3.3). On a match both beats are written to the recorded way. At the end of slot F+1 the way's ``valid`` and ``protect`` flops are
set, ``fill_pending`` is cleared, the miss entry is freed and a completion with the miss index is
reported to the top. A fill that matches no miss is dropped and counted.

The ``protect`` flop keeps a freshly filled way resident until the requester that caused the miss
has read it. It is cleared when the replayed group that allocated the way, which carries the owner
flag and the way, is freed after delivering to all its lanes, or by an invalidate. A way that is
pending or protected is never a victim. A protect release is signalled to the top on
``wake_conflict``, like a completion, so that the bank's conflict groups are woken.

2.5 Deferred groups
-------------------

An entry that leaves the window stays in it as a held entry. The oldest held entry presents its
group to the top until the top accepts it, and the entry is freed one cycle after the accept pulse
reaches the bank's pins. A held group is marked woken when the event it waits for happens in the
cycle of its tag compare or later. For a miss group that event is the completion of its miss. For a
conflict group it is any completion, protect release or end of an invalidate in the bank. The top
writes a woken group to the queue as ready. A conflict group that waits for a way of its set, or
for a miss entry with a free way in its set, carries 1 in its owner way field and the resource in
its miss index field (0 for a way, 1 for a miss entry), and the top keeps such groups in order
(section 3.2).

2.6 Invalidate
--------------

A bank invalidate starts each time the bank's configuration is loaded with its invalidate bit set.
The top withholds the bank's credits at once. The bank issues its window until it is empty, so that
hits are delivered and every other entry leaves for the deferral queue. No miss is allocated while
the invalidate runs. When the bank's outstanding misses have all completed, every ``valid`` and
``protect`` flop is cleared in one cycle, the bank's conflict groups are woken and credits are
taken again. The other banks keep running. An invalidate loaded while one runs in the same
bank starts again when that one ends.

An invalidate ends at most 8 cycles after both its window is empty and the last of the bank's
outstanding misses has completed. The window is empty within 6 x (7 x R + 2 x ``WINDOW_ENTRIES`` + 8)
cycles of the start, R being the lane requests that it holds, once the top takes the held groups
as they are presented. For a full window of 10 entries with eight lanes each that is 3,528
cycles. A bank is denied a lane at most three times in a row (section 3.5), so the lane requests
take at most 4 x R offers, of which at most 3 x R are denied. Every issue offers a lane, except a
lookup that moves its entry out of the window (one an entry), a read that a fill cancels (at most
eight), an issue picked in the slot after a denial that finds all its lanes held back when its
offer is formed (at most one a denial) and an entry picked in the cycle after its allocation whose
lanes are all held back (at most once an entry). An issue follows the one before within three slots,
because an entry waits two slots after its read and the oldest entry denied a lane is never held
back.

3 Top level
===========

3.1 Lane queues, credits and admission
--------------------------------------

Each lane's request is taken into an input register at its pins and crosses the spine in the next
cycle to a queue of ``LANE_QUEUE_ENTRIES`` = 5 entries at the central steering. The steering pops
a head late in the cycle, so the pop is registered and the popped entry leaves the queue in the
next cycle, while the entry behind it is presented in its place. The queue's occupancy, the pop
register and the bank field of every entry are kept apart from the entries' node and tag, in a
lane head inside the steering, so that the pop loop stays within the steering while the entries
may lie along the spine. The lane head registers the valid and bank of the next head for both
outcomes of the pop, and the pop selects, so the credit arbitration reads its requests from flops.
The entries' node and tag are held in a ring of slots with one-hot read and write pointers. A
request is written where the write pointer stands and nothing moves on a pop, so the slots take
only the lane's own input, and the read pointer follows the registered pop a cycle after the
arbitration decides. A second register returns the pop to the
pins, which keep five lane credits, one for each queue entry, so that ``lane_req_ready`` is
registered and follows the credits. A credit comes back five cycles after its request was taken,
which lets a lane transfer a request in every cycle. In each cycle every queue head is steered to its bank when admission allows and the
bank has a credit. The steered request is registered at the top, crosses the spine and is
registered again at the bank's pins. The top keeps ``free[b]``, the configured window limit less
the bank's occupied entries and the requests in flight to it. The count follows a change of the
limit two cycles after it and falls below zero when the limit is lowered under the entries in use. Bank b has a credit
while ``free[b]`` is above zero and the bank is not withholding credits. A head that was not
popped in the previous cycle still holds the node that the steered registers loaded, and rides on
the lowest such head of the same node and bank that asks for a credit. A rider asks for no credit
and is steered in the cycle in which that head wins. The other heads of bank b and the replay port
win in turn while credits remain, each taking one credit.

Credits come back in three ways. The lanes that took a credit and repeat a node among the requests
steered to one bank in one cycle return their credits from the top's steered registers in the next
cycle, because such lanes take no entry of their own. The bank returns one credit for each node of a cycle's lane
requests that took no entry of its own and one for each freed entry, two cycles after the event
(Interface 7.2), and the top adds these returns to ``free[b]`` in the cycle they reach it. A node
steered to a bank thus holds one credit from the cycle after its steering until the bank reports
that it merged, or until its entry is freed.

The credits keep a free entry for every node. The window offers a free entry to the first lane
request of each node among a cycle's lane requests, in lane order, and then to the replayed group,
and keeps the offered entries out of the list of the next cycle (section 2.2). A bank thus needs
at least as many free entries, less those offered in the cycle before, as it has nodes and groups
among its arrivals. Every node and group of a set steered to a bank in cycle g holds a credit,
since a rider shares a node with the head it rides on, and holds it in the ``free[b]`` that the
grants of cycle g+1 read. The nodes and groups steered to a bank in two consecutive cycles thus
never exceed the limit less the credits still held. Those cover every entry in use, since an
entry's credit is held from its steering until after the bank reports it freed. An assertion in
the window checks that every node and group is offered an entry, and one in the steering that
``free[b]`` never exceeds the limit.

Admission keeps the groups in the deferral queue plus the occupied window entries of all banks at
or below 64, with a replayed list head counted in both, since it keeps its slot while it holds an
entry (section 3.2). The queue has at most eight list heads, two a bank, so the top counts every
group once, as the groups in the queue plus the credits in use at all banks, and keeps that count at
or below 56, which leaves one place for each list head. A lane request counts at once when it
enters the system, a window or the queue. Every head is admitted
while at least eight places remain beyond the heads that may enter in the current cycle, one head a
cycle is admitted while fewer remain, and none when no place remains. A rider takes no place, as it
shares the entry or group of another request. Near the limit the lanes are
admitted in turn, and the turn moves on in the cycle after its lane enters, so a lane may enter twice
in a row. A replay moves a group
without changing the count. A group accepted from a bank counts in the queue at once but leaves
the credits in use only when its entry's credit returns, so the counted sum may exceed 56 by the credits
still in flight, which holds admission until they return. The slots in use plus the occupied
entries thus stay at or below 64 at every window limit. Every group that a bank holds occupies an
entry, so it finds a free slot, a replayed head's miss group included, and the queue cannot fill
while a bank waits on it.

A head that has waited ``PUSH_AFTER_CYCLES`` = 7 cycles without being steered, for want of a credit
or of admission, is written to the queue as a one-lane conflict group, ready at once, in the first
cycle in which it is admitted and the queue's write port is free. Until then it waits in its lane
queue and keeps asking for a credit, except while it is the stalled head next in turn to be pushed,
which waits for the write port only and then goes to the queue even if its bank has a credit again. A
pushed head replays as an entry of its own that never merges (section 2.2, rule 4), so it takes a
bank slot and a credit that the merged lanes behind it would have shared. Seven cycles are longer
than a head waits for a credit in steady traffic on hot nodes, which is therefore never pushed,
while a head for a bank that withholds its credits or whose window waits on misses still leaves its
lane queue.

3.2 Deferral queue
------------------

The queue is a pool of 64 slots in two ``fakeregfile_64x64`` macros side by side (wrapper
``nfb_pool_sram``), 128 bits a slot. A slot holds node[25:2], the lane mask, eight tags, the owner
flag and the owner way, 82 bits in all. Flops beside the macros hold each slot's valid bit, bank,
kind, awaited miss index and ready bit, and a free list gives the next slot. The queue takes one
write and one read a cycle. The write port serves groups held by the banks first and lane heads
pushed after ``PUSH_AFTER_CYCLES`` second. A pushed head is taken from its queue's first slot,
since a stalled lane was not popped in the cycle before. The read port sends one ready group whose
bank has a credit to that bank's replay input, where it competes with the lane heads for the bank's
credits. The offered group asks for its bank's credit in every cycle until it is granted, so it
wins in turn with the lane heads even when the bank's credits return one a slot. It gives way to
the next group only after its bank has had no credit for 4 cycles, and is withdrawn in that cycle.
The search for the next group sees the banks' credits a cycle late and prefers banks that had one,
and it offers ready miss groups before conflict groups, since their reads release protected ways.

The conflict groups that a bank defers for want of a way of their set, and those it defers for
want of a miss entry, are kept in two lists for that bank, in the order in which they first came,
and only each list's head is offered. A group that waits for a miss entry therefore never waits
behind one that waits for a way. While replayed
the head keeps its slot, so it holds a slot and a window entry at once, for which admission keeps a
place (section 3.1). The top follows the lowest lane of its group with that lane's tag,
which no other open request carries. A group that the bank defers with that lane and tag is the
head coming back. As a conflict group it is written into the head's slot and keeps its place, and
as a miss group it takes a free slot and ends the head's turn, whose slot is then released. A beat
for that lane and tag on the bank's beat bus ends the turn as well. A conflict group that carries the heads of both lists of its bank, after a merge in the
window, goes back into the way list's head and ends the other head's turn. Since a kept way or
miss entry goes only to a listed replay (section 2.3), a group in a list is passed by at most one
allocation of what it waits for for each group ahead of it in that list, and by the listed heads
of the other list of its bank. The wake rules are listed below.

=================================  ==============================================================
Group                              Becomes ready
=================================  ==============================================================
Miss group                         On its bank's completion of its miss index
Conflict group from a lookup       On its bank's next ``wake_conflict``
Conflict group from a lane head    When written
Any group                          When written, if its bank presented it as woken or its wake
                                   event arrives in the cycle it is written
=================================  ==============================================================

3.3 Misses and fills
--------------------

A bank presents each miss for one cycle, in the cycle after its allocation, and the top writes it
into that bank's send queue of eight entries. The queue cannot overflow, because a bank has at most
eight misses that the L1 has not taken. A miss arbiter forwards one miss a cycle to the registered
``l1_miss_*`` port, where it is held until ``l1_miss_ready``. It chooses the bank round robin and
takes that bank's oldest miss, so each bank's misses reach the L1 in the order of their allocation.
Between the cycle in which the top takes a miss and the transfer of that miss, at most 32 other
misses are transferred: the one held on the port, seven ahead of it in its own queue, and at most
three of other banks before each of the eight turns of its bank.

Each transfer is registered at the port and reaches the miss's bank on ``miss_accept`` two cycles
after the transfer edge. The queue and the bank keep the same order, so the pulse marks the bank's
oldest miss that the L1 has not taken, and the bank matches fills against that miss from the fourth
cycle after the transfer edge. A fill beat 0 reaches the bank's match three or four cycles after
its own transfer edge, depending on the slot phase. A fill transferred before its miss is therefore
dropped and counted, one transferred after it is matched, and one transferred at the same edge may
be either.

Fill beats are registered at the pins and delayed by zero or one cycle so that each node takes one
slot on the fill bus, beat 0 in c0. That bus is one 256-bit bus along the spine with a valid for the
bank given by node bits [1:0]. A fill on the bus in slot F is known to the top when it registers the
grants at the end of F.c1, which are the grants of the slot F+1 that the fill writes. The block
takes a fill beat in every cycle outside reset.

3.4 Grants and crossbar
-----------------------

Each bank drives one beat bus (256 data bits, lane mask, eight tags, valid and last) along the
spine. One slot ahead of its beats a bank offers the lane mask of the node it will send. For each
lane the top grants at most one offering bank a slot, registers the grants and returns them to the
banks. A bank whose fill is on the bus in the slot of its offer is granted no lane, because the fill
writes its data SRAMs in the slot of the read. The bank sends to granted lanes only and clears only
the lanes whose beats it sent, so a denied lane stays in its entry for a later read. Each lane
output register takes its bank's bus through a 4:1 multiplexer that is selected by the grant of the
slot for both beats, and the lane ports are driven straight from these registers.

3.5 Arbitration
---------------

Every arbiter of the top except the lane grants is a round robin whose pointer moves only past the
last winner. A pointer that moves every cycle can starve a requester whose requests recur with the
two-cycle period of the slots. The arbiters are listed below.

=======================  ========================================  ==============================
Arbiter                  Requesters                                Winners a cycle
=======================  ========================================  ==============================
Credits of bank b        Lane heads for bank b and the replay      Up to the free credits
                         port
Admission                Lane heads                                All, or one near the limit
                                                                   (section 3.1)
Queue write              Held groups (over banks), then pushed     One
                         lane heads
Queue read               Ready groups, banks with a credit first,  One
                         miss groups before conflict groups, and
                         of each bank's ordered conflict groups
                         only the oldest
Miss forward             Banks with a miss                         One
Grant of lane l          Banks offering lane l outside their fill  One a slot
                         slots
=======================  ========================================  ==============================

A round robin alone can lose one bank for ever in the lane grants, when two other banks offer the
lane in alternate slots in step with its offers. The grant of each lane therefore keeps an age
order among the banks that it has denied. A bank denied earlier wins over the others, the longest
waiting first, and it leaves that order when it is granted. When no denied bank offers, a round
robin whose pointer moves only past its winner picks the bank. Once denied, a bank is granted the
lane within four of its offers, offers in its fill slots not counted.

The bank carries that order to the request. Each entry records the lanes that were offered at its
read and not granted. While an entry holds a lane denied, the bank offers that lane from the oldest
entry that holds it denied and from no other, so the bank's next offers of the lane are that
request's own. An entry all of whose lanes are held back in this way is not issued, and the age
arbiter issues the oldest of the other waiting entries. The offer of the slot after a denial is
formed before the bank knows of it, so a bank holds at most two entries denied one lane, and a
denied request is granted within five of its entry's offers, offers in fill slots not counted.
When the entries concerned are issued as soon as they wait, an entry offers again three slots
after its last offer, and a request is granted within 19 slots (38 cycles) of its first offer.
Each read of those entries that a fill cancels adds two slots.

A lane held back for the entry in its read counts as open when the next entry is picked, because
that entry's offer is formed from the settled lanes one cycle later. The bank's other entries then
offer the lane from the slot after the one in which it is granted.

4 Pipeline and slots
====================

4.1 Slot timing
---------------

The table below follows one entry issued in slot S, as seen at the bank's pins. Every bank output
is registered, and every bank input but ``grant_mask`` is registered next to its pin, so the top
has nearly the whole cycle for the spine wires. ``grant_mask`` goes through one AND gate with the
offered mask into the beat register, because beat 0 leaves in the cycle after the grant is
registered.

==========  ======================================  ===========================================
Cycle       Inside the bank                         At the bank's pins
==========  ======================================  ===========================================
S-1.c1      Age arbiter picks the entry             ``slot_first`` high, marking the next cycle
                                                    as c0
S.c0        Tag read, tag and miss table compare,   Beat 0 of a fill for slot S+1, if any
            result registered
S.c1        Result acted on (way flops, LRU, miss   ``offer_valid`` and ``offer_mask``. The top
            table)                                  registers the grants at the end of this
                                                    cycle. Beat 1 of a fill for slot S+1.
S+1.c0      Data read of beat 0, or fill write of   ``grant_mask``, held for both cycles of the
            beat 0 with the read cancelled. Victim  slot
            tag presented to the tag SRAM on a
            miss.
S+1.c1      Data read or fill write of beat 1.      Beat 0 on ``beat_*``, ``beat_mask`` equal to
            Victim tag written.                     the granted lanes of the offer
S+2.c0                                              Beat 1 on ``beat_*`` with ``beat_last``
==========  ======================================  ===========================================

A fill's beats are on the fill bus in c0 and c1 of the slot before the one in which they are
written, so the top knows the fill when it registers the grants of that slot and denies the bank.

4.2 Latency
-----------

The stages below count cycles from the edge that transfers a request at a lane port (the end of
cycle 0) to the edge at which the lane takes beat 0, on an uncontended hit. The steered request is
registered at both ends of the spine, at the top and at the bank's pins. The pipeline takes 10
cycles, or 11 when the entry waits for a c1 to be issued, and the limit is 11.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      Request transferred into the lane input register
1      Spine to the central lane queue, first queue slot
2      Admission, credit arbitration and steering, registered at the top
3      Spine to the bank, bank input register
4      Window compare, merge or allocate
5      Age arbiter pick in c1 (one more cycle when cycle 5 is a c0)
6      Tag read and compare (S.c0)
7      Offer at the top, grant registered (S.c1)
8      Data read of beat 0, grant gated into the beat register (S+1.c0)
9      Beat 0 on the beat bus, crossbar, lane output register (S+1.c1)
10     Beat 0 taken by the lane at the end of this cycle, 11 after a slot wait
=====  ===================================================================

The lane's own register stage in cycle 1 was added because the lane heads, spread over the 525 um
of the south edge, could not reach the central credit arbitration and return the pops in one
cycle at placement (run ``top_dp4``). No cycle is left under the limit. The window compare cannot be split over two cycles, because a
request must merge in the cycle it arrives. It compares the eight lane requests with the 10
entries, with each other and with the replayed group, 116 compares of 24 bits.

4.3 Throughput
--------------

A bank sends one node a slot to every granted lane. When eight lanes request four distinct nodes,
one a bank, every lane is granted in every slot and receives two beats every two cycles, which is
eight lane beats a cycle for the block. The fill bus carries one beat a cycle, so each bank takes a
fill in at most one slot of four and can read in the other three.

The ``broadcast`` run measures every placement of the eight lanes on one hot node a bank, with each
lane offering a request in every cycle and in every other cycle. Every placement reaches 8.00 lane
beats a cycle, one beat a cycle on every lane, in both modes. This includes seven lanes on one bank
and all eight lanes on one node, where a bank delivers one node every two cycles to every lane in
its mask. The lanes of one node share one window entry a cycle, and those whose heads waited a
cycle share one credit (section 3.1).

5 Configuration ring
====================

5.1 Chain and commands
----------------------

The ring is a bit-serial chain in the ``ring_clk`` domain. It runs from ``ring_in`` through the
head segment of the top, through ``u_bank0`` to ``u_bank3`` (entering each bank on its west edge
and leaving on its east edge) and through the tail segment of the top to ``ring_out``, 328 bits in
all. Every segment is a shift register. ``ring_shift`` moves the chain one bit a ``ring_clk``
cycle towards ``ring_out``, ``ring_capture`` loads status into the chain and ``ring_update`` takes
configuration from it. The chain map, every field and the host's rules are given in the Interface,
section 6. The segments are summarized below.

========  ====  =============================================  =====================================
Segment   Bits  Configuration                                  Status
========  ====  =============================================  =====================================
Head      8     Window limit, count enable, count clear        None
Bank      64    Invalidate                                     Hits, misses, merges, dropped fills
Tail      64    None                                           Requests, deferrals, replays, denied
                                                               grants
========  ====  =============================================  =====================================

5.2 Clock crossing
------------------

Each segment with configuration crosses to ``clk`` by a four-phase handshake whose request and
acknowledge each pass a two-flop synchronizer (``nfb_bit_sync``). ``ring_update`` copies the
segment's configuration field into a staging register and marks an update pending. When no
handshake runs and the acknowledge is seen low, the ring side copies the staged value into
``config_hold`` and raises the request. The core side, on seeing the request, loads its applied
configuration from ``config_hold`` and raises the acknowledge. The ring side then lowers the
request, and the handshake ends when the ring side sees the acknowledge low. Because
``config_hold`` changes only when a request rises, it is stable for the whole handshake. Updates
that arrive during a handshake are merged, and the last is applied next.

After a core reset the core side raises ``fetch`` until it has loaded a configuration, and the ring
side answers with a handshake of the staged value. After a ring reset the ring side runs a
handshake with the defaults by itself. The core side loads nothing and holds its acknowledges low
while the ring reset, synchronized into ``clk``, is asserted.

Status returns the same way. ``ring_capture`` raises the capture request, the core copies the
segment's counters into a hold register in one cycle and acknowledges, and the ring side loads its
shift register from the hold register. The head has no status and its capture loads zeros at once.

With these synchronizers an update is applied in the core within two ``ring_clk`` cycles of
``ring_update``, a capture has loaded the chain within four ``ring_clk`` cycles of
``ring_capture``, and a handshake has ended within seven. The host therefore waits eight
``ring_clk`` cycles after each command.

6 Resets
========

6.1 Distribution
----------------

``rst_n`` and ``ring_rst_n`` each pass a two-flop reset synchronizer at the top
(``nfb_reset_sync``, asynchronous assertion, synchronous release, bypassed to the raw pin by
``test_mode``) and then a registered tree of two stages into each partition. The top's own logic
takes a tree of the same depth, so the top and the banks release in the same cycle. Functional
flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. The port flops of
``lane_req_ready``, ``lane_beat_valid``, ``l1_miss_valid`` and ``l1_fill_ready`` are reset
directly by the synchronizer output. The core reset acts at the ``clk`` edges listed below. Every
edge after the rise comes one edge later when the synchronizer's first sample of the rise is
metastable.

=============================  ====================================================================
Edge                           Effect
=============================  ====================================================================
1st after ``rst_n`` falls      ``lane_req_ready``, ``lane_beat_valid``, ``l1_miss_valid`` and
                               ``l1_fill_ready`` low
3rd after ``rst_n`` falls      Every other ``clk`` register cleared
2nd after ``rst_n`` rises      Synchronizer released
4th after ``rst_n`` rises      Tree released in the top and in every bank
5th after ``rst_n`` rises      First edge at which the core runs. ``l1_fill_ready`` rises.
=============================  ====================================================================

The ring reset acts at the same edges of ``ring_clk``, so the ring takes its first command at the
fifth edge after ``ring_rst_n`` rises, or the sixth.

6.2 Core reset alone
--------------------

A core reset clears every ``clk`` register and every valid bit. It cancels every request in flight
without a beat, because the lanes are reset with the block, and the L1 cancels this block's
outstanding reads and held fill beats under the same reset (Interface, section 8). The counters are
cleared. The ring domain keeps its chain and its staged configuration. After release the core
fetches the configuration, and ``lane_req_ready`` rises once the head and all four banks have
applied it, within eight ``ring_clk`` cycles of the release. A fill that arrives after release and
matches no outstanding miss is dropped and counted. Without the L1's cancel such a fill could
satisfy a new miss for the same node with data from before the reset.

6.3 Ring reset alone
--------------------

A ring reset returns the ring registers to their defaults, clears the chain, forces ``ring_out``
low and makes the ring ignore its commands. Traffic does not stop. The core keeps its applied
configuration while the reset lasts and takes nothing from the ring. After release the ring sends
the defaults, so a ring reset alone returns the block to its default configuration. The counters
are not cleared.

When both resets are asserted, the block behaves as under a core reset. The defaults are applied
by the first handshake after the later release, and ``lane_req_ready`` rises within eight
``ring_clk`` cycles of that release. The core may first apply the staged configuration, which the
defaults then replace.

6.4 Minimum lengths
-------------------

The minimum length of each reset is given below. Both clocks must run during every reset.

==============  =============================  ===============================================
Reset           Minimum assertion              Set by
==============  =============================  ===============================================
``rst_n``       8 ``clk`` cycles (6.7 ns)      3 cycles for the tree, the rest for the L1's
                                               cancel
``ring_rst_n``  2 ``ring_clk`` cycles (20 ns)  A clean assertion of the synchronizer
==============  =============================  ===============================================

The synchronizer asserts at once, so the port flops fall at the first edge and the tree clears
every other ``clk`` register at the third edge after ``rst_n`` falls. Three edges are needed so
that the whole core is in reset before ``rst_n`` rises, and the L1 and the lanes, which take the
same reset, see no transfer after the release that predates it. The ring handshakes add nothing to
this length. The core side of each handshake is cleared with the rest of the core, the ring side
raises a new request only once it has seen the acknowledge low, and ``config_hold`` changes only
when a request rises. An acknowledge cut short by a reset lasts less than one
``ring_clk`` cycle, and whether the ring side sees it or not, the handshake that follows completes
with the staged value. The length is set at eight cycles, of which the block needs three, so that
the L1 has eight cycles of asserted reset for its cancel.

The ring reset reaches every ``ring_clk`` register at the third edge after it falls, and the tail
segment, which drives ``ring_out``, at the first. The synchronizer holds it for two edges after
it rises, so tree stage 2 stays low over at least four edges. Two cycles of assertion make the reset independent of the synchronizer flops' pulse width.
The clock-domain copy of the ring reset in the core is taken from the same tree output and falls
within three ``clk`` cycles after stage 2 does, well before ``config_hold`` is cleared at the next
``ring_clk`` edge. It stays asserted for at least four ``ring_clk`` cycles (48 ``clk`` cycles),
while the core needs one edge to drop its acknowledges. The ring's own acknowledge
synchronizers are cleared by the reset and restart from the dropped level. No handshake has to
complete, so two cycles suffice.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The block is a rectangle of about 600 x 240 um (2.5:1). The four partitions, about 112 x 98 um
each, sit in a row along the north edge with 8 um channels, except the middle one under the L1
pins, which is just under 10 um wide. The row is centred, and the top's own area continues west
and east of it. The top's spine runs along the south edge. The
outline is fixed at RTL freeze from the measured track demand.

The spine height is set by routing. About 2,200 signals cross it horizontally (an estimate): four
beat buses of 314 wires, the request broadcast, the fill bus, and the replay and deferral groups.
They use M4 and M6, with M2 for short runs. A spine of 135 um holds 2,812 M4 tracks at 48 nm and
2,109 M6 tracks at 64 nm, so the signals take 45% of them before straps and the clock trunk, within
the target of 50%.

A partition's macros take 2,985 um\ :sup:`2` of its 10,976 um\ :sup:`2`. At the starting
utilization of 54%, standard cells and macros over the core, 2,942 um\ :sup:`2` remain for cells,
an average of 0.113 um\ :sup:`2` for each of 26,000 cells (an estimate). At the first synthesis
the bank's 26,332 cells took 3,396 um\ :sup:`2`, 0.129 um\ :sup:`2` a cell, and its floorplan at
54% came to a core of 116 x 102 um.

7.2 Partition floorplan
-----------------------

Inside a partition the data SRAMs stand upright on the west and east flanks, flush with the north
edge, pins facing inward. The tag SRAMs sit at the north centre, and the window and arbiter fill
the middle. Every signal pin is on the south edge facing the spine, except the ring pins, which
enter on the west edge and leave on the east edge. All four copies are placed in the same
orientation.

7.3 Top floorplan and pins
--------------------------

Each lane's input queue, 4:1 beat multiplexer and output registers sit under its 75 um segment of
the south edge. The deferral queue macros, the steering and credit logic, the miss arbiter, the
miss send queues and the L1 registers sit at the centre of the spine. The top's cells are sparse in the
spine, as expected for a bus spine. The outer channels carry only the ring and power. The middle
channel keeps rows in its northern 20 um, which hold each L1 input's first buffer and each L1
output's last buffer beside its pin, and all the L1 wires run down it to the spine. The pins are
placed as listed below.

======================  ==========  =====  =====================================================
Pins                    Edge        Count  Placement
======================  ==========  =====  =====================================================
Lane request and beat   South       2,384  Lane order, 298 pins in each lane's 75 um
``clk``, ``rst_n``      South       2      Centre
L1 miss and fill        North       313    Over the middle channel, about 9 um, on M3, M5
                                           and M7 in turn
Ring and test           West        27     No order required
======================  ==========  =====  =====================================================

The L1 wires come down the middle channel on M3, M5 and M7 to their registers in the spine, whose
vertical tracks there they share with the ring and the supply straps.

7.4 Clocks
----------

``clk`` enters at the south centre. A trunk on M5 and M6 with double width and spacing runs along
the spine to the clock pin at the south centre of each partition and to the lane register groups,
and the top's sinks are delayed to match the partitions' internal latency. The clock targets are
listed below.

=======================================  ===========
Target                                   Limit
=======================================  ===========
Insertion from ``clk`` to any flop       595 ps
Skew within a partition                  80 ps
Skew across the block                    100 ps
Setup and hold uncertainty               25 ps, 8 ps
=======================================  ===========

Clock gates are ``ICG`` cells. A gate's clock arrives ahead of its registers' by the gate's own
delay, so its enable must come from registers early in the cycle. The bank gates the window's nodes
and tags, the deferred group and the beat data in the RTL through ``nfb_clock_gate``, whose test
enable is ``scan_en`` and holds them open in ``shift``. The window gates open on conditions taken
from registers alone, and the exact merge outcome selects the slots behind them. Payload registers
whose valid arrives at the pins (lane requests, the replayed group, fill beats) load in every cycle,
because the valid comes too late for a gate. Synthesis adds gates for the register groups of four
or more on a clock port's own net that share an enable, and never behind another gate. Every
register of the top's steering keeps a multiplexer for the same reason, since its enables follow
the credit arbitration. Before the tree is built each gate is split into copies of at most 24
registers, each at the centre of its registers, and takes its test enable from the scan enable net
of one of its own registers. The trees then start from the clocks, so that each gate drives a small
tree of its own, balanced against the free registers, and the SRAM clock pins each take a buffer of
their own from the register tree. At the top, the ungated registers are grouped like the gate
copies behind a buffer each, and the trunk's taps feed every gate copy and group buffer, so that
each register of the top sits at one depth below the trunk. There a copy or group also keeps its
registers within 60 um in width plus height and never has fewer than four, and the trunk feeds
each leaf buffer of the taps through one BUFx12, which clocks the top's registers later to meet
the partitions' registers. ``ring_clk`` enters on the west
edge and feeds only the ring segments and the ring reset synchronizer.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. SLVT cells are at
most 28% of cells. LVT is the first flavour, so flops and clock buffers are LVT.

7.5 Clock domain crossings
--------------------------

The two clocks meet only in the ring segments. The request, acknowledge, fetch and capture signals
and the ring reset cross through ``nfb_bit_sync``. The data paths from ``config_hold`` to the
applied configuration and from the status hold register to the chain carry a maximum delay of one
``clk`` period. The data is launched with or before its request and is used at least two
destination cycles after the request, so that limit leaves it settled with a full cycle to spare.

8 Power grid and IR budget
==========================

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6. In
four windows the M5 straps stand at half the grid's pitch, 1.35 um, reserved before placement
(``reserved_strap_windows``). Two are the bands under the data SRAMs, from the core's south edge
to the SRAMs' halos and over the flank buses' pin rows, which hold the flank buses' pin registers
and buffers and the beat registers, the partition's densest current. The other two are the top
rows between each data SRAM's halo and the pin-side halo of the tag SRAM beside it, 10 um deep,
where the SRAM clock buffers stand and the tag SRAMs' signal wires take the M5 tracks. In all four
routing leaves few free M5 tracks to the IR ECO (section 8.2). Each window reaches past the
core's edge rail, so that the straps join it. The
top adds M7 straps, which reach the partitions' M6 pins and the spine's cells, and M8 and M9
meshes. The bumps are a 50 um grid over the whole block, about 60 of them, with VDD and VSS
alternating, and each bump feeds the M9 and M8 straps across its whole pad.

The IR limit is 3% per rail at 1.25 times the power-virus power. Static drop scales with current,
so this is 2.4% at the virus power, which is what the sign-off analysis measures. The drops of the
two levels add at a partition's cells, so the limit is shared as below.

=======================================  ======================  ======================
Share                                    At 1.25 x virus power   At virus power
=======================================  ======================  ======================
Partition, M6 pins to cells              0.625%                  0.5%
Top, bumps to partition pins and spine   2.375%                  1.9%
Block                                    3.0%                    2.4%
=======================================  ======================  ======================

The power virus is every lane requesting a distinct node every cycle, every bank reading or
refilling in every slot and beats toggling every bit. Its power is estimated at 130 to 170 mW,
about 1 W/mm\ :sup:`2` on this outline and about 9 mA a VDD bump at 170 mW. The SRAMs are taken at
the figures below at full rate.

=====================  =====  ======  =======
Macro                  Count  Each    Total
=====================  =====  ======  =======
``fakeram_256x128``    8      3.0 mW  24.0 mW
``fakeram7_64x28``     8      0.6 mW  4.8 mW
``fakeregfile_64x64``  2      0.6 mW  1.2 mW
All                    18             30.0 mW
=====================  =====  ======  =======

The kit's SRAM views charge 1.345 pJ a clock edge on every macro, which is not the specified
power. The flow and sign-off therefore read run-time copies of the three views, generated from the
kit's files at build time, whose clock-pin energy gives the figures above at 1.2 GHz (2.5 pJ and
0.5 pJ a cycle). Every power and IR figure that rests on these views is an estimate.

Sign-off measures power and IR drop over the virus phase of the bench's ``workload`` run. In that
phase every lane requests a distinct resident node in every cycle, every bank reads a node in every
slot, and beat 1 of each node is the complement of beat 0, so that the beat buses and the lane
registers toggle nearly every bit in every cycle.

The refills of the virus cannot run in the same window. A lookup that misses leaves the data SRAMs
idle in the slot after it, and the fill of its node takes a later slot of the same bank. A fill
takes the idle slot only if it reaches the bank in exactly that slot, and the L1 cannot time its
fills against lookups that the ports do not show. While the L1 returns one beat a cycle, a bank
therefore reads or fills in about two thirds of its slots, as in the run's fill phase. In the
virus window the fill aligner, the fill bus, the fill register of each bank, the miss path and
the deferral queue's miss traffic stand still. In the fill phase of run ``top_t25`` with
``bank_r8`` these draw 19.6 mW more than in the virus phase, which puts the whole virus at about
156 mW against the 136.9 mW measured over the virus phase (estimates).

The sign-off IR check of the top holds each supply at its bumps. A bump pad of 16 um is given by
the crossings of its net's M9 and M8 straps under it, nine for each bump, because one point would
feed a single M9 strap and read about 1.6 times the pad's drop. ``make top-bumps`` writes these
points from the top's grid to ``signoff/nfb_top.bumps.toml``.

The grid is checked by a static IR analysis on the floorplan, with the estimate above, before
placement. The spine's beat drivers and the SRAM edges are the expected hot spots. Each level's
routed database is analysed by the sign-off IR check, and its hot spots are cleared by a scripted
ECO on that database (section 8.2).

8.1 Hot spots
-------------

A hot spot is a tile of a level's sign-off drop map, over the virus window, whose worst supply pin
drops more than half of the level's share: 0.25% in a partition and 0.95% at the top. The tiles
are 2.7 um square in a partition, one M5 strap pitch, and 5 um at the top. The virus window
leaves out the refills, and at the top the fill phase alone drops more than the virus window
(1.030% against 0.749% on VDD in ``top_t25``). Static drop is linear in the load current, so a
node below half its share in each window stays within the share under a virus that reads and
refills at once.

The hot spots found on the routed databases before the ECO are listed below, with the highest
tiles below the threshold where a level has none.

==============  ====  ===============  =======  ================================  ====================================
Level, run      Rail  Place (um)       Drop     Worst pin                         Cause
==============  ====  ===============  =======  ================================  ====================================
``bank_r16``    VSS   (40.8, 103.7)    0.318%   ``clkbuf_sram_0``                 SRAM edge (hot spot)
``bank_r16``    VDD   (40.8, 103.4)    0.244%   ``clkbuf_sram_0``                 SRAM edge (below threshold)
``bank_r16``    VDD   (south bands)    0.127%   output buffers ``output778``      beat drivers (below threshold)
``top_t25``     VDD   (108.4, 183.4)   0.749%   ``u_bank0`` supply pins           partition load (below threshold)
``top_t25``     VDD   (360.6, 11.1)    0.746%   beat bus repeaters at the lanes   beat drivers (below threshold)
``top_t25``     VDD   (290.1, 129.3)   1.030%   fill bus repeaters                L1 buffers under the middle channel
                                                                                  (hot spot in the fill phase trial)
==============  ====  ===============  =======  ================================  ====================================

The partition's hot spot is the SRAM clock buffer in the top row beside the west tag SRAM. The
tag SRAM's pins lie on its west edge, its signal wires take the M5 tracks between the last M5
strap outside its halo (x = 39.1 um) and the halo, and the top row's rails carry the buffer's
current from that strap's via stacks. The beat registers and output buffers along the south edge,
in the reserved bands, read about half the threshold. At the top the sign-off check draws each partition's
whole current at the middle of its supply pins, which gives the partitions' centres as the worst
points, and the repeaters of the beat buses at the lane output multiplexers along the south edge
of the spine lie between bumps. The fill phase of ``top_t25`` (a trial window, not the sign-off
window) peaks at the repeaters that carry the fill bus from the L1 ports, under the middle channel
between ``u_bank1`` and ``u_bank2``.

8.2 IR ECO
----------

The ECO runs on each level's final database after the frozen flow (``make bank-ir-eco``, ``make
top-ir-eco``) and changes no cell, pin or signal wire. It copies every supply strap of one layer,
M5 in a partition and M7 at the top, onto free tracks between the grid's straps, together with
the via stacks to the rails and the vias to the layers above and below that the grid has at the
same places. Each copy keeps only the spans that clear every other net's shape by 50 to 100 nm
and the vias that land on metal of their own net, and is placed at the shift that joins the most
vias. A copy takes no span that a strap of its own net already covers, so in a partition's
reserved band it adds nothing to the reserved straps. The grid leaves no M8 track free, since its
2 um straps stand at the 1 um spacing that the kit requires beside wide metal, and reserves none
on M7. The ECO therefore takes the M5 and M7 tracks that routing left free. Each level has its own sign-off configuration for the ECO
(``signoff/nfb_bank.ir_eco.toml``, ``signoff/nfb_top.ir_eco.toml``), which holds the final
database as its frozen start and states the targets below as goals. The measured figures are
estimates, since they rest on the typical-only SRAM views, and are recorded in
``runs/ir_eco_1.rst`` and ``runs/bank_route_10.rst``.

======================  ================  ================  ======================================
Figure                  Partition target  Top target        Last measured after the ECO
======================  ================  ================  ======================================
IR peak, either rail    0.25%             0.95%             0.299% (``bank_r16``),
                                                            0.680% (``top_t25``)
Hot spots left          none              none              one in the partition, the SRAM clock
                                                            buffer ``clkbuf_sram_0`` (``bank_r16``);
                                                            none at the top
======================  ================  ================  ======================================

``bank_r16`` had reserved straps in the bands under the data SRAMs only. The windows beside the
tag SRAMs (section 8) came after it and have not been through a routed IR analysis.

9 Test and scan
===============

Scan is full, with ``SDFHx1`` swapped in for every flop after synthesis. Each domain has its reset
synchronizer at the top, bypassed by ``test_mode``. Chains never mix ``clk`` and ``ring_clk``
flops and never end on a synchronizer's first stage. In ``shift`` both clocks run at 10 ns,
``test_mode`` and ``scan_en`` are held high and the ports have a budget of 4 ns. The chains are
listed below.

============  ======  ============  ======================================================
Level         Chain   Clock         Content
============  ======  ============  ======================================================
``nfb_bank``  0, 1    ``clk``       The bank's ``clk`` flops
``nfb_bank``  2       ``ring_clk``  The bank's ring segment
``nfb_top``   2b + c  ``clk``       Top ``clk`` flops out to chain c of ``u_bank``\ b
                                    and top flops back to the port (b = 0 to 3, c = 0 or 1)
``nfb_top``   8       ``ring_clk``  Top ring flops and chain 2 of every bank in ring order
============  ======  ============  ======================================================

In the RTL every ``scan_out`` of a bank is tied low and the top's ``scan_out[k]`` is the bank's
output of that chain. The flops are stitched after placement by the flow's own stitching stage,
which orders each clock's flops by location, balances the chains to within one flop and
joins every clock gate's test enable to ``scan_en``. In the bank of run ``bank_r1`` the chains hold
1,500, 1,500 and 76 flops. At the top a chain's own flops form two segments, one from
``scan_in[k]`` out to the partition's scan input and one from the partition's scan output back to
``scan_out[k]``, so that both ends of every chain lie next to the west-edge test ports. Each
``clk`` chain then holds 2,452 or 2,453 flops in all and chain 8 holds 402 (stitching of the placed
top of run ``top_dp9`` with the partition of run ``bank_r2``). A ``clk`` chain takes about 25 us to
load at 100 MHz.

10 Verification
===============

A SystemVerilog reference model is written from this specification ahead of the RTL. The
self-checking top-level testbench compares every beat with the model, with the order free between
requests, and checks the port rules of the Interface. Its runs are listed below by their ``+test``
argument.

==================  ===========================================================================
Run                 Content
==================  ===========================================================================
``workload``        Power virus, fill rate and activity for power analysis
``broadcast``       Eight lanes on four hot nodes, one a bank
``latency``         Single uncontended hits
``miss_storm``      Misses with ``l1_miss_ready`` held low, admission limit, fills racing
                    deferred groups, and ``window_limit`` = 1 under set conflicts and misses in
                    one bank, drained after traffic
``merge``           Merges in every pattern, re-queue on a started read, replay collisions,
                    grant conflicts
``fill_race``       Fills racing lookups and granted reads, consecutive misses, eviction and
                    starvation
``invalidate``      Invalidate under broadcast traffic and under misses
``ring``            Ring access, status counters, single-domain resets after updates
``reset``           Each reset alone and both in mid-traffic, memory changed during a core reset
``reset_sweep``     Updates at each of the first ``ring_clk`` edges of the fetch after a core
                    reset, and resets in each cycle of a transfer between the clocks
``fairness``        Longest waits of streaming lanes alone and in pairs on shared banks, against
                    the bounds of sections 3.1 and 3.5
``miss_fairness``   Longest waits of lanes on one set of one bank and behind a slow miss port
==================  ===========================================================================

The figures that the runs report are listed below with the values measured on the RTL with
``WINDOW_ENTRIES`` = 10. ``hit_latency_cycles`` counts from the cycle after the transfer to the
cycle in which beat 0 is on the lane port, one less than the edges of section 4.2, so its target
of 10 is the limit of 11 edges. The largest value seen, 10, is the case with a slot wait.

========================  =============  ========  =============
Figure                    Target         Measured  Run
========================  =============  ========  =============
``lane_beats_per_cycle``  At least 7.95  8.00      ``broadcast``
``hit_latency_cycles``    At most 10     10        ``latency``
``fill_beats_per_cycle``  At least 0.95  0.984     ``workload``
========================  =============  ========  =============

The workload run measures the fill rate and gives the activity for power analysis. In its fill
phase every lane requests a distinct node every cycle, and the L1 model returns one fill beat a
cycle after a fixed latency of 32 cycles. In its virus phase every lane requests distinct resident
nodes with complementary beats, so that every bank reads in every slot and every beat bit
toggles. Refills cannot run in that phase (section 8), so the fill path is measured in the fill
phase. The activity reached is given in the Design Review, section 3.

The miss, fill and deferral rules are checked in Murphi (rumur) by ``make model``, outside CI, with
one model of the messages and one of the bank pipeline, cycle by cycle, at the smallest size at
which requests collide. They check ownership, data, order and deadlock. The message model also
checks that no node has two outstanding misses and that a fill completes only a miss that the L1
has taken, with an L1 that holds a miss on its port for any time and sends fills at any time.
Their sizes, results and counterexamples, and what each model leaves out, are given in the
Protocol models, sections 1, 4, 5 and 6, where each counterexample names the bench run that covers
it.

11 Sizes
========

The estimates below come from the requirements. The other figures are from the first synthesis
with the project's flow (LVT cells, slow corner) and count each level's own cells, macros
excluded. The bank holds four macros and the top two (sections 2.1 and 3.2).

============  ===============  ===============  =======  ======  ===========
Level         Estimated cells  Estimated flops  Cells    Flops   Clock gates
============  ===============  ===============  =======  ======  ===========
``nfb_bank``  26,000           3,000            26,332   3,076   189
``nfb_top``   18,000           5,000            41,232   6,537   273
Block         122,000          17,000           146,560  18,841  1,029
============  ===============  ===============  =======  ======  ===========

``WINDOW_ENTRIES`` was set from the bank's size at the first synthesis, listed below. Ten entries
come nearest the estimate of 26,000 cells. With ten entries the bank's detailed placement met the
slow corner within 0.2 ps (setup WNS -0.2 ps), so timing does not cap the window.

=======  ======
Entries  Cells
=======  ======
16       34,694
12       28,923
11       27,790
10       26,332
=======  ======
