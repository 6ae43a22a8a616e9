.. ----------------------------------------------------------------------------
.. top_route_2.rst  Frozen netlist of the top routed with the clock trunk
.. ----------------------------------------------------------------------------

=============================
Top level, frozen netlist
=============================

Runs ``top_t19`` to ``top_t21`` take the frozen RTL (258aa3a) of the top
through synthesis, placement, scan stitching, the clock trunk and routing,
with the power grid of b3effde, on the partition views of ``bank_r4`` (same
outline and pins as the final partition). Timing is at the slow corner with
5% derate and 25 ps uncertainty, hold at the fast corner, propagated clocks
from the tree on. The flow's own figures follow.

Front end and clock tree (top_t19)
==================================

Stage scripts of commit ac4fb8e, eight threads.

==================  ========  ==========  =========  ===========================================
Stage               WNS (ps)  TNS (ns)    Hold (ps)  Note
==================  ========  ==========  =========  ===========================================
synthesis                                            50,493 cells
detail place        -216.2    -0.87       -35.6      61,381 cells; partition scan-port paths
stitch              -30.0     -0.77       -35.5      62,111 cells
clock tree          -187.7    -41.9       -45.1      before repair
repaired            -65.5     -3.24       7.3        68,808 cells; pop register into a free count
global route        -162.3    -39.7       -50.1      no overflow
repaired            -119.8    -9.02       -5.7       69,688 cells; partition offer into a grant arbiter
==================  ========  ==========  =========  ===========================================

Two causes stood out in the repaired tree's worst path. Setup repair had moved
one half of the trunk (from ``clkbuf_trunk_root`` through
``clkbuf_trunk_root1``) to SLVT, so the registers on that half were clocked
about 110 ps ahead of those on the other. The capture register of the worst
path sat on the fast half and its launch register on the slow one. Repair
had also strung four rebuffers, each driving the next alone, after the pop
register (74 ps). At global route the worst path ran from ``u_bank0``'s offer
to lane 7's grant arbiter, with 217.8 ps in one repeater's wire: the net was
assigned to M2 to M4 by congestion alone.

The tree stage now sets every buffer and inverter on a clock net out of
repair's reach, and setup repair takes out strings of its own rebuffers and
repairs again (commit 499fe73). The clock gates stay free, since repair must
buffer the nets into their enables: with the gates fixed too, repair stopped
on ``u_pool/write_any`` (RSZ-3006). Global route of the top assigns layers by
wire resistance (commit e0fa588). ``top_t19`` was stopped at detailed routing.

Clock tree and global route again (top_t20, top_t21)
====================================================

``top_t20`` reran the tree stage of commit 499fe73 on the stitched database of
``top_t19``, and its global route by congestion alone. ``top_t21`` took the
tree of ``top_t20`` through global route by wire resistance.

==============================  ========  ==========  =========  ================================
Stage                           WNS (ps)  TNS (ns)    Hold (ps)  Note
==============================  ========  ==========  =========  ================================
clock tree repaired, top_t20    -27.4     -0.43       7.4        68,789 cells; four rebuffers out
global route, top_t20           -163.5    -46.2       -41.4      congestion only; stopped
global route, top_t21           -22.4     -0.94       2.4        by wire resistance, no overflow
repaired, top_t21               -9.0      -0.19       4.3        69,127 cells
==============================  ========  ==========  =========  ================================

Global route by wire resistance took 6 min 43 s against 1 min 37 s, and left
26.8% of M2, 20.4% of M3, 23.1% of M4, 11.3% of M5, 23.8% of M6 and 4.7% of
M7 in use.

Detailed routing (top_t21)
==========================

The first detailed route of ``top_t21`` (eight threads) ran beside the
partition's routed ECO (14.8 GB) and was stopped by the kernel's
out-of-memory handler 1 h 32 min in, at 32.6 GB, during its second pass. The
second was started alone on twelve threads with the router capped at three
passes (``route_end_iteration`` 2 in a run-time copy of the settings), so
that a GDS of the top would exist, however dirty, and peaked at 36.0 GB.
Its violations went from 35,479 after the first pass to 7,738 after the
second; it ended with the session during its third pass, so fill,
extraction, GDS and the sign-off run of the routed top were not made. The
committed settings keep the full 64 passes.

Scan segment patch and logic checks (top_t21)
=============================================

The sign-off command's logic checks were run (``--only``, on a run-time copy
of the configuration pointing at ``top_t21``'s global-route database, whose
netlist detailed routing does not change) before the route was started
again. ``crossings`` failed: the ring clock's chain 8 entered
``u_bank0/scan_in[2]`` from ``u_ring_head``'s ``g_config.u_ack_sync.meta``,
so that the first stage fed the partition's pin beside its second stage.
The stitching kept first stages off the end of a chain but not off the end
of the segment that runs into a partition. ``rtl`` and ``equiv`` stopped
before they ran: signoff 1.6d reads ``[[inserted]]`` ports as ports of the
level only, and rejected ``u_bank*/scan_in*``.

Commit 27f1a1a applies the rule to the segment into each partition and stops
the stage (FLW-0821) where a chain enters a partition from a first stage; the
partitions' scan inputs are held at 0 beside ``scan_en`` in the top's
comparison. On ``top_t19``'s placement the new stitching orders
``u_ack_sync.meta``, ``u_ack_sync.q``, ``u_bank0/scan_in[2]``; a copy of the
script without the rule stops there with FLW-0821.

``top_t21``'s global-route database was patched to the same order by a
one-off script that swaps the two flops' scan inputs and the partition pin's
net and routes the three nets again globally (incremental global route),
and the chain report was changed to match. The patched database then gave:

==========  ======  ========================================================
Check       Result  Note
==========  ======  ========================================================
crossings   pass    7 of 7 items
rtl         pass    6 of 6 items, 235 s, compared with the partitions' scan
                    inputs held at 0
equiv       pass    6 of 6 items
gatesim     pass    20 of 20 items, 766 s (synthesized and patched netlist)
structure   pass    6 of 6 items
design      pass    14 of 14 items
size        pass    2 of 2 items, 50,493 synthesized cells
placement   pass    4 of 4 items
macros      pass    11 of 11 items
==========  ======  ========================================================

The project's scan shift simulation passed all nine chains on the patched
netlist with the partition's stitched netlist (``bank_r6``): 4,968 bits
through each clk chain and 836 through the ring chain. The 617 RTL registers
without a partner that ``top_r2`` showed are gone on the frozen netlist.

Detailed routing with the full passes (top_t21)
===============================================

The patched database was routed with the committed settings (64 passes).
The first full route (twelve threads, trunk
at twice the width and spacing on M5 and M6) went from 29,232 violations after
the first pass to 7,158, 5,762, 290 and 256, and then stalled: 203 after the
tenth pass, 198 of them breaks of M5's rectangles-only rule on the trunk's
own nets (``clknet_trunk_*``, notches of about 24 x 27 nm where the wide wire
meets a via) and 4 spacing faults where the wide nets enter the partitions'
clock pins beside their blockage. At three to four minutes a pass the
remaining 54 passes would not have cleared them, and the route was stopped
1 h 58 min in.

The trunk's rule is now twice the spacing at the default width, and the nets
into a partition's clock pin take none (``clock_trunk.tcl``). The parasitics
estimated at global route took the layers' default widths in any case. The
global-route database was patched to that rule (16 nets spaced, 4 without a
rule) and routed again.

The second full route (fourteen threads, peak 37.5 GB) ended clean after
eight passes in 2 h 04 min: 28,345, 6,689, 5,293, 297, 28, 4 and 0
violations, 1,455,305 um of wire. Fill, extraction and GDS followed (the
stage's own report: setup -86.4 ps, TNS -9.77 ns at SS, hold -7.1 ps at FF,
69,127 cells). The tree's kept cells of this database predate commit
4635982, so their supply pins were tied to the supplies on the final
database by a one-off script (1,812 cells, 0 pins left open), and the GDS
was streamed again with the partition GDS of ``bank_r6``.

Sign-off checks on the routed top (top_t21)
===========================================

A run of the sign-off command with ``--only`` on the final database (corners,
parasitics, slack, clocks, electrical, crossings, equiv, grid, placement,
structure; not a whole run, and not recorded):

===========  ======  =======================================================
Check        Result  Figure
===========  ======  =======================================================
equiv        pass    6 of 6 items
crossings    pass    7 of 7 items
structure    pass    6 of 6 items
placement    pass    4 of 4 items
grid         pass    7 of 7 items (the tied tree cells included)
parasitics   pass    3 of 3 items
corners      pass    11 of 11 items
slack        fail    setup -85.3 ps at SS from the input ``l1_miss_ready``
                     into a clock gate's enable in ``u_miss_port`` (430 of
                     18,697 endpoints, -9.29 ns in all); output setup -29.9
                     ps at ``lane_beat_data[242]`` (52 of 2,158); hold -9.3
                     ps at FF and -1.7 ps at TT from ``lane_req_node[69]``
                     (5 and 2 endpoints), both modes
electrical   fail    slew up to 0.555 ns against 0.32 ns at the input
                     buffers of the L1 ports (530 pins at SS, 99 at TT, 93
                     at FF), both modes
===========  ======  =======================================================

The L1 ports sit on the north edge between the partitions, and their input
buffers were placed by the logic they feed, about 135 um south
(``l1_miss_ready`` at y = 239.6 um, its buffer ``input619`` at y = 104.2
um): each port drives that wire alone (45.9 fF, 378 ps of slew), which sets
both the worst setup path and the slew misses. The next pass places the
top's input buffers at their pins, as the partition's flow does. The flow's
report of the clock skew between the top's steering registers and the
partitions' clock pins is 266.7 ps at SS (source 442.6 ps, partition pin
190.2 ps), against which the partition's own insertion delay of about 200
to 256 ps adds on.

The layout picture ``nfb_top_route.png`` is of this database, the partitions
drawn as their abstracts.

Project checks on the routed top (top_t21)
==========================================

Run by ``make`` on the sign-off command's netlist and parasitics of the
``--only`` run above, with the partition's of ``bank_r6``:

=====================  ======  =================================================
Check                  Result  Figure
=====================  ======  =================================================
top-clock-check, SS    fail    insertion 364.9 to 467.7 ps; 62.6 ps inside each
                               partition, 51.5 ps among the top's 7,745
                               registers, 102.8 ps across the hierarchy
                               against 100
top-clock-check, TT    pass    273.9 to 356.1 ps, 82.1 ps across the hierarchy
top-clock-check, FF    fail    a top register read at 616.2 ps (352.7 ps of
                               skew); the run counts 41 registers fewer and
                               leaves 111 drivers more without parasitics
                               than at SS and TT, not yet analysed
flat-timing, func SS   fail    setup -122.2 ps, TNS -33.9 ns; hold met
flat-timing, func FF   fail    hold -4.0 ps, TNS -4.2 ps; setup met
top-utilization-check  pass    42.4%, SLVT 6.1% of 69,127 cells
top-reset-sim          pass    6 control outputs known after reset
=====================  ======  =================================================

Flat timing across the hierarchy reads setup 37 ps worse than the top alone
on the partition's views (-122.2 against -85.3 ps); the paths were not read
in this pass. In the shift mode, flat timing meets setup at SS and reads
hold -4.0 ps at FF, and finds two unconstrained endpoints, the D pins of the
first stages of the core and ring reset synchronizers (``u_core_reset``,
``u_ring_reset``); both shift runs fail on them.


Whole sign-off run (top_t21)
============================

The sign-off command was run on ``signoff/nfb_top.toml`` as committed, every
check, both modes, at SS, TT and FF (``--record``, ten parallel checks), on
the final database of ``top_t21`` with the partition of ``bank_r6``. It
took 37 minutes and wrote the top's figures to ``signoff.csv``. Its verdict
is open, not signed off: 26 checks pass, and slack, electrical and levels
are open, each under its row in ``signoff/pending``.

===========  ======  =======================================================
Check        Result  Figure
===========  ======  =======================================================
lock         pass    2 of 2 items
size         pass    50,493 synthesized cells
structure    pass    6 of 6 items
design       pass    14 of 14 items
placement    pass    4 of 4 items
crossings    pass    7 of 7 items
equiv        pass    6 of 6 items
bench        pass    14 of 14 items: 8 lane beats and 1.000 fill beat a
                     cycle, hit latency 10 cycles
coverage     pass    3 of 3 items
grid         pass    7 of 7 items
parasitics   pass    3 of 3 items
corners      pass    11 of 11 items
gatesim      pass    20 of 20 items
power        pass    116.2 mW on ``test=workload`` at TT (each partition
                     counted at the 17.53 mW of its own run; 71.6 mW of it
                     in the macros, estimate)
macros       pass    11 of 11 items
exceptions   pass    3 of 3 items, 16 exceptions over 524 endpoints
clocks       pass    16 of 16 items
constrained  pass    19 of 19 items
sdc          pass    21 of 21 items
lvs          pass    7 of 7 items (metal and vias traced to the pins; the
                     kit has no device deck)
ir           pass    0.81% VDD (5.68 mV) and 0.82% VSS (5.72 mV) against
                     1.9%, at the spine under the middle partitions
                     (x = 296 um, y = 129 um), estimate
rtl          pass    6 of 6 items
mutants      pass    2 of 2 items
routing      pass    6 of 6 items
drc          pass    3 of 3 items (288 of 1,440 windows)
goals        pass    3 of 3 items
slack        open    setup -85.3 ps at SS, l1_miss_ready into a clock
                     gate enable of ``u_miss_port`` (430 of 18,697
                     endpoints, -9.29 ns); output setup -29.9 ps at
                     ``lane_beat_data[242]``; hold -9.3 ps at FF and
                     -1.7 ps at TT from ``lane_req_node[69]``, both modes
electrical   open    slew up to 0.555 ns against 0.32 ns at the L1 ports'
                     input buffers (530 pins at SS, 99 at TT, 93 at FF)
levels       open    the partition's run (``bank_r6``) is not signed off
===========  ======  =======================================================

The worst setup path, read from the flow's own timing of the final database:
the port's modelled driver (BUFx2) takes 183.4 ps into the 45.9 fF of its
net, which leaves the pin on M7, runs 15 um west on M6 and comes down the
channel between ``u_bank1`` and ``u_bank2`` on M7 to a buffer 135 um south of
the pin, with 378 ps of slew at the buffer. The capture is a clock gate,
whose clock arrives 281.5 ps after the edge, against about 420 ps at the
registers it gates.

The project's checks were run again by ``make`` on this run's netlist and
parasitics (with ``bank_r6``'s): the clock check reads the same figures at
SS (102.8 ps across the hierarchy, fail) and TT (82.1 ps, pass), and at FF
221.6 to 292.9 ps with 71.4 ps across the hierarchy, pass, on 7,745 top
registers as at the other corners. The FF reading of 616.2 ps in the
section above was not repeated on this run or on the later ``make`` run of
the ``--only`` outputs, and its cause was not found.

The project's static IR script (``ir.tcl``, ``STAGE=final``) on the routed
top, at the virus estimate of 165.5 mW for the level's core (the cells'
share scaled from the timing session's 92.6 mW by 1.130), with bumps on the
50 um grid, reads 12.4 mV (1.771%) on VDD and 12.1 mV (1.729%) on VSS
against 1.9%, estimate; ``top_r2`` on the old grid read 4.66% and 4.21%. The
largest drop is in the row under the channel between ``u_bank1`` and
``u_bank2`` (x = 293.8 um, y = 127.4 um), where the L1 ports' buffers stand.
The map is ``nfb_top_ir_vdd_t21.png``.

Spine track use of the routed top (top_t21)
===========================================

``flow/scripts/congestion.tcl`` on the global-route database of ``top_t21``
(the guides that detailed routing followed) counts the wires against the
tracks that the router leaves to signals:

======  ==========  =====================  ===========================
Layer   Direction   Spine, of free tracks  Worst spine cut, of clear
======  ==========  =====================  ===========================
M2      horizontal  24.2%                  46.1% at x = 297.0 um
M3      vertical    18.9%
M4      horizontal  21.5%                  50.4% at x = 290.1 um
M5      vertical    10.8%
M6      horizontal  21.9%                  50.6% at x = 289.6 um
M7      vertical    4.1%
======  ==========  =====================  ===========================

The busiest cut, at x = 278.7 um, holds 3,169 horizontal wires on 7,608
clear tracks (41.7%), 1,969 of them on M4 and M6; the placed ``top_dp9``
counted 1,630 on M4 and M6 at its busiest cut, and the plan estimated
about 2,200 at under 50%. The map ``nfb_top_spine_congestion_t21.png``
(wires over free tracks, 5.1 um tiles) peaks at 45.4% at x = 292.4 um,
y = 123.1 um, under the channel between ``u_bank1`` and ``u_bank2``: the
L1 nets come down that channel on M7 rather than over the partitions, as
the route of ``l1_miss_ready`` shows.

Flat timing's worst paths and the partition's slew limit (top_t21)
==================================================================

Flat timing's two worst setup paths at SS were read. The first is the L1
path above, its input delay taken from the flat clock arrival. The second
(-121.3 ps) runs from ``u_steering/steer_node[4]`` through one top buffer
(BUFx5, 98.8 fF over three partitions) into ``u_bank3/req_node[4]``, with
697.3 ps of wire and buffer delay to the partition's first cell. The top
alone timed the same path at +83.3 ps: the partition's timing model read the
pin's 1.435 ns of slew far outside its setup table, and the model carried no
slew limit, so neither the top's repair nor the sign-off's slew check saw
the pin.

``abstract.tcl`` now gives every input pin of the model the smallest
``default_max_transition`` of the corner's cell libraries (320 ps in each
ASAP7 library), the limit of every cell the pin drives. The views of
``bank_r6`` were written again so (``bank_r6v``: the same views otherwise,
line for line). The flow's timing of ``top_t21``'s final database on them
lists 1,509 partition input pins over 320 ps at SS, up to 1.570 ns at
``u_bank3/req_node[27]``, beside the 530 L1 buffer pins. The next pass of
the top (``top_t23``) is built on these views, so that its repair buffers
those nets.

Routed ECO on top_t21 (top_t22, stopped)
========================================

The ECO stage of commit ba5d77f was run on ``top_t21``'s routed database
(eight threads). It moved 106 L1 input buffers more than 10 um from their
rows under the middle partitions to those rows (the rest stood within
10 um), took the four partition clock pin drivers to BUFx16f, resized 483
cells for setup and added 18 hold buffers on the old wires' parasitics
(setup -87.4 ps, hold +4.0 ps there), and routed 999 changed nets globally
with one overflow. Its first attempt stopped at the end of global routing
(GRT-0116), which the stage now lets detailed routing settle; the second
stopped on a script that was edited while the run read it; the third was
stopped by the out-of-memory handler in detailed routing beside the whole
sign-off run (29.3 GB).

Detailed routing of the fourth attempt went over the whole level, not only
the changed nets: 14,681 violations after its first pass (50 minutes) and
about 6,500 late in its second, at 36 GB. It was stopped there, 90 minutes
in, because a full pass of the top from synthesis on the new partition
views (``top_t23``) needed the machine, and it would have taken about as
long as the top's full route of 2 h 04 min on fourteen threads. No timing
of the moved buffers on routed wires was taken from it.
