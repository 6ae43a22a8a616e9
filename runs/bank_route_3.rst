.. ----------------------------------------------------------------------------
.. bank_route_3.rst  Partition, seventh pass
.. ----------------------------------------------------------------------------

==========================
Partition, seventh pass
==========================

``bank_r7`` rebuilds the partition from the committed files alone, with
``make``, on a machine whose build folder had been emptied. It answers two
misses of ``bank_r6``: the ECO's loss of setup in rerouting and the slew at
the window pins. Timing is at the slow corner for setup and the fast corner
for hold, 5% derate, 25 ps setup and 8 ps hold uncertainty, as in
``runs/bank_route_2.rst``. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

Settings
========

Commit 4ad89cb against ``bank_r6`` (a5defda):

- Global route's ``repair_design`` keeps slew 10% under the cells' limit
  (``slew_margin_pct``). ``bank_r6`` read up to 338 ps against 320 ps at
  the sign-off check after routing.
- The routed ECO repairs setup by threshold swaps alone. In ``bank_r6`` its
  sizing and pin swaps changed 73 cells and rerouted 228 nets, and setup
  went from -21.8 to -26.6 ps where the repair's own estimate had not moved.

Commit da7ac9a then compared the ECO's nets by cell footprint, since a
threshold swap keeps the footprint and the pin shapes, and the ECO stage was
run again from the same routed database (below). Commit 65ce9e2 changed only
the top's tree and the stamps of the tree and ECO stages, whose inputs for
the partition did not change; the tree stage's stamp was rewritten to the
new list and the stage was not run again.

Stages
======

``make bank-final bank-abstract``, ten threads, 13:29 to 15:51 on the
machine's clock, both ECO attempts included.

=============  ========  ==========  =========  =========================================
Stage          WNS (ps)  TNS (ns)    Hold (ps)  Notes
=============  ========  ==========  =========  =========================================
place          0.0       0.0         13.2       32,790 cells (as ``bank_r6``)
stitch         -5.6      -0.07       6.3        33,082 cells
cts repaired   -17.4     -0.12       7.3        34,963 cells; 993 s
global route   -22.0     -1.02       5.1        no overflow; M3 55.4%, M2 51.0% of tracks
repaired       -21.1     -0.06       9.7        35,165 cells; one slew violation at the
                                                10% margin; 2,077 s
detail route                                    0 violations after seven passes (13,213,
                                                3,894, 3,202, 165, 4, 4, 0), 33 min,
                                                peak 14.9 GB, 294,209 um
ECO, before    -27.1     -2.59       5.9        extracted routed database
ECO, repaired  -18.0     -0.13       5.9        215 threshold swaps, no cell added
ECO, routed    -18.2     -0.13       6.1        extracted again after detailed routing
final          -18.2     -0.13       6.1        35,165 cells
=============  ========  ==========  =========  =========================================

Up to global route the pass repeats ``bank_r6`` figure for figure; the slew
margin changed the global route stage (hold +9.7 against +3.9 ps). The ECO
kept what its repair estimated: -18.2 ps against -26.6 ps in ``bank_r6``,
and TNS -0.13 ns against -2.11 ns.

The ECO was run twice on the same routed database. The first attempt (commit
4ad89cb) compared nets by cell name and routed 521 nets again; the second
(da7ac9a) compared them by footprint and routed none. Both detailed routes ran
the same passes with the same counts (2,059, 411, 387, 11, 9, 9, 0) in about
19 minutes, and both ended at -18.2 ps. The router, in a session of its own,
routes the whole level again from its guides whether or not a net's wires
were removed; the footprint comparison removes no wire that needs no change,
but saves no routing time. A check on the unchanged routed database
(``route.odb``, saved with 0 violations) bears this out: a new session's
``detailed_route`` on it, six threads, ran its first pass over the whole
level in 9 min 24 s and ended that pass with 356 violations (stopped there).
The ECO's extraction and its incremental global route raise that first
count to 2,059.

Causes of the open items, read on the final database:

- ``u_invalidate/requested`` is clocked straight from a third-level net of
  the register tree (``clknet_3_7_0_clk_regs``), not from a leaf buffer, so
  it sees one buffer fewer than the other registers; it is also the clock
  pin with the highest slew (27.7 ps at TT).
- The four slew pins hang on one net in ``u_tag_pipe`` that a ``BUFx10``
  placed by repair drives to 61 loads; the flow's own check after the ECO
  reads the same 321 ps.
- On the worst setup path the capturing register is clocked 36 ps before
  the register the input's budget is referred to (216.9 against 252.8 ps).

Sign-off
========

Run with ``--only slack,electrical,clocks`` on the final database (before
the whole run, to state the open items):

============  ==============================================================
Check         Result
============  ==============================================================
slack         setup -21.8 ps at SS, ``grant_mask[1]`` into
              ``u_beat_out/beat_mask[1]``, 26 of 6,549 endpoints, TNS
              -0.159 ns: the port's input delay, 683 ps after its reference
              register's clock, leaves 66 ps for the input buffer and three
              cells, which take 88 ps; hold +6.6 ps
electrical    slew 0.321 ns against 0.32 ns at four pins of one net in
              ``u_tag_pipe`` (a ``BUFx10`` driving 61 loads), at FF only; the
              worst pin reads 0.312 ns at SS and 0.305 ns at TT
clocks        ``u_invalidate/requested`` clocked at 193.4 ps against a mean of
              236.1 ps over the port registers at SS, 42.7 ps against 41.65 ps
              (1 of 1,820)
============  ==============================================================

The slew that ``bank_r6`` showed at 20 to 25 window pins is gone; the
remaining four pins are over by at most 1.1 ps, at the fast corner, where the
margin at global route did not reach them.

Project checks on the final database: utilization 60.7%, 35,165 standard
cells, SLVT share 8.3% against 28% (``make bank-utilization-check``); scan
shift passes on all three chains (1,500, 1,500 and 76 flops,
``make bank-scan-shift``).

The routed layout is shown in ``nfb_bank_route_r7.png``.

Whole sign-off run of bank_r7
-----------------------------

``signoff run signoff/nfb_bank.toml -j 4 --record`` on the final database,
with the three open items above in ``signoff/pending``, 32 minutes: **SIGNOFF
OPEN**, 24 checks pass, slack, clocks and electrical open with the figures
above. Its figures are in ``runs/signoff.csv``.

=============  ============================================================
Check          Result
=============  ============================================================
drc            258 rules on 36 of the 132 windows, 0 violations
lvs            metal and vias traced to the cells' pins (the kit has no
               LVS deck)
ir             0.325% VDD and 0.303% VSS against 0.5% (estimate)
power          17.57 mW on ``test=workload`` at TT, 7.96 mW of it in the
               SRAMs (estimate: typical-only SRAM views)
coverage       100% of 633 lines, 99.6% of 246 branches
mutants        26 of 30 and 17 of 20 in control logic (bars 85% and 70%)
gatesim        20 of 20
equiv, rtl     pass
=============  ============================================================

The mutants that survived are those the run lists: the fill slot's select
stuck at 1 (``nfb_fill_write.sv`` line 82), the invalidate unit's arrivals
stuck at 0 (``nfb_bank.sv`` line 446, in both draws), a window entry's tag
clock gate enable stuck at 1, and the hit event inverted in the LRU update
(``nfb_tag_pipe.sv`` line 234). They are weaknesses of the bench, listed
here and not yet answered by a test.

Project checks on the run's netlist and parasitics (``make bank-clock-check
bank-reset-sim``): insertion 193.4 to 256.4 ps at SS (skew 63.1 ps), 146.1
to 189.3 ps at TT (43.2 ps) and 119.0 to 151.3 ps at FF (32.3 ps) over 3,000
flops, against 595 ps and 80 ps; the four-state reset simulation passes (21
outputs checked).
