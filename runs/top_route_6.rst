.. ----------------------------------------------------------------------------
.. top_route_6.rst  Top pass top_t26, L1 ports at the middle channel
.. ----------------------------------------------------------------------------

====================================================
Top pass ``top_t26``, L1 ports at the middle channel
====================================================

1 Run
=====

``top_t26`` is the top's pass on ``bank_r9`` with the fixes that followed ``top_t25``:
the L1 pins and the L1 ports' first and last buffers at a widened middle channel, clock
gate copies and register groups kept within 60 um, a BUFx12 ahead of each tap's leaf
buffers, hold repaired 15 ps over its target twice at global route, slew repaired 20%
under the limit, and the layer adjustments of ``runs/runtime_1.rst``. It was built by
``make THREADS=12 top-final`` from a snapshot of the working tree, first at 58987fc and
then at f64654a, with the partition's outputs held as built for ``bank_r9`` (``make -o``
on its views, LEF, GDS and databases), since the shared scripts changed after that run.
The partition's tree-stage views were written for it in 16 s a corner.

2 Floorplan
===========

The middle channel, between ``u_bank1`` and ``u_bank2``, is 9.9 um wide against 8.064 um
for the others, just under the specification's 10 um. The 313 L1 pins lie over it, in
9.0 um of the north edge, on M3, M5 and M7 in turn. Before global placement each L1
input's buffer and each L1 output's last buffer go to the row point nearest their pin
and are held there; after it they join an exclusive region over the channel's rows for
one legalization, which moves every other cell out. In a trial global route of
``top_t25``'s placement with this floorplan the L1 port nets came down from about 110 um
of wire to about 11 um, with no overflow.

The first build (58987fc) kept rows in the channel's northern 20 um only. Its global
route stage stopped in slew and capacitance repair:

.. code-block:: text

   timing global_route: setup WNS -64.3 ps, TNS -2630.2 ps at slow; hold worst -4.4 ps at fast
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          5
   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [ERROR DPL-0036] Detailed placement failed.

The resizer legalizes each buffer it inserts with the legalizer's default reach of 100
rows (27 um), and buffers on the L1 wires in the channel's lower part stood about 40 um
from the nearest row. From f64654a the channel keeps its rows over its whole length. The
same repair had run 28 minutes with a capacitance margin of 20% and was still in its
first pass over 72,212 nets when it stopped, against 49 minutes for the whole of
``top_t25``'s global route stage, so the capacitance margin was taken out again.

Repeaters at planned sites along the spine, for nets still over 256 ps of slew on the
first route, were tried on the same placement before this pass. Their insertion
stopped the session with signal 8 inside the legalizer
(``dpl::Opendp::pointOffMacro`` from ``rsz::Resizer::insertBufferBeforeLoad``), and they
are not in the flow.

3 Tree stage
============

.. code-block:: text

   cts: 566 input buffers moved to their pins
   cts: 271 clock gate copies, the widest 161.9 um in width plus height
   timing cts_repaired: setup WNS -104.2 ps, TNS -1534.6 ps at slow; hold worst 8.8 ps at fast

The worst path after the tree stage's repair is inside the deferral pool, from
``u_pool/defer_valid[0]`` to ``u_pool/write_data[72]``, with long wires (an OAI22x1 at
134.5 ps behind 35.4 fF). The first build had read -70.9 ps at the same point, with
``l1_miss_ready`` as its worst path, so the pool's path is the placement's doing, not
the channel rows'. The register latencies at SS span 409.8 to 526.2 ps (116.4 ps).

The L1 input ``l1_miss_ready`` reads -40.8 ps on the placement estimate of the tree
stage. Its buffer now stands at the pin and drives 20.6 fF, and the wire is no longer the
cause: the path's capture register, ``u_miss_port/u_bank_arbiter.priority_mask[3]``, is
clocked at 455.4 ps, while the port budget's reference, the level's mean arrival, falls
at 578.1 ps, 122.7 ps later. The L1 registers in the spine's centre hang on taps whose
branches are that much shorter than the mean, and the L1 inputs give the difference of
their budget to skew.

4 Global route
==============

.. code-block:: text

   timing global_route: setup WNS -42.2 ps, TNS -1280.6 ps at slow; hold worst -2.8 ps at fast
   [INFO RSZ-0038] Inserted 729 buffers in 461 nets.
   final |  21 |  657 |  59 |  0 |  284 |  +0.0% | -17.071 | -35.7 | -110.0 | 15 | u_fill_aligner/input_data\[115\]$_DFFE_PP_/D

The route had no overflow (M2 29.3%, M3 23.7%, M4 27.5% of their derated tracks). Slew
repair put 729 buffers on 461 nets, and setup repair reached -17.1 ps on its own
estimate, on an L1 fill input. The first hold repair found 1,585 endpoints under its
15 ps target and added 4 buffers before it stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 1585 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.

The stage was still running at this record's commit, and the pass
has not reached detailed routing.

5 Stage times
=============

================================  ==========  ============
Stage (f64654a, twelve threads)   Wall (s)    Peak (MB)
================================  ==========  ============
synth to pdn                      about 70    under 1,000
check_supply_pdn                  288         4,191
global_place                      1,365       2,339
detail_place and checks           382         4,287
scan_stitch                       68          1,645
cts                               1,102       2,024
================================  ==========  ============

6 Open
======

- The L1 inputs' capture registers are clocked about 120 ps before the level's mean
  arrival. The fix belongs in the tree: the L1 registers' groups need the delay that
  the other taps' branches have.
- The deferral pool's path at the tree stage (-104.2 ps).
- Detailed routing, the ECO, fill and the sign-off run of ``top_t26``.
