.. ----------------------------------------------------------------------------
.. top_place_1.rst  First placements of the top level
.. ----------------------------------------------------------------------------

================================
Runs top_gp1 to top_dp4: the top
================================

The top was taken through synthesis, scan flop swap, floorplan, partition and
SRAM placement, pins, power grid, global placement with repair and detailed
placement, with the four banks as abstracts of run ``bank_w10_dp``. The
outline is 600 x 240 um. Clocks are ideal.

First run
=========

Run ``top_gp1`` (commit 76c1e7a) read a setup WNS of -1,138.9 ps at global
placement and -753.5 ps after repair (TNS -504 ns). The worst path ran from a
lane queue's count through admission, the multi-winner credit round robin of
each bank and the replay grant into the pool's 64-slot replay round robin::

  Startpoint: g_lane_queue[0].u_queue/count[0]$_SDFF_PN0_
  Endpoint: u_pool/u_replay_arbiter.priority_mask[11]$_SDFFE_PN1P_
    -753.5   slack (VIOLATED)

About 55 gates lay on it. The fix was in the RTL (commit 4964ba2): credit
winners counted in pointer order against a registered thermometer of free
credits, registered admission and push turns, and a replay candidate held one
cycle ahead in the pool.

Second run
==========

Run ``top_dp2`` (commit 4964ba2) reached detailed placement.

=============================  ==================================
Item                           Value
=============================  ==================================
Setup WNS / TNS, slow          -175.3 ps / -83,113.5 ps
Hold worst, fast (before CTS)  -17.3 ps
Cells after detailed place     56,521 (SLVT 3.1%)
Utilization at floorplan       40.1% (partitions and SRAMs as macros)
IR drop on the floorplan grid  VDD 1.333%, VSS 1.221% (estimate)
=============================  ==================================

The worst path now starts at the pool's write-port state and runs through
``push_allowed`` into the credit requests and on to the lane queue heads::

  Startpoint: u_pool/blank_clear[2]$_SDFFE_PN1P_
  Endpoint: g_lane_queue[0].u_queue/head_node[23]$_DFFE_PP_
    -175.3   slack (VIOLATED)

Commit 953e665 arbitrates the credits with and without the pushed lane and lets
``push_allowed`` select at the end. Synthesized alone with ideal wires that
path went from -31 ps to -0.3 ps. The next path is the pool's replay search
(candidate slot, eligibility, 64-slot round robin, slot bank) at -85.8 ps
with ideal wires.

Third and fourth runs
=====================

Run ``top_dp3`` (commit 953e665) reached -111.5 ps (TNS -55.4 ns) at detailed
placement, with the pool's 64-slot replay round robin as the worst path.
Commit f293092 replaced it by a round robin over eight rows of eight slots,
after which the top met timing with ideal wires.

Run ``top_dp4`` (commit f293092) reached -88.8 ps (TNS -33.3 ns, hold -9.5 ps
before the tree, 62,951 cells, SLVT 4.9%). The worst paths are now wire paths
across the spine: a lane queue's head at one end of the south edge feeds the
credit arbitration of every bank, and the winners pop lane queues at the
other end, 525 um away::

  Startpoint: g_lane_queue[0].u_queue/head_node[0]$_DFFE_PP_
  Endpoint: u_steering/push_turn[3]$_SDFFE_PN0P_
    -88.8   slack (VIOLATED)

  Startpoint: g_lane_queue[7].u_queue/head_node[0]$_DFFE_PP_
  Endpoint: g_lane_queue[0].u_queue/head_node[0]$_DFFE_PP_
    -86.2   slack (VIOLATED, after global placement repair)

The next fix is a register stage for the lane heads at the central steering
logic, so that one cycle carries a head across the spine and the next
arbitrates it. It adds one cycle of hit latency (9 to 10 against the limit
of 11) and must be checked against the broadcast figure.

The IR figure is an estimate: 165 mW, the block's share of a 170 mW virus
estimate, spread over the top's cells on its own grid from the 50 um bumps.
Its share is 1.9%.

Picture
=======

``nfb_top_place.png`` shows the placed top: the four partitions along the north
edge, the M7 straps over them, and the top's cells in the spine and beside the
partition row.

Not checked
===========

No clock tree, routing, spine congestion map or L1 path timing after routing.
