======================
Georgina-NFB Interface
======================

1 Conventions
=============

This document specifies what is seen at the ports of ``nfb_top`` and of its partition
``nfb_bank``. The function behind the ports is described in the Specification.

Every top-level port is a scalar or a packed vector. A lane vector packs lane 0 in the least
significant slice, so lane i uses ``lane_req_node[26*i+25:26*i]``, ``lane_req_tag[6*i+5:6*i]`` and
``lane_beat_data[256*i+255:256*i]``. A transfer takes place at a rising edge of ``clk`` at which
valid and ready are both high. Every output is driven straight from a register, and no ready
depends on the valid of the same cycle.

An input budget is the latest arrival after the clock edge. An output budget is the time after the
edge by which the port must be valid. A lane beat valid 330 ps after the edge leaves the lane an
output delay of 833 - 330 = 503 ps. An L1 output with an output delay of 420 ps is valid within
413 ps of the edge.

2 Top-level ports
=================

2.1 Lane request
----------------

The request port of each lane is listed below.

======================  ===  =====  ======  ==================================================
Port                    Dir  Width  Budget  Meaning
======================  ===  =====  ======  ==================================================
``lane_req_valid``      in   8      300 ps  Lane i offers a request
``lane_req_ready``      out  8      330 ps  Lane i holds a credit for its input queue and takes
                                            a request at this edge
``lane_req_node``       in   208    300 ps  Node index, 26 bits a lane. Bits [1:0] select the
                                            bank.
``lane_req_tag``        in   48     300 ps  Request tag, 6 bits a lane, returned with the node
======================  ===  =====  ======  ==================================================

A lane may lower ``lane_req_valid`` or change its node and tag in any cycle before the transfer.

2.2 Lane beat
-------------

The beat port of each lane is listed below. A lane takes a beat in every cycle.

======================  ===  =====  ======  ==================================================
Port                    Dir  Width  Budget  Meaning
======================  ===  =====  ======  ==================================================
``lane_beat_valid``     out  8      330 ps  A beat for lane i
``lane_beat_last``      out  8      330 ps  The beat is beat 1 of its node
``lane_beat_tag``       out  48     330 ps  Tag of the request that the node answers
``lane_beat_data``      out  2048   330 ps  Beat data, 256 bits a lane
======================  ===  =====  ======  ==================================================

2.3 L1 miss and fill
--------------------

The ports to the L1 are listed below.

======================  ===  =====  ======  ==================================================
Port                    Dir  Width  Budget  Meaning
======================  ===  =====  ======  ==================================================
``l1_miss_valid``       out  1      420 ps  A miss is offered
``l1_miss_ready``       in   1      420 ps  The L1 takes the miss at this edge
``l1_miss_node``        out  26     420 ps  Node index to fetch
``l1_fill_valid``       in   1      420 ps  A fill beat is offered
``l1_fill_ready``       out  1      420 ps  The block takes a fill beat at this edge. High in
                                            every cycle outside a core reset.
``l1_fill_last``        in   1      420 ps  The beat is beat 1 of its node
``l1_fill_node``        in   26     420 ps  Node index of the beat, equal on both beats
``l1_fill_data``        in   256    420 ps  Beat data
======================  ===  =====  ======  ==================================================

2.4 Configuration ring
----------------------

The ring ports are listed below. Their budgets are taken against ``ring_clk``.

======================  ===  =====  ======  ==================================================
Port                    Dir  Width  Budget  Meaning
======================  ===  =====  ======  ==================================================
``ring_clk``            in   1              100 MHz, asynchronous to ``clk``
``ring_rst_n``          in   1              Ring reset, active low, asserted asynchronously
``ring_in``             in   1      4 ns    Serial data into the chain
``ring_out``            out  1      4 ns    Serial data out of the chain
``ring_shift``          in   1      4 ns    Shift the chain one bit this cycle
``ring_capture``        in   1      4 ns    Load status into the chain
``ring_update``         in   1      4 ns    Apply the configuration held in the chain
======================  ===  =====  ======  ==================================================

2.5 Clock, reset and test
-------------------------

The remaining ports are listed below. In ``func`` the test ports are held constant.

======================  ===  =====  ======  ==================================================
Port                    Dir  Width  Budget  Meaning
======================  ===  =====  ======  ==================================================
``clk``                 in   1              Core clock, 1.2 GHz
``rst_n``               in   1              Core reset, active low, asserted asynchronously
``test_mode``           in   1      4 ns    Bypasses both reset synchronizers
``scan_en``             in   1      4 ns    Selects scan shift
``scan_in``             in   9      4 ns    Chain inputs. Chain 2b+c passes ``u_bank``\ b
                                            chain c, chain 8 is the ``ring_clk`` chain.
``scan_out``            out  9      4 ns    Chain outputs
======================  ===  =====  ======  ==================================================

3 Normal operation
==================

3.1 Requests and delivery
-------------------------

Every transferred request is delivered exactly once. The lane receives the node as two beats in
consecutive cycles, beat 0 with ``lane_beat_last`` low and then beat 1 with it high, both carrying
the request's tag. The data of the two beats are the two beats that the L1 returned for the node,
in the same order. The beats of two nodes never interleave on one lane, and a lane receives at most
one node every two cycles. The order in which different requests of one lane are answered is free.

On an uncontended hit beat 0 is taken by the lane at the tenth or eleventh edge after the edge that
transferred the request, within the limit of 11 edges. A lane whose queue is full sees
``lane_req_ready`` low until an entry leaves.

3.2 Misses and fills
--------------------

``l1_miss_valid`` stays high with ``l1_miss_node`` unchanged until the miss is transferred. The
L1 may hold ``l1_miss_ready`` low for any time. The block never has two outstanding misses for one
node, and it has at most 32 outstanding misses, eight a bank. A miss is outstanding from its
transfer until beat 1 of its fill is transferred.

The L1 returns one fill for each miss, in any order and in any cycles, with the two beats of a node
in consecutive cycles, beat 0 first. The block takes a beat in every cycle outside a core reset, so
fills may follow each other without a gap. A fill for a node that has no outstanding miss is
dropped and counted.

4 Where requests meet
=====================

The table below gives the outcome wherever two requests or events can meet on one node, entry,
bank, lane output, tag or port. Where the outcome leaves an order open, the order is free and a
check must accept either.

======================================  ========================================================
Case                                    Outcome
======================================  ========================================================
Two lanes request one node in one       Each joins the waiting entry for the node if its lane's
cycle                                   slot there is free, and those that cannot share one new
                                        entry. A read serves every lane of its entry at once.
                                        Each lane receives the node once with its own tag, and
                                        a lane denied in that slot gets it from a later read.
One lane requests one node twice        The second request cannot join an entry that holds the
                                        lane, so it takes its own entry. The node is delivered
                                        twice, once with each tag, in a free order.
A request arrives in the cycle its      A request compared in the cycle in which the arbiter
entry issues                            picks the entry joins it and is served by that read. A
                                        request compared from the next cycle on, while the entry
                                        is issued or held, takes a new entry.
A replay and a lane head of the same    They never share an entry. Each gets its own, and each
lane reach one bank in one cycle        tag is answered once.
A replayed group and lane requests for  The group takes a new entry of its own. A lane request
one node in one cycle                   that finds a waiting entry for the node with its lane's
                                        slot free merges into it. The others join the group's
                                        entry, except a lane that the group holds, which takes
                                        an entry of its own.
Two banks offer one lane in one slot    One bank is granted the lane. A bank denied the lane
                                        earlier wins, the longest waiting first, and otherwise
                                        the bank is chosen round robin. The other keeps the lane
                                        in its entry and offers it again from that entry alone,
                                        and the request is granted within five of its entry's
                                        offers (Specification, section 3.5). The order of the
                                        two nodes is free.
A fill lands in a slot for which a      Not possible. A fill on the bank's pins in slot F
bank has a read                         writes the data SRAMs in slot F+1. The top's grant
                                        registered at the end of F.c1 is zero for that bank
                                        (counted as denied grants) and the read looked up in F
                                        is cancelled. The entry is issued again with its mask
                                        unchanged.
A lookup finds its node being filled    The entry leaves as a miss group and waits in the queue
                                        for that fill. No second miss is sent.
A fill completes while the group        The group is written to the queue as ready, whether the
waiting for it is held, or in the       completion came while it was held or in the cycle of its
cycle the group is written              write. No group waits for a completion that has passed.
A fill arrives for a node with no       Dropped and counted. The same holds for a second fill of
outstanding miss                        one node.
A fill arrives for a node whose miss    Dropped and counted, since the miss is not outstanding.
is offered and not yet transferred      The miss stays offered, and the fill that answers its
                                        transfer completes it. A fill whose beat 0 is
                                        transferred at the edge that transfers its miss is
                                        either dropped or taken as that miss's fill, and the
                                        order is free.
A newly filled way could be evicted     The way stays protected until the group that caused the
before its requester reads it           miss has delivered to all its lanes, or until an
                                        invalidate.
The admission limit is reached          No lane request enters a window or the queue while the
                                        queue's groups and the windows' entries number 56, each
                                        group counted once, or while credits of groups taken
                                        from the banks are still in flight. The other eight
                                        slots are kept for the replayed heads of the queue's
                                        conflict lists (Specification, section 3.1). Replays and
                                        pushes from the banks continue. Lane queues fill and
                                        ``lane_req_ready`` falls. Nothing is lost.
A bank is invalidated under traffic     Its credits are withheld at once. Its hits are
                                        delivered, its other entries move to the queue, its
                                        outstanding fills complete, and then every node of the
                                        bank is dropped (Specification, section 2.6). Requests
                                        for the bank wait in their lane queues or in the queue
                                        and are served afterwards from fresh fills. The other
                                        banks keep delivering. Requests transferred two
                                        ``ring_clk`` cycles and eight ``clk`` cycles or more
                                        after the ``ring_update`` are served from fills made
                                        after the invalidate.
Two lanes use the same tag value        No conflict, because tags are kept a lane.
Several banks have a miss in one cycle  The misses leave one a cycle, chosen round robin over
                                        the banks, in a free order.
A lane reuses a tag that is still       Not allowed (section 8). The outcome is undefined.
outstanding
======================================  ========================================================

5 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. A request or fill beat that is
transferred at the first ``clk`` edge after ``rst_n`` falls is discarded with the reset. The ports
behave as below under each reset alone. When both are asserted, the core reset column applies and
the ring is in reset as well. The minimum lengths are given in the Specification, section 6.4.

====================  ===========================================  ===============================
Port                  Core reset alone                             Ring reset alone
====================  ===========================================  ===============================
``lane_req_ready``    Low from the first edge after ``rst_n``      Unchanged
                      falls. High again once the configuration
                      is applied (Specification, section 6.2).
``lane_beat_*``       Valid low from the first edge. No beat of    Unchanged, delivery continues
                      a request made before the reset appears
                      after it.
``l1_miss_*``         Valid low from the first edge.               Unchanged
``l1_fill_ready``     Low from the first edge. High again at the   Unchanged, high
                      fifth or sixth edge after ``rst_n`` rises.
``ring_out``          Unchanged                                    Low from the first
                                                                   ``ring_clk`` edge, and until a
                                                                   shift or a capture after the
                                                                   release
ring commands         Taken. An update is applied after the core   Ignored until the fifth or
                      leaves reset. A capture waits for it.        sixth ``ring_clk`` edge after
                                                                   ``ring_rst_n`` rises
====================  ===========================================  ===============================

After a core reset every valid bit is clear, so the first fill taken after the release, in the
first cycle that ``l1_fill_ready`` is high, is dropped and counted, and the first request taken,
in the first cycle that ``lane_req_ready`` is high, is served as a miss. Under a ring reset alone
fills and requests continue unaffected. The applied configuration is kept until the defaults arrive
after the release. Until the staged configuration is applied after a core reset, the defaults of
section 6.3 apply.

6 Configuration ring
====================

6.1 Commands and host rules
---------------------------

The ring commands are sampled at rising edges of ``ring_clk``. ``ring_shift`` moves every bit one
place towards ``ring_out`` and takes ``ring_in`` into chain bit 327. ``ring_capture`` loads the
status fields of every segment into the chain and zeros elsewhere. ``ring_update`` applies the
configuration fields of the chain, and an update that comes while the previous one is still being
applied is merged with it. ``ring_out`` shows chain bit 0.

The host follows these rules:

1. At most one of ``ring_shift``, ``ring_capture`` and ``ring_update`` is high in a cycle.
2. After ``ring_update`` or ``ring_capture`` the host waits eight ``ring_clk`` cycles before the
   next command.
3. The host issues no command while ``ring_rst_n`` is low, nor before the sixth ``ring_clk`` edge
   after it rises.
4. At each ``ring_update`` every configuration field of the chain holds the value to apply. After
   a capture the chain holds status in those bits, so the configuration is shifted in again.
5. The host issues no ``ring_capture`` while ``rst_n`` is low. A capture that a core reset overlaps
   returns a mix of old and cleared counters and completes late, so the host then waits eight
   ``ring_clk`` cycles after ``rst_n`` rises before the next shift, and repeats the capture.

Chain bit k is the k-th bit shifted in, so after 328 shifts the first bit shifted in lies in chain
bit 0. After a capture chain bit k is the k-th bit shifted out, counting from the one shown before
the first shift.

6.2 Chain map
-------------

The segments lie in the chain as listed below. Within a segment, segment bit 0 is the one nearest
``ring_out`` and lies in the lowest chain bit.

===========  ==========  ====  =============  =======================
Segment      Chain bits  Bits  Configuration  Status
===========  ==========  ====  =============  =======================
Tail         0 to 63     64    None           Top counters
``u_bank3``  64 to 127   64    Bit 0          Bank 3 counters
``u_bank2``  128 to 191  64    Bit 0          Bank 2 counters
``u_bank1``  192 to 255  64    Bit 0          Bank 1 counters
``u_bank0``  256 to 319  64    Bit 0          Bank 0 counters
Head         320 to 327  8     Bits 0 to 6    None, a capture loads 0
===========  ==========  ====  =============  =======================

6.3 Configuration bits
----------------------

The configuration fields and their defaults after a ring reset are listed below. Every other bit
is ignored by an update and should be written 0.

============  ============  ================  =======  ==============================================
Chain bits    Segment bits  Field             Default  Meaning
============  ============  ================  =======  ==============================================
320           Head 0        ``count_enable``  1        The counters count while it is 1
321           Head 1        ``count_clear``   0        The counters are held at 0 while it is 1
326 to 322    Head 6 to 2   ``window_limit``  10       Credits a bank. 0 or a value above
                                                       ``WINDOW_ENTRIES`` means ``WINDOW_ENTRIES``.
327           Head 7        Reserved          0
256           Bank 0, 0     ``invalidate``    0        Each applied update with 1 starts one
                                                       invalidate of bank 0. One that comes while an
                                                       invalidate runs starts another after it.
192           Bank 1, 0     ``invalidate``    0        The same for bank 1
128           Bank 2, 0     ``invalidate``    0        The same for bank 2
64            Bank 3, 0     ``invalidate``    0        The same for bank 3
============  ============  ================  =======  ==============================================

The head's default is 0x29 in chain bits 327 to 320. The configuration loaded after a core reset
is the last one staged, so an ``invalidate`` bit left at 1 starts an invalidate then, which finds
the bank empty.

6.4 Status bits
---------------

Each counter is 16 bits wide with its least significant bit in the lowest chain bit. The counters
wrap, are cleared by a core reset but not by a ring reset, are held at 0 while ``count_clear`` is 1
and count only while ``count_enable`` is 1. A capture copies the counters of one segment in one
cycle, and different segments may be copied a few cycles apart. Each counter adds one for each
event listed below.

============================  ====================  =======================================================
Chain bits                    Counter               Event
============================  ====================  =======================================================
Bank base + 15 to base + 0    Hits                  A lookup that hits a valid way, counted again when an
                                                    entry is issued again
Bank base + 31 to base + 16   Misses                A miss sent by the bank
Bank base + 47 to base + 32   Merges                A lane request that joins an entry instead of
                                                    allocating one
Bank base + 63 to base + 48   Dropped fills         A fill that matches no outstanding miss
15 to 0                       Requests accepted     A request transferred at a lane port
31 to 16                      Deferrals             A group written to the deferral queue
47 to 32                      Replays               A group read from the queue and sent to a bank
63 to 48                      Denied grants         A lane offered by a bank and not granted in that slot
============================  ====================  =======================================================

The bank base is 256 for bank 0, 192 for bank 1, 128 for bank 2 and 64 for bank 3. The last four
rows are the tail.

7 Bank ports
============

7.1 Timing
----------

Every output of ``nfb_bank`` is driven from a register. Every functional input except the two resets
is registered next to its pin, apart from ``grant_mask``, the one exception. It goes through one AND
gate with the offered mask into the beat register at the end of S+1.c0, because beat 0 leaves in the
cycle after the top registers the grant. The cycle of each port within a slot is given in the
Specification, section 4.1, and the budget of each port, ``grant_mask`` included, in the Port
Budgets, section 2.

``defer_accept`` is a one-cycle pulse. The pulse reaches the bank's pin register a cycle later, and
the bank's next group comes back through its output register and the top's input register, so the
top's copy of the port still shows the accepted group for a while. The top therefore ignores
``defer_*`` of a bank for ``ACCEPT_BLANK_CYCLES`` = 3 cycles, starting with the cycle of each
accept pulse.

``miss_valid`` is high for one cycle for each miss that the bank allocates, and the top takes every
such miss. ``miss_accept`` is a one-cycle pulse for each miss of the bank that the L1 takes, two
cycles after its transfer on ``l1_miss_*`` and in the order in which the bank presented the misses.
The bank has at most eight misses presented and not yet accepted.

7.2 Port list
-------------

The ports of ``nfb_bank`` are listed below. The parameter ``WINDOW_ENTRIES`` sets the window
size. Its default is the package constant of the same name, 10.

======================  ===  =====  ==============================================================
Port                    Dir  Width  Meaning
======================  ===  =====  ==============================================================
``clk``                 in   1      Core clock
``rst_n``               in   1      Core reset from the top's tree, synchronous
``ring_clk``            in   1      Ring clock
``ring_rst_n``          in   1      Ring reset from the top's tree, synchronous to ``ring_clk``
``test_mode``           in   1      Test mode
``scan_en``             in   1      Scan shift
``scan_in``             in   3      Chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``
``scan_out``            out  3      Tied low in the RTL, stitched after placement
``slot_first``          in   1      High in the cycle before each c0
``window_limit``        in   5      Applied window limit, spare for status
``count_enable``        in   1      Applied counter enable
``count_clear``         in   1      Applied counter clear
``req_valid``           in   8      Steered lane request valid, one a lane
``req_node``            in   192    node[25:2] of each lane's request
``req_tag``             in   48     Tag of each lane's request
``replay_valid``        in   1      A replayed group
``replay_node``         in   24     node[25:2] of the group
``replay_mask``         in   8      Lane mask of the group
``replay_tags``         in   48     Tags of the group
``replay_owner``        in   1      The group allocated the way that it will hit
``replay_owner_way``    in   1      That way. For a conflict group, 1 when it is listed
``credit_return``       out  5      Entries freed plus nodes of a cycle's lane requests that
                                    took no entry of their own, two cycles after the events
``credit_hold``         out  1      Invalidate running, the top sends nothing to this bank
``defer_valid``         out  1      A held group is presented
``defer_node``          out  24     node[25:2] of the group
``defer_mask``          out  8      Lane mask of the group
``defer_tags``          out  48     Tags of the group
``defer_conflict``      out  1      1 for a conflict group, 0 for a miss group
``defer_miss_index``    out  3      Miss awaited by a miss group. For a conflict group, 1 when it
                                    waits for a miss entry, else 0
``defer_owner``         out  1      The group allocated its way
``defer_owner_way``     out  1      That way. For a conflict group, 1 when it waits for a way of
                                    its set or for a miss entry
``defer_woken``         out  1      The awaited event has happened, write the group as ready
``defer_accept``        in   1      The top has taken the group
``miss_valid``          out  1      A miss is allocated, high for one cycle
``miss_node``           out  24     node[25:2] of the miss
``miss_index``          out  3      Miss table index, not used by the top
``miss_accept``         in   1      The L1 has taken the bank's oldest miss not yet accepted
``fill_valid``          in   1      A fill beat for this bank
``fill_last``           in   1      Beat 1 of the fill
``fill_node``           in   24     node[25:2] of the fill
``fill_data``           in   256    Beat data
``completion_valid``    out  1      A fill has completed
``completion_index``    out  3      Its miss index
``wake_conflict``       out  1      A completion, protect release or invalidate end this cycle
``offer_valid``         out  1      A node will be sent in the next slot
``offer_mask``          out  8      Its lanes
``grant_mask``          in   8      Lanes granted for the offer, held for the whole next slot
``beat_valid``          out  1      A beat on the bus
``beat_last``           out  1      Beat 1
``beat_mask``           out  8      Granted lanes of the beat
``beat_tags``           out  48     Each lane's tag
``beat_data``           out  256    Beat data
``ring_shift``          in   1      Ring command
``ring_capture``        in   1      Ring command
``ring_update``         in   1      Ring command
``ring_in``             in   1      Ring data, west edge
``ring_out``            out  1      Ring data, east edge
``config_ready``        out  1      The bank has applied a configuration since its core reset
======================  ===  =====  ==============================================================

8 Rules for the connected blocks
================================

The block relies on the following rules, which the testbench's models of the lanes and the L1
follow. The host's rules for the ring are given in section 6.1.

1. The L1 cancels every read that this block's miss port issued before ``rst_n`` rises, and every
   fill beat that it holds for the block, while ``rst_n`` is low. It completes the cancel within
   the minimum core reset, and after the release it returns no beat of a cancelled read.
2. The L1 returns one fill for each miss, with its two beats in consecutive cycles.
3. A lane does not reuse a tag while a request with that tag is outstanding, that is from the
   request's transfer until beat 1 with that tag has been delivered. The tag may be offered again
   at the edge that delivers its beat 1.
4. The lanes are reset with the block and forget their outstanding requests.
5. A lane takes a beat in every cycle.
6. ``clk`` and ``ring_clk`` run throughout every reset.
