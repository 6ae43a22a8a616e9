.. ----------------------------------------------------------------------------
.. top_route_3.rst  The top from synthesis on the corrected partition views
.. ----------------------------------------------------------------------------

==========================================
Top level from synthesis, top_t23
==========================================

``top_t23`` takes the frozen RTL (258aa3a) of the top through every stage
with ``make`` and the scripts of commit ba5d77f: the tree stage moves the
input buffers to their pins, the ECO follows the route, and fill starts from
the ECO. It reads the partition views ``bank_r6v``, those of ``bank_r6``
written again with the slew limit on every input pin (commit 69266ce). The
partition's own files (LEF, GDS, scan report) are those of ``bank_r6``,
which ``make`` was told not to rebuild (``-o``). Timing is at SS with 5%
derate and 25 ps uncertainty, hold at FF, propagated clocks from the tree
on; the figures are the flow's own.

Stages to global route
======================

Six threads (synthesis and floorplan as in ``top_t19``: the same netlist of
50,493 cells).

==================  ========  ==========  =========  =========================================
Stage               WNS (ps)  TNS (ns)    Hold (ps)  Note
==================  ========  ==========  =========  =========================================
global place        -252.6    -46.7       -18.4      before repair; 747 s
repaired            -184.2    -4.29       -18.4      61,986 cells
detail place        -179.3    -4.09       -17.7      partition scan-port paths before stitching
stitch              -103.7    -6.62       -16.6      62,713 cells
clock tree          -178.0    -48.0       -38.9      before repair; 566 input buffers moved to
                                                     the rows nearest their pins
repaired            -75.5     -6.54       6.9        69,313 cells; 1,391 s
global route        -80.6     -8.93       -0.8       no overflow, at most 27.1% of a layer (M2)
repaired            -66.0     -4.23       8.5        69,780 cells; 4,887 s
==================  ========  ==========  =========  =========================================

The worst path after global route's repair is the pop loop of lane queue 2's
head register into the steering's free counts (``u_steering/free[2][1]``),
some thirty cells deep; the same loop set the tree stage's worst path in
``top_t19`` (-65.5 ps). No L1 input path is among the worst after the
buffers' move. Against ``top_t21`` (-9.0 ps after the same repair on the
old views) the level has 653 more cells after global route's repair.
Placement's repair found 2,384 slew violations and inserted 7,113 buffers
(6,619 in ``top_t19``, whose front end ``top_t21`` took), and the tree
stage's found 675 (465 in ``top_t19``), the difference being the nets
into the partitions' pins that the corrected views now limit to 320 ps.

Detailed routing
================

Fourteen threads, the committed 64 passes, from 10:41 on the machine's
clock. Violations after each pass: 37,362, 7,987, 6,543, 316, 47, 8, 7
and 7 (``top_t21``: 28,345, 6,689, 5,293, 297, 28, 4 and 0), peak 36.7 GB,
1,478,677 um of wire and 955,195 vias. After eight passes, 2 h 17 min in,
the seven left were four shorts on M3 and one spacing fault each on M2, M3
and M6, and the router was in its passes over stubborn tiles at about a
minute each. The route, the ECO, fill, GDS and the sign-off run of
``top_t23`` were not finished when this record was written; ``make``
resumes from the last saved stage.

Trial on the pop loop, not taken
================================

The steering's free count subtracts the request count after the count is
known, behind a compare of the two. A trial form computed the next count
for every value that the request count can take, from registers alone, and
let the request count select. A Yosys proof (``equiv_make``,
``equiv_simple``, ``equiv_induct``) showed it equal to the frozen steering
in every register's next value (2,161 equivalence cells proven), and the
same proof failed, as it must, on a copy with one selected value changed.

Both netlists were synthesized with the flow's script and timed in OpenSTA
at SS with ideal clocks and no wires (the partitions as black boxes):

=======================================  ==========  ==========
Endpoint (logic only, ideal clocks)      frozen      trial
=======================================  ==========  ==========
``u_steering/free[2][2]`` (pop loop)     80.6 ps     113.4 ps
``u_pool/offer_slot[4]`` (replay grant)  67.5 ps     11.1 ps
endpoints under 100 ps                   13          10
endpoints under 150 ps                   72          59
=======================================  ==========  ==========

The free counts gained 33 ps, but the same loop's other branch, the credit
arbiter's replay grant into the pool's offer registers, lost 56 ps: its
RTL did not change, and the mapper built the arbiter's logic differently
(an ``OR4x1`` and ``INVx1`` driving seven to ten loads where the frozen
netlist has none on the path). With the worst endpoint worse and no placed
figure to weigh it against, the RTL stays frozen; the trial gives no
reason from a report for a change after freeze.

End of the pass
===============

The machine that held ``top_t23``'s build folder was replaced while its
detailed route was in its passes over stubborn tiles, and the folder was
lost with it. The pass has no routed database, ECO, GDS or sign-off run.
``top_t24`` (``runs/top_route_4.rst``) builds the top again from the
committed files.
