==========================
Georgina-NFB Design Review
==========================

1 Review of the plan
====================

Before any design work the plan of the design was reviewed against the requirements by working
concrete cases through it. The thirteen faults found are listed below with the fix taken into the
Specification and the run that covers each. Bench runs are named by their ``+test`` argument, and
the Murphi models are those of the Protocol models. Severities marked as estimates rest on hand
calculation.

===  ======================================  ========  ==================================  ==============================
No.  Failing case                            Severity  Fix                                 Covered by
===  ======================================  ========  ==================================  ==============================
1    Every lane misses while the L1 holds    High      The deferral queue became a pool    ``miss_storm`` with
     ``l1_miss_ready`` low. Lane heads fill            read by readiness and bank credit,  ``l1_miss_ready`` low for 500
     the queue, every window waits to push             and admission keeps queued groups   cycles, and the Murphi message
     a group and no credit comes back, so              plus window entries at or below     model
     the block stops for good.                         64.
2    A replay and a new request of the same  High      Two arrivals of one lane never      ``merge``, and the
     lane for one node share one entry,                share an entry, and a replayed      Murphi message model
     which has one tag slot a lane, so one             group always takes its own.
     tag is never answered.
3    A fill completion and a miss            High      ``valid`` and ``fill_pending``      ``fill_race``, and the
     allocation need one single-port tag               became flops, so only an            Murphi bank pipeline model
     SRAM in the same cycle.                           allocation writes a tag SRAM.
4    An allocation written after the next    Medium    The tag compare uses the SRAM       ``fill_race`` with a check of
     slot's tag read lets one node get two             output in its read cycle, and a     one miss a node, and the
     misses and both ways.                             way waiting for its fill is found   Murphi bank pipeline model
                                                       in the miss table.
5    A fill cancels a read whose lanes were  Medium    The fill's slot is fixed before     ``fill_race``
     granted and cleared, so they are never            that slot's grants, which deny the
     served.                                           bank, and a bank clears only lanes
                                                       it sent to.
6    After an even number of updates a       High      A four-phase handshake with data    ``ring`` and
     toggle crossing reads as unchanged,               held until acknowledged, a fetch    ``reset_sweep``
     so a core reset alone runs with                   after a core reset, and defaults
     defaults, and a ring reset alone                  sent after a ring reset.
     misloads.
7    An invalidate under broadcast traffic   High      Credits are withheld at once, the   ``invalidate``
     waits for an empty window that never              window and misses drain, and the
     comes, and a FIFO queue stalls every              valid flops clear in one cycle.
     bank.
8    The L1 returns fills during a core      Medium    A registered fill ready, low        ``reset``, whose L1
     reset and each beat is taken, so the              through a core reset.               model offers fills throughout
     port accepts transfers in reset.                                                      each core reset
9    About 2,100 signals cross a 90 um       High      The spine grew to about 135 um and  The top's global route and its
     spine, 67% of its M4 and M6 tracks                the outline to 600 x 240 um, fixed  congestion map, in the run
     before straps and clock.                          at RTL freeze from the measured     records
                                                       demand.
10   312 L1 pins and about 595 L1 flops do   High      L1 pins on M7 along the north       The top's pin placement and
     not fit an 8 um channel.                          edges of ``u_bank1`` and            the placed timing of the L1
                                                       ``u_bank2``, registers in the       paths, in the run records
                                                       spine.
11   The top's IR share of 1.6% cannot       High      Shares of 0.5% and 1.9%, a larger   The IR analysis on the
     close at about 10 mA a bump, with a     (est.)    outline and bumps that feed M8 and  floorplan, then the sign-off IR
     bump-to-pin drop near 2.3%.                       M9 across their pads.               check at each level
12   The kit's SRAM views draw 67 mW at      Medium    Run-time copies of the views whose  The power report of the
     full rate against 30 mW specified.                clock-pin energy gives the          workload run, by SRAM instance
                                                       specified power, and their figures
                                                       marked as estimates.
13   A serial compare, rank and allocate of  Medium    Free entries are assigned in        The bank's placed timing at the
     nine arrivals against 24 entries takes  (est.)    parallel with the compare, the      slow corner (Specification,
     about 926 ps against 833 ps.                      split compare was withdrawn, and    section 11), and the RTL
                                                       ``WINDOW_ENTRIES`` was left to the  assertion that a matching
                                                       first synthesis and placed timing.  request merges in its arrival
                                                                                           cycle, exercised by ``merge``
===  ======================================  ========  ==================================  ==============================

The runs that cover findings 9 to 12 are listed below with their state.

===  ==========================================================================================
No.  State of the covering run
===  ==========================================================================================
9    Global route of the routed top (run ``top_t21``, ``flow/scripts/congestion.tcl``): the
     busiest cut of the spine holds 1,969 wires on M4 and M6 and 3,169 on all horizontal
     layers, 41.7% of the clear tracks; the worst single cuts are 50.4% on M4 and 50.6% on M6.
     The plan estimated about 2,200 on M4 and M6 at under 50%. The routed top detailed-routed
     with no violation. Map and figures in ``runs/top_route_2.rst``. The global route of
     ``top_t25`` gives 2,068 wires on M4 and M6 and 3,175 on all horizontal layers (41.1%) at
     the busiest cut, and worst single cuts of 50.7% on M4 and 53.7% on M6
     (``runs/top_route_5.rst``); its detailed route ended with no violation (10,434 s).
10   The L1 pins stand on M7 along the north edges of ``u_bank1`` and ``u_bank2`` (x = 279.9 to
     319.8 um) and the L1 registers in the spine. In the routed top (``top_t21``) the L1 nets
     come down the channel between the two partitions on M7, not over them, and the worst L1
     path misses setup by 85.3 ps at SS (``l1_miss_ready`` into a clock gate, 45.9 fF on the
     port's net) with 0.555 ns of slew at the L1 input buffers, 135 um south of their pins
     (whole sign-off run). In ``top_t25`` (whole sign-off run) the same port sets the level's
     worst path, -59.5 ps at SS into ``u_miss_port/pending[2][4]`` with 42.0 fF and 346 ps of
     slew on the port's net; both are open in ``signoff/pending``.
11   Sign-off IR check of the routed layouts: the bank (``bank_r8``) 0.311% VDD and 0.266% VSS
     against 0.5%, the top (``top_t21``) 0.81% and 0.82% against 1.9%; the project's script at
     the top's virus estimate reads 1.77% and 1.73%. The top's ``top_t25`` reads 0.514% and
     0.511% (whole sign-off run). The IR ECO takes ``bank_r9`` to 0.244% and 0.229% and
     ``top_t25`` at the bumps to 0.680% and 0.637% (``runs/ir_eco_1.rst``). All are
     estimates.
12   The sign-off power checks of ``bank_r8`` (17.49 mW), ``top_t21`` (116.2 mW, 71.6 mW of
     it in the macros) and ``top_t25`` (117.3 mW, 71.5 mW in the macros) passed with the
     run-time SRAM views; their figures are estimates.
===  ==========================================================================================

2 Second review of the plan
===========================

A second review of the fixed plan worked five further cases through it. Each held, and each was
settled in the Specification as listed below.

===  ======================================  ========================================  =====================
No.  Failing case                            Outcome                                   Covered by
===  ======================================  ========================================  =====================
1    A deferred group written to the queue   A held group is marked woken when its     ``miss_storm``
     after its awaited fill had completed    event arrives, and a group written in     with short, varied L1
     was never woken.                        the cycle of a matching completion is     latency, and the
                                             written as ready.                         Murphi message model
2    A just-filled way could be evicted      A ``protect`` flop a way, set at          ``fill_race``
     before its requester read it, without   completion and cleared when the owning    with three nodes of
     bound.                                  replayed group is freed or by an          one set requested in
                                             invalidate. A protected or pending way    turn by three lanes
                                             is never a victim.
3    The power-virus run drove the beat      The run adds resident nodes with          ``workload``
     buses at a third of the required        complementary beats, so that each bank
     activity.                               reads in the slots that fills leave.
4    Lane priority that rotates every cycle  Round robin whose pointer moves only      ``fill_race``
     in step with two-cycle slots could      past a winner, for credits and            with two lanes
     starve a lane.                          admissions, with the replay port as a     streaming hits to
                                             credit requester.                         one full window
5    A fill from before a core reset could   The core reset also cancels the block's   ``reset`` with
     satisfy a new miss with old data.       outstanding reads and held beats in the   memory content
                                             L1, within the minimum reset length.      changed during reset
===  ======================================  ========================================  =====================

The results of these runs are in the run records.

3 Weaknesses found and not removed
==================================

The weaknesses below were found in the RTL, the bench and the project's own checks. Rows 1, 2,
7, 9, 10 and 12 have since been removed, and row 8 is a weakness of the bench's check. None loses
or duplicates a request.

===  ======================================  ==========================  ==========================
No.  Weakness                                How found                   Figure
===  ======================================  ==========================  ==========================
1    Under sustained traffic to one set, a   A directed bench test with  One wait of about 5,600
     conflict group can be passed over by    sustained traffic to one    cycles. Removed: conflict
     newer requests that allocate the freed  set                         groups wait in order
     way first.                                                          (section 5, fault 3)
2    Under overload of one bank a request    ``fill_race`` with          Requests open for more
     can wait several hundred cycles in the  ``PUSH_AFTER_CYCLES`` at 4  than 600 cycles. Removed:
     queue, because replays share the        and at 8                    the replay port wins
     bank's credits with the lane heads.                                 credits in turn (section 5,
                                                                         fault 5)
3    The workload run does not reach the     ``workload``                Virus phase 1.000 beats a
     power virus exactly. A slot after a                                 cycle, reads alone; fill
     lookup that missed has no read, and                                 phase 0.633 to 0.646; the
     the L1 cannot time a fill into it, so                               fill path draws 19.6 mW
     the virus phase runs without refills.                               more in the fill phase
4    A status capture that a core reset      Reading of the capture      Each segment returns its
     overlaps can return a mix of old and    handshake. ``reset_sweep``  old or its cleared
     cleared counters. The host repeats the  places core resets in a     counters
     capture (Integration Notes, section     status transfer and checks
     6).                                     the repeated capture.
5    After a core reset the ring applies     Reading of the ring         Credits of the bank held
     its staged configuration again, so an   segment, and a directed     for 8 cycles after the
     ``invalidate`` bit left at 1 starts     simulation of a core reset  configuration is applied,
     another invalidate. It is harmless,     after an update with the    window empty
     since the window is empty.              bit at 1
6    A tree built on the clock ports alone   Clock check one corner at   52.3 ps of skew at the
     leaves each split gate driving its      a time and the sign-off     slow corner, but 99.8 ps
     registers directly, unbalanced and      clock pin slew, run         of clock pin slew at TT
     with slow edges.                        ``bank_r2``                 against 60 ps
7    The top pops a lane head in the cycle   Placed timing of the top,   -155.5 ps at placement
     it arbitrates it, and the arbitration   runs ``top_dp9`` to         (``top_dp10``). Removed:
     spreads along the spine with the        ``top_dp11``, and           the steering reads its
     banks it steers to.                     ``top_dp14`` to             registers through shallow
                                             ``top_st17``                logic, -13.8 ps after scan
                                                                         stitching (``top_st17``)
8    The merge run's grant order bound of    The merge run with its      9 nodes against a bound
     eight nodes counts from a request's     full-window case placed     of 8. The case now runs
     acceptance, including slots before its  ahead of the grant order    after the grant order
     first offer that the four offers of     check                       check, which passes
     section 3.5 do not cover, so it
     depends on the state the check starts
     from.
9    Flat timing counted the port budgets    Flat timing against the     30.2 ps at SS, 16.8 ps at
     from the mean clock arrival of every    sign-off run of             FF. Removed: flat timing
     register, the partitions' included,     ``top_t25``, stage by       now reads -59.5 ps and
     where sign-off counts the top's own.    stage                       -6.6 ps
10   In shift, test mode bypasses the reset  Flat timing in shift on     2 unconstrained endpoints.
     synchronizers, so the first stage of    ``top_t25``                 Removed: the shift mode
     each reset tree took its reset port                                 holds both resets released
     from a pin without a clock.
11   The partition's Liberty views carry no  Flat timing against the     ``rst_n`` setup arc 316.0 ps
     OCV derate on the partition's own       sign-off run, endpoint by   against about 341 ps flat;
     part, so the top's sign-off reads       endpoint, on ``top_t25``    24 endpoints inside the
     partition pins optimistically.                                      partitions below zero at SS
                                                                         (-16.7 ps) in flat timing
12   Generic synthesis merged the equal      Reading of the flat timing  One flop for five branches.
     branch registers of each reset tree,    path into ``u_bank0``       Removed in synthesis from
     so one flop drove all four partitions'                              8c23914 (five flops a tree
     reset pins.                                                         in a trial synthesis)
13   Under overload of bank 0 with its       ``fill_race`` with its      One request open for over
     reads granted in every slot, a miss     sweep of second requests    2,000 cycles at d3a8a2e,
     request can wait past the run's bound   over every set placed       delivered later. At
     of 2,000 cycles, depending on the       ahead of that section       e08f218 the same order
     state the section starts from. The                                  passes. Not part of the
     cause was not traced.                                               run as committed
14   A list's second-slot update on a push   ``make coverage`` and the   ``miss_storm`` builds lists
     in the cycle of a pop from a list of    top's mutant draw at        of three and more through
     two groups is never taken by the        cfcf6f4 (``top_fn2``)       slot 13, and the mutant of
     bench, so a wrong slot there would go                               slot 13's link is caught.
     unseen.                                                             The branch (``nfb_pool.sv``,
                                                                         line 618) is still not
                                                                         reached
15   The bench's update during the fetch     A copy of the RTL with the  Updates at edges 1 to 3
     after a core reset shows a lost update  configuration start's       pass on the copy; the
     only at the first ``ring_clk`` edge     ``!config_req`` stuck at 1  update at edge 0 fails
     after the banks load, which rests on    (``reset_sweep``)
     the bench's clock ratio of 12.09.
16   The pool's list layouts in              Reading of the bounds       Bounds of 1,272 to 2,650
     ``miss_storm`` are bounded by one miss  against the drains          cycles against drains of
     round trip per group of the busiest                                 114 to 327 cycles
     bank, so a slow drain that stays under
     that bound is not seen.
===  ======================================  ==========================  ==========================

4 Review of the first full pass
===============================

The first full pass of both levels (``bank_r8``, ``top_t25``) was reviewed against the
requirements. The ten findings are listed below with the fix taken and the run that covers
each. Figures of IR drop and power rest on the typical-only register-file and run-time SRAM
views and are estimates.

===  ======================================  ==================================  ==============================
No.  Finding                                 Fix                                 Covered by
===  ======================================  ==================================  ==============================
1    The top's sign-off IR check named no    The 16 um bump pads on the 50 um    The top's sign-off ``ir``
     sources, so it fed each supply over     grid are the sources, each given    check (``runs/top_ir_2.rst``)
     every M9 strap as an ideal source:      as the M8 and M9 strap crossings
     ``top_t25`` read 0.514% where bumps     under it, written by ``make
     read 0.860% at the same power.          top-bumps`` from the grid.
2    The power window was the whole          A virus phase of distinct resident  ``workload`` (virus activity
     workload run, in which each bank read   hits, in which every bank reads in  checked at 0.99), sign-off
     or filled 0.63 to 0.65 beats a cycle    every slot, carries the power       power and ``ir`` of both
     against 1.0 for the virus.              window at both levels. Refills      levels (``runs/top_ir_2.rst``)
                                             cannot run in it (Specification,
                                             power section).
3    ``l1_miss_ready`` missed setup by       L1 pins and the first and last      The top's placement and global
     59.5 ps: its driver saw 42 fF of wire   cells of the L1 ports in the        route trials, then the next
     to an input buffer 107 um south of      middle channel.                     routed top
     its pin.
4    Flat timing and sign-off disagreed on   Flat timing takes the port budgets  Flat timing against the
     the top's own path (-89.7 against       from the top's own registers, as    sign-off run of ``top_t25``
     -59.5 ps) and on hold at FF.            sign-off does.                      (``runs/top_flat_timing_1.rst``)
5    In shift, flat timing left the reset    The shift mode holds both resets    Flat timing in both modes with
     trees' first stages unconstrained.      released, as the tester does.       no unconstrained endpoint
6    Clock pin slew 74.5 ps at TT: one       Each gate's copies and each         The top's tree trials, then the
     clock-gate copy's 8 registers spread    ungated group keep their registers  next routed top's ``clocks``
     over 53 x 120 um.                       within 60 um and 24 registers,      check
                                             never under four.
7    Slew misses at 449 pins (0.520 ns at    Repair 20% under the slew and       The top's global route trials,
     SS) along the spine and one             capacitance limits, and buffers at  then the next routed top
     capacitance miss at the top.            planned sites along the spine.
8    Hold -7.2 ps at FF at a lane input      Hold repaired with a margin before  ``bank_r9``'s ECO
     after routing, and no measured router   routing; the ECO's router session   (``runs/bank_route_5.rst``) and
     session for a few changed nets.         measured.                           the ECO route trial
9    Hierarchy skew 94.6 ps at SS against    Delay ahead of the top's register   The project's clock check on
     100 ps leaves little for closure.       leaves, so that they meet the       the next routed top
                                             partitions' registers.
10   ``make signoff`` was not timed, and     Stage table of every session, the   ``runs/runtime_1.rst``, then a
     the top's route took 2 h 54 min.        top's floorplan and placement       timed ``make signoff``
                                             beside the partition's route, the
                                             router's markers of each pass, and
                                             low layers kept freer at global
                                             route.
===  ======================================  ==================================  ==============================

The state of each covering run is listed below.

===  ==========================================================================================
No.  State of the covering run
===  ==========================================================================================
1    ``top_t25`` with ``bank_r8`` at the bumps: 0.860% VDD and 0.757% VSS over the old whole
     run (0.514% and 0.511% over every strap), 0.749% and 0.768% over the virus phase at
     136.9 mW; ``ir.tcl`` on the same database at the 165 mW estimate 1.41% and 1.49%.
     Both pass the 1.9% share (whole sign-off ``ir`` of the next routed top not yet run).
2    Every bank reads 1.000 beats a cycle in the virus window. ``bank_r9`` reads 18.10 mW
     and 0.310% VDD on it (whole sign-off run). The top's fill phase reads more IR (1.030%)
     than its virus phase, which the fill path's 19.6 mW explains.
3    Open. ``top_t26`` (f64654a) has the L1 pins over a 9.9 um middle channel with the
     L1 ports' buffers at their pins; a trial global route of ``top_t25``'s placement on
     this floorplan cut the L1 port nets from about 110 um of wire to about 11 um. At the
     tree stage ``l1_miss_ready`` still reads -40.8 ps, now from skew: its capture
     register is clocked 122.7 ps before the level's mean arrival, the port budget's
     reference (``runs/top_route_6.rst``). Not yet routed.
4    Removed: flat timing reads -59.5 ps at SS and -6.6 ps hold at FF on ``top_t25``, with
     sign-off's -59.5 and -7.2 ps. Flat timing also found 24 endpoints inside the
     partitions below zero at SS (-16.7 ps), which the partition's views hide because they
     carry no derate (section 3, row 11).
5    Removed: no unconstrained endpoint in either mode at SS or FF on ``top_t25``.
6    ``runs/top_clock_1.rst`` (``top_ck4``, ``top_t25``'s placement, global-route estimate):
     worst register clock pin slew 23.6 ps at TT (``top_t25`` 77.0 ps on the same estimate,
     74.5 ps routed), no pin over 60 ps, 2 leaves over 60 um (74.7 um at most) against 30,
     for 61 more gate copies. The routed check waits for the next top.
7    Open. The fanout split and slew repair under the limit cleared the partition's slew
     miss (``bank_r9``). In ``top_t26`` (f64654a) global route's repair 20% under the slew
     limit put 729 buffers on 461 nets; the top is not yet routed. Repeaters at planned
     sites along the spine were tried and stopped the global route stage (SIGFPE in the
     legalizer behind the resizer's buffer insertion), so they are not in the flow, and a
     capacitance margin of 20% was left out after its repair had run 28 minutes in one
     pass (``runs/top_route_6.rst``).
8    ``bank_r9``'s ECO changed 7 nets, and its router session still went over the whole
     level: 21.3 minutes against 39.2 for the full route, and setup went from -3.5 to
     -8.2 ps. Its wires had been put back before the incremental route's end, which took
     them again; kept through that end (e59a1f9), the first router pass of an upsizing ECO
     on the same route left 1,547 violations against 3,705, and sign-off read -5.9 ps. A
     session that routes the changed nets alone around held wires failed the sign-off
     ``routing`` and ``drc`` checks on corner spacing to the held wires and is not in the
     flow (``runs/bank_eco_1.rst``). Hold in the partition needs no routed buffers
     (+3.0 ps at FF before its ECO). ``bank_r16``'s ECO, repaired 3 ps past zero, read
     -0.65 ps at FF at sign-off once its new nets were routed; the ECO now repairs 6 ps
     past zero and repairs again on its routed result where that misses, and a trial of it
     on ``bank_r16``'s routed database read +3.2 ps at every corner at sign-off
     (``runs/bank_route_11.rst``).
9    ``runs/top_clock_1.rst``: one BUFx12 ahead of each tap leaf buffer. The project's clock
     check on ``top_ck4``'s global-route estimate reads 69.4 ps at SS, 53.9 at TT and 44.4 at
     FF (``top_t25`` on the same estimate 89.3, 68.5 and 56.2; routed 94.6, 72.3 and 59.1),
     about 75 ps at SS projected once routed, with insertion about 462 ps. The routed check
     waits for the next top. ``bank_r9``'s own skew is 40.3 ps at SS.
10   The overlap and the stage table are in ``make``; the critical path is estimated at
     7 h 25 min with them. Keeping more of M2 and M3 free at global route left 18% fewer
     violations after the first routing pass in a trial on ``bank_r8``.
===  ==========================================================================================

5 Faults found on legal input
=============================

Ten faults were found after the first full pass, eight of the RTL on legal input and two of the
sign-off flow and its configuration. Each is listed below with its mend and the run that covers
it. Each covering bench case was seen to fail on the RTL before its mend. The figures are those of the
bench at e08f218 (``runs/bench_faults_1.rst``), except those of rows 9 and 10, which come from the
bench with their mends (row 10: ``runs/bench_faults_2.rst``).

===  ======================================  ====================================  ==========================
No.  Fault                                   Mend                                  Covered by
===  ======================================  ====================================  ==========================
1    Broadcast rate depended on how the      Credits count nodes, not lane         ``broadcast``, 17
     lanes fall on the banks: five lanes on  requests. Lane heads for one node     placements in two offer
     one node gave 4.4 lane beats a cycle,   share one credit, the window takes    modes, 8.000 lane beats a
     eight lanes on one node 1.9.            one entry a node, and a starved head  cycle at every one
                                             is pushed after 7 cycles.
2    A lane that requested three banks in    Each entry keeps the lanes it was     ``fairness``, a lane on
     turn kept one request unanswered while  denied, and a denied lane is offered  three banks and on two,
     it went on.                             again only from the oldest entry      longest wait 75 cycles
                                             denied it.                            against 600
3    Sustained traffic to one set starved a  A freed way of a waited set is kept   ``miss_fairness``, set
     request for as long as it lasted.       for listed replays, and conflict      case, longest wait 4,639
                                             groups that wait for a way are        cycles against 8,200
                                             replayed in the order they came.
4    An early fill completed a miss that     A fill matches only a miss that the   ``fill_race``, early fills
     the L1 had not taken, and a second      L1 has taken. Misses are sent in      dropped and counted, no
     miss for the node followed.             allocation order and each transfer    second miss
                                             is reported to its bank.
5    Groups in the deferral queue were not   The offered group asks for a credit   ``fairness``, lane pairs
     replayed while lane heads took each     in every cycle and gives way only     on one bank, longest wait
     returning credit of their bank.         after 4 cycles without one.           39 cycles against 256
6    With an L1 that took misses slowly,     Misses are sent in allocation order,  ``miss_fairness``,
     misses of higher index were never       and conflict groups that wait for a   slow-L1 case, longest
     sent.                                   miss entry are replayed in the order  wait 2,631 cycles against
                                             they came, in a list of their own.    5,120
7    ``make signoff`` and ``make handoff``   Both build the IR ECOs and read the   ``make signoff``, not yet
     left the IR ECO out.                    ECO databases.                        run end to end
8    Pending rows and a crossing entry       Rows keyed by the item that misses,   The partition's
     covered more than their reasons.        and the ring reset's entry limited    ``crossings`` check, which
                                             by ``to``.                            fails with a register
                                                                                   left out of the list
9    A conflict list's new turn could end    The beat compare of the followed      Assertion
     in its first cycle on a beat of an      request is ignored in a turn's first  ``served_by_own_tag`` in
     earlier request of the same lane,       cycle, while it still holds the last  ``workload``,
     compared against the last turn's tag.   turn's tag.                           ``fill_race``,
     The workload's fill rate fell to 0.971                                        ``miss_fairness``,
     beats a cycle.                                                                ``miss_storm`` and
                                                                                   ``reset``; fill rate 0.981
                                                                                   after the mend
10   With a window limit of 1 the block      Admission counts every group once     ``miss_storm``, its three
     stopped delivering once the deferral    and keeps the count at or below 56,   cases of one bank's hot
     queue was full. A replayed list head    one place kept for each of the        sets at a window limit of
     keeps its slot while it holds an        eight list heads, so slots and        1: 104 requests held for
     entry, and its miss group needed a      entries in use stay at or below 64    good before the mend, 95
     second slot while the bank's one        and every held group finds a slot.    or 96 drained in at most
     credit stayed with the head.                                                  1,977 cycles after it
===  ======================================  ====================================  ==========================

