.. ----------------------------------------------------------------------------
.. top_route_7.rst  Clock tree of the top of the current RTL
.. ----------------------------------------------------------------------------

========================================
Clock tree of the top of the current RTL
========================================

1 Run
=====

``top_dp32`` (``runs/top_place_6.rst``) was taken on through scan stitching
and its tree stage as ``top_cts32``, with ``make`` and 6 threads at 2b00e15
(the top's flow is that of 8484323), reading the views of the routed
partition ``bank_r14_eco1``. The tree stage took 7,850 s on the shared
machine, most of it in setup and hold repair.

.. code-block:: text

   timing cts: setup WNS -389.9 ps, TNS -70260.8 ps at slow; hold worst -42.9 ps at fast
   cts: 228 clock gate copies, the widest 129.8 um in width plus height
   cts_repaired: setup WNS -99.8 ps, TNS -4152.4 ps at slow; hold worst 6.4 ps at fast
   cells cts: 93111 cells, 11858.8 um2

2 What fails
============

The endpoints were listed at SS from the tree stage's database with
placement parasitics. 61 lie below zero, the worst -107.1 ps. They fall in
three groups.

- **L1 input into the miss port.** ``l1_miss_ready`` (420 ps after the mean
  clock arrival) drives the enables of the miss port's clock gates
  (``u_miss_port/_4514_``, ``_4511_``, ``_4517_``) and its read pointers.
  The gate's clock arrives at 369.6 ps, 128 ps ahead of the port budget's
  reference register at 498.0 ps, and the gate takes 55.1 ps of setup, so
  the path misses by 99.8 ps. The read pointers follow at -73.2 ps.
- **Steering.** The free counts, the stall counters and the lane heads'
  registers read -50 to -77.5 ps, against -24.0 ps with ideal clocks at
  placement.
- **Lane outputs.** A few ``lane_beat_data`` bits read -48 to -52 ps.

.. code-block:: text

   u_miss_port/_4514_/ENA (VIOLATED)                 -107.1
   u_miss_port/_4511_/ENA (VIOLATED)                  -94.0
   u_steering/free[0][6]$_SDFF_PN0_/D (VIOLATED)      -77.5
   u_miss_port/read_pointer[3][1]$_SDFFCE_PN0P_/D     -73.2
   lane_beat_data[67] (VIOLATED)                      -51.9

The flow already keeps registers whose enables come late off the clock
gates (``ungated_registers`` in ``flow/nfb_top.tcl``), but the miss port's
registers that take ``l1_miss_ready`` are not among them since the miss
port's mend. They are the next change, with the steering's paths, before
the top is routed. The global route of ``top_cts32`` was started and has
not been read.
