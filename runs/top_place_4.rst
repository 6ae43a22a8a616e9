.. ----------------------------------------------------------------------------
.. top_place_4.rst  First placement of the mended top
.. ----------------------------------------------------------------------------

=================================
First placement of the mended top
=================================

1 Run
=====

``top_dp27`` is the top at 494f2d2 taken by ``make build/nfb_top/stitch.odb``
with 6 threads, reading the timing views of ``bank_r12``'s tree stage. It
reached scan stitching. The figures below are from the stage's reports and
from a session that read its database with the same placement parasitics and
listed every failing endpoint at SS. The partitions' views come from their tree
stage, so the figures are estimates on the safe side (``runs/runtime_1.rst``).

The figures of the placement and stitching stages are listed below, with
``top_dp18`` and ``top_st18`` of 258aa3a beside them.

=============================  =======================  =======================
Figure                         494f2d2                  258aa3a
=============================  =======================  =======================
Cells after synthesis          65,254                   n/a
Cells after placement          80,376                   61,392
Setup WNS, TNS at placement    -205.7, -127,144.9 ps    -161.8, -490.0 ps
Setup WNS, TNS after stitch    -239.8, -140,552.6 ps    -58.1, -543.0 ps
Failing endpoints, placement   1,225                    n/a
Endpoints below -42 ps         927                      n/a
Hold at FF, placement          -23.5 ps                 -16.7 ps
=============================  =======================  =======================

2 Where the paths fail
======================

The worst path, -205.7 ps, is a partition's scan output to ``scan_out``, a
port path before stitching, as in earlier passes. The functional paths now
fail with it, 870 endpoints in ``u_pool``, 168 in the lane logic and 158 in
``u_steering``.

- Pool, -203.3 ps into ``offer_slot``: from the lists' head registers
  (``order_head``) through the decode of the eight heads into the slots'
  eligibility, the row and column round robins of the replay search and the
  candidate and next registers, about 40 cells. The same search feeds the
  slots' state, the free list and the write port.
- Steering, -203.3 ps into ``returned``: from the steered nodes
  (``steer_node``) through the compares of the lanes' nodes and the count of
  repeated nodes a bank, which returns their credits early, about 27 cells.
- The credit arbiters' priority masks (-202.6 ps) and the lane heads'
  ``popped`` registers (-201.1 ps) fail on the steering's loop, the lane
  queues' node slots by -109.9 ps, the lane output's beat data by -64.6 ps
  and the grant arbiters' ``older`` registers by -33.2 ps.

The placement target is -42 ps. The mended top is therefore not taken further
in this pass. Its pool search and steering counts need a register stage or an
incremental form before the next layout.

The placement of ``top_dp27``, drawn by ``make`` from its placed database, is below.

.. image:: nfb_top_place_dp27.png
