.. ----------------------------------------------------------------------------
.. top_route_5.rst  The top from synthesis on bank_r8
.. ----------------------------------------------------------------------------

==========================================
Top level from synthesis, top_t25
==========================================

The build folder of ``top_t24`` (``runs/top_route_4.rst``) was lost with its
machine during the top's detailed route, so that pass has no route, ECO or
sign-off run either. ``top_t25`` takes the frozen RTL (258aa3a) of the top
through every stage with ``make top-final`` at commit cc53bff, in the same
``make`` run that built the partition's eighth pass ``bank_r8``
(``runs/bank_route_4.rst``) from an empty build folder, on its views.
Against ``top_t24`` the top's own settings changed only in the ECO, which
repairs setup by threshold swaps alone (commit 72e2fc8); the partition views
are those of ``bank_r8``. Timing is at SS with 5% derate and 25 ps
uncertainty, hold at FF, propagated clocks from the tree on; the figures
are the flow's own. Fourteen threads.

Stages to global route
======================

==================  ========  ==========  =========  =========================================
Stage               WNS (ps)  TNS (ns)    Hold (ps)  Note
==================  ========  ==========  =========  =========================================
synthesis                                            50,493 cells, as ``top_t24``
global place        -241.8    -52.7       -38.9      before repair
repaired            -196.0    -0.49       -38.9      61,962 cells; 1,578 s with the stage
detail place        -191.0    -0.91       -39.0
stitch              -71.2     -2.08       -39.0      62,688 cells
clock tree          -334.2    -47.8       -64.6      before repair; 566 input buffers moved to
                                                     the rows nearest their pins
repaired            -26.4     -0.15       4.6        69,412 cells; 961 s with the stage
global route        -35.6     -1.63       0.7        before repair; 1,606,938 um
repaired            -35.9     -0.27       3.7        69,793 cells; 3,584 s with the stage
==================  ========  ==========  =========  =========================================

The trunk's report at the tree stage (placement parasitics, the partitions'
slow views): the level's 7,745 registers at 450.9 to 535.9 ps, 481.7 ps on
average; the four partitions' registers at 479.2 to 533.9 ps, 22.2 to
27.6 ps behind that average (``top_t24``: 9.9 to 15.4 ps). The partition's
own tree is later in ``bank_r8`` (220.4 to 257.0 ps at SS against 193.4 to
256.4 ps in ``bank_r7``), and the trunk still drives the partition pins at
``BUFx16f``.

Against ``top_t24`` the tree stage ended at -26.4 ps (-60.7 ps) and global
route's repair at -35.9 ps with TNS -0.27 ns (-63.5 ps, -2.66 ns); hold is
+3.7 ps. The worst path at the tree stage was the L1 input ``l1_fill_valid``
into ``u_fill_aligner``; after global route's repair it runs from the miss
port's ``pending[2][3]`` through the round-robin select into
``u_miss_port/l1_miss_node[15]``, where a ``BUFx10`` from placement drives 63
loads and its OAI21 load takes 121.5 ps. The pop loop into the steering's
free counts, the worst path of ``top_t24``, is no longer the worst.

The routes of the stage end with no overflow (the stage stops on any):
M2 27.9%, M3 21.4%, M4 22.9%, M5 10.7%, M6 24.5% and M7 5.1% of their
tracks in the first route.

Spine track use (finding 9)
===========================

``flow/scripts/congestion.tcl`` on the global-route database of
``top_t25`` counts the guides' wires against the tracks that the router
leaves to signals (spine: y = 0 to 132.8 um, south of the partitions):

======  ==========  =====================  ===========================
Layer   Direction   Spine, of free tracks  Worst spine cut, of clear
======  ==========  =====================  ===========================
M2      horizontal  33.4%                  45.3% at x = 307.8 um
M3      vertical    24.2%
M4      horizontal  27.5%                  50.7% at x = 310.1 um
M5      vertical    11.7%
M6      horizontal  28.6%                  53.7% at x = 307.8 um
M7      vertical    5.0%
======  ==========  =====================  ===========================

The cut with the most horizontal wires, at x = 289.0 um, holds 3,175 wires
on 7,727 clear tracks (41.1%), 1,134 of them on M4 and 934 on M6
(``top_t21``: 3,169 wires, 41.7%). The map of all signal layers is
``nfb_top_spine_congestion_t25.png``: the densest tiles lie along the
partitions' south edges around the centre channel, under 75%.

Scan shift
==========

``scripts/scan_shift.py`` on the stitched netlists of the top and the
partition (``make top-scan-shift``'s command): nine chains of 2,468 (seven),
2,467 and 402 flops, each shifted through; SCAN SHIFT PASS.

Detailed routing
================

The first attempt at the end of the previous session was stopped after a
few minutes, since it could not end in that session's time. In the next
session ``make top-final`` (commit cc53bff's files, fourteen threads)
resumed from the saved global-route database, as its stamps allowed, and
routed the top in 10,434 s (2 h 54 min) to 0 violations, peak memory
36.6 GB, nothing else large beside it:

======  ==========
Pass    Violations
======  ==========
0       34,707
1       6,977
2       5,224
3       177
4       9
5       2
6       2
7       0
======  ==========

On the extracted wires setup read -93.6 ps (TNS -15.98 ns) and hold
-7.5 ps at FF, against -35.9 ps and +3.7 ps on global route's estimate.
The worst path is the one seen at global route, from the miss port's
``pending[2][3]`` through the round-robin select into
``u_miss_port/l1_miss_node[15]``: the ``BUFx10`` from placement with 63
loads (86.9 fF) and its far ``OAI21x1`` load took 108.5 ps and 162.7 ps,
the latter with its wire, and the capture register's clock arrived
54.6 ps before the launch register's (358.2 against 412.8 ps).

ECO
===

The committed ECO (threshold swaps for setup, the L1 ports' input buffers
moved to their pins, hold buffers with a 4 ps margin) swapped 707 cells
(-93.6 to -59.5 ps, TNS -2.50 ns), moved one input buffer and buffered
hold at 10 endpoints: 24 nets changed. Its router session then read 5,471
violations at 60% of its first pass after 20 minutes, about the route's
own pace, and was stopped, since it could not end in the session.

A run of the same ECO with hold repair below -10 ps only and no buffer
moves (a run-time copy of the settings) changed no net, skipped routing,
and then stopped on its own check that the level is routed: 1,452 nets had
no wire. Repair under the incremental global route takes the wires of the
nets it re-estimates, threshold swaps included, so every earlier ECO had
these nets to route again besides its changed ones, as far as its repair
worked the same way. Whether a router
session with the wires kept still goes over the whole level has not been
measured. From commit 5bb7f15 the
ECO keeps every wire through the repair and puts it back on each net whose
pins are unchanged (the threshold flavours share their footprints and pin
shapes), and a level's ECO settings may stand in ``flow/LEVEL.eco.tcl``,
which the ECO stage alone reads and stamps. The top's (``nfb_top.eco.tcl``)
keeps the input buffers in place and repairs hold only below -10 ps.

``make -o build/nfb_bank/eco.hash top-final`` at 5bb7f15 then ran the top's
ECO (346 s), fill and extraction (157 s) and the stream (22 s); the ``-o``
kept the partition's ECO, whose script had changed but whose views are
those of ``bank_r8``. The ECO swapped the same 707 cells, put 1,452 wires
back and routed no net: setup -59.5 ps (TNS -2.50 ns), hold -7.5 ps at FF,
69,793 cells. The flow's own check after it lists 461 slew misses, up to
519.5 ps against 320 ps at partition input pins fed along the spine.

Own checks on the final database:

- utilization (``make top-utilization-check``): 8,908.1 um2 of standard
  cells and 50,612.2 um2 of macros on a core of 140,156.5 um2, 42.5%;
  4,432 SLVT cells of 69,793, 6.4% (at most 28%): PASS.
- layout picture: ``nfb_top_route_t25.png`` (partitions as abstracts).

Sign-off run
============

``signoff run signoff/nfb_top.toml -j 10 --record`` on the final database,
GDS and the views of ``bank_r8`` (the partition's own run is that of
``bank_r8``, ``runs/bank_route_4.rst``): SIGNOFF OPEN,
25 checks pass, open are slack, clocks, electrical and levels, all four
standing in ``signoff/pending``; 18 figures went to ``runs/signoff.csv``.
The run took about 45 minutes, drc 2,521 s of it.

- slack (open): setup -59.5 ps at SS in the functional mode from the L1
  input ``l1_miss_ready`` into ``u_miss_port/pending[2][4]``, 108 of 18,697
  endpoints, TNS -2.504 ns; the port drives 42.0 fF of wire (346 ps of
  slew) to its input buffer ``input619``; the input delay of 420 ps
  counts from the launch clock's arrival. The shift mode meets setup. Hold -7.2 ps at FF, -3.3 ps at
  SS and -3.0 ps at TT from ``lane_req_node[90]`` into
  ``g_lane_port[3].u_port/input_node[12]`` (at most 2 endpoints), both
  modes.
- electrical (open): slew over 0.32 ns at 449 pins at SS, 175 at TT and
  170 at FF, both modes, up to 0.5195 ns at ``u_bank3/req_node[68]``;
  one output, ``g_lane[7].u_lane_output/_4086_/Y``, drives 26.8 fF against
  23.04 fF at every corner.
- clocks (open): clock pin slew 74.5 ps against 60 ps at TT at 20 of 7,845
  clock pins, the worst at ``u_fill_aligner/input_node[18]``, whose leaf
  net behind a clock-gate copy holds 8 registers over 53 x 120 um
  (x = 393.0 to 445.8 um, y = 7.6 to 127.7 um) on one ``BUFx12``. Port
  skew passes: 31.7 ps at SS against 41.65 ps.
- levels (open): the partition's own run is open on slack and electrical.
- passed among the rest: drc (3 items), lvs (metal and vias traced to the
  cells' pins; ASAP7 has no LVS deck), routing, grid, ir (0.514% VDD at
  ``input383``, 0.511% VSS, against 1.9%, static, 95 pin shapes a rail on
  M9), power (117.3 mW on ``test=workload`` at TT, 71.5 mW of it in the
  macros, each partition at the 17.49 mW of its own run), equiv, rtl,
  gatesim, crossings, coverage (lines 100%, branches 99.8%), mutants
  (86.7%, control 75.0%), sdc, constrained, exceptions, corners,
  parasitics, placement, macros, structure, design, bench and size. IR and
  power are estimates, since the register file's views are typical only
  and the SRAM power comes from the run-time views.
- The level's figures: 69,793 placed cells, 8,908.1 um2 of cells and
  50,612.2 um2 of macros on 140,156.5 um2 of core (42.6%), 1,487,878 um of
  wire and 936,419 vias.

Own checks on the sign-off run's netlists and parasitics
=========================================================

- ``make top-reset-sim``: 6 control outputs checked, none unknown after
  reset; RESET SIM PASS.
- ``make top-clock-check`` (one session a corner): PASS at every corner.

  ======  ===============  ===============  ==================
  Corner  Top registers    All 19,745       Skew across levels
  ======  ===============  ===============  ==================
  SS      365.2-420.5 ps   365.2-459.8 ps   94.6 ps
  TT      275.4-318.8 ps   275.4-347.7 ps   72.3 ps
  FF      224.6-262.2 ps   224.6-283.7 ps   59.1 ps
  ======  ===============  ===============  ==================

  Each partition's registers span 36.6 ps at SS (417.0 to 459.8 ps over
  the four), the limits being 595 ps of insertion, 80 ps inside a partition
  and 100 ps across the hierarchy. ``top_t21`` read 102.8 ps at SS.
- ``make flat-timing`` (both netlists and both levels' extracted
  parasitics in sta): the functional mode at SS reads setup -89.7 ps
  (TNS -5.10 ns) on the same ``l1_miss_ready`` path, FAIL; at FF no setup
  or hold miss, PASS. The shift mode has no setup or hold miss at either
  corner but leaves two endpoints unconstrained, the first stages of the
  reset synchronizers ``u_core_reset`` and ``u_ring_reset``, FAIL, as in
  ``top_t21``. Flat timing reads no hold miss where the sign-off run, on
  the partition's views, reads -7.2 ps at FF at a top-level lane input;
  the cause of that difference has not been traced.

Trials on the partition's routed database
=========================================

Two ECO trials ran beside the top on copies of ``bank_r8``'s ``route.odb``,
four threads each, with run-time copies of the scripts (not committed):

- ``repair_design -slew_margin 10`` ahead of the ECO's setup repair
  inserted one buffer on the ``u_tag_pipe`` net that misses slew at FF; the
  flow's own slew check after the ECO then read no violation. Setup ended
  at -2.7 ps (TNS -2.7 ps) after the detailed routing of six changed nets,
  which again went over the whole level.
- The same with sizing and pin swaps added to the ECO's setup moves, and a
  threshold swap pass on the routed wires at its end: the repair's estimate
  reached 0.0 ps (71 cells resized, 18 of them up), 20 cells moved and 110
  nets were routed again, after which setup read -47.6 ps (TNS -0.66 ns) on
  the extracted wires, and the swap pass gained nothing. As in ``bank_r6``,
  sizing on the routed partition loses setup in the rerouting, here far
  more; the committed ECO keeps threshold swaps alone.

A threshold swap pass on the routed wires after the first trial's ECO
(``repair_timing -sequence vt_swap``) swapped two cells and left -2.7 ps;
without an incremental global route session opened first, the same command
stopped with a segmentation fault.
