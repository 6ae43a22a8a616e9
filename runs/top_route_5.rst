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

Detailed routing started at 23:55 on the machine's clock with fourteen
threads and the committed 64 passes. It was stopped after a few minutes,
since it could not end before the session did (the top's route has taken
about two hours, ``runs/top_route_2.rst``) and a session's runs end with
it; the memory went to the partition trials below. ``make`` resumes from
the last saved stage, the global route database, in a build folder that
survives.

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
