.. ----------------------------------------------------------------------------
.. bank_route_4.rst  Partition, eighth pass
.. ----------------------------------------------------------------------------

==========================
Partition, eighth pass
==========================

``bank_r8`` rebuilds the partition from the committed files alone, with
``make``, on a new machine whose build folder started empty. It answers the
three open items of ``bank_r7`` (``runs/bank_route_3.rst``). Timing is at the
slow corner for setup and the fast corner for hold, 5% derate, 25 ps setup
and 8 ps hold uncertainty. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

Settings
========

Against ``bank_r7`` (da7ac9a), at commit cc53bff:

- ``grant_mask`` has an input budget of its own, 633 ps (the bank keeps
  200 ps), since it passes the beat register's select logic; the other
  inputs keep 683 ps (Port Budgets, section 2.3). In ``bank_r7`` the
  buffer and that logic took 88 ps and setup missed by 21.8 ps there.
- Global route's ``repair_design`` keeps slew 20% under the cells' limit
  (10% before).
- A register that the tree builder hangs on a net between its levels gets a
  leaf buffer of its own (``cts_branch_register_cell``). A buffer counts as
  the tree's only where its output drives a load: a first form, which
  counted the builder's dummy loads too, took 425 registers off their leaves
  and was stopped during the tree stage. In this pass no register stood on
  such a net, so the step changed nothing.
- The routed ECO skips detailed routing where no net changed (here two did,
  so it ran).

A rewrite of the beat register's select logic, with the grant in its last
gate alone, was synthesized first and not taken: the mapper, which sees no
arrival time at the pin, made the mask path AND2, AO32 and a buffer and the
valid path five cells deep, against two and four before.

Stages
======

``make -j2 top-final`` with fourteen threads, which built the partition
first; the tree stage onward ran from 19:53 to 21:42 on the machine's
clock.

=============  ========  ==========  =========  =========================================
Stage          WNS (ps)  TNS (ns)    Hold (ps)  Notes
=============  ========  ==========  =========  =========================================
place          0.0       0.0         17.5       32,689 cells
stitch         -3.4      -0.05       15.4       32,982 cells
cts            -52.2     -14.6       -16.3      before repair
cts repaired   -6.0      -0.03       8.2        34,809 cells; 1,572 s
global route   -28.2     -3.21       2.4        before repair; no overflow; M2 50.4%,
                                                M3 54.6% of tracks
repaired       -6.4      -0.01       7.4        34,945 cells; 2,168 s
detail route                                    0 violations after six passes (13,406,
                                                3,927, 3,085, 157, 4, 0), 1,310 s,
                                                peak 16.3 GB, 293,061 um
ECO, before    -17.1     -1.31       2.5        extracted routed database
ECO, repaired  -0.3      -0.00       3.6        162 threshold swaps, one hold buffer
ECO, routed    -2.5      -0.01       3.6        two nets routed again; the router went
                                                over the whole level (2,918, 476, 404,
                                                7, 0), 20 min 36 s
final          -2.5      -0.01       3.6        34,946 cells, 4,320.1 um2; SLVT 8.3%
=============  ========  ==========  =========  =========================================

Against ``bank_r7`` the tree stage ended at -6.0 ps (-17.4 ps), global
route's repair at -6.4 ps (-21.1 ps) and the final database at -2.5 ps
(-18.2 ps). The worst path after the ECO runs from ``u_input/lane_node[22]``
through the window's merge compare, thirty cells, into
``u_window/g_entry[7].tags_store[8]``. The ECO's threshold swaps brought it
to -0.3 ps on the old wires; the detailed routing of its two changed nets
went over the whole level and took 2.2 ps.

The slew of one net in ``u_tag_pipe`` rose: placement's ``BUFx10``
(``place3838``, SLVT) drives 139 loads, 22 of which read up to 328.2 ps at
FF against 320 ps (314.4 ps at SS). Global route's repair, 20% under the
limit, left the net whole; the ECO reads the same after routing, and it
repairs no slew.

Sign-off
========

Whole run, ``signoff run signoff/nfb_bank.toml -j 4 --record`` on the
final database (after a run of slack, electrical and clocks alone, which
set the open items in ``signoff/pending``), 22:03 to 22:37:

SIGNOFF OPEN, 25 checks pass; slack and electrical are open; frozen,
antenna, rebuilt, levels, goals, faults and record have nothing to judge.

============  ==============================================================
Check         Result
============  ==============================================================
slack         open: setup -2.5 ps at SS, ``u_input/lane_node[22]`` into
              ``u_window/g_entry[7].tags_store[8]``, 4 of 6,549 endpoints,
              7.8 ps in all; hold +2.9 ps
electrical    open: slew up to 0.328 ns against 0.32 ns at FF, 22 pins of
              one net in ``u_tag_pipe``, both modes
clocks        pass: port register skew 20.0 ps at SS (at most 41.65 ps),
              clock pin slew 30.7 ps at TT (at most 60 ps)
ir            pass: 0.311% VDD, 0.266% VSS (at most 0.5%), estimate
power         pass: 17.49 mW on ``test=workload`` at TT, estimate
drc           pass (36 of 132 windows, the command's draw)
lvs           pass (metal and vias traced to the cells' pins)
mutants       pass: 26 of 30, control 17 of 20
coverage      pass: lines 100%, branches 99.6% (245 of 246)
gatesim       pass: 20 of 20
rtl, equiv    pass
routing       pass
others        lock, placement, grid, size, structure, design, crossings,
              parasitics, corners, constrained, exceptions, sdc, macros,
              bench: pass
============  ==============================================================

Against ``bank_r7`` the clocks check now passes (port register skew 20.0
against 42.7 ps) and setup went from -21.8 to -2.5 ps; the slew item grew
from 4 pins at 0.321 ns to 22 pins at 0.328 ns. Figures are in
``runs/signoff.csv``.

Project checks
==============

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
bank-clock-check         pass    skew 36.6 ps at SS (220.4 to 257.0 ps), 27.2 at TT, 22.0
                                 at FF, 3,000 flops (``bank_r7``: 63.1 ps at SS)
bank-utilization-check   pass    60.6%, SLVT 8.3% of 34,946 cells
bank-reset-sim           pass    21 control outputs known after reset
bank-scan-shift          pass    chains of 1,500, 1,500 and 76 flops, each shifted through
=======================  ======  ==========================================================

Each was run on the sign-off run's netlist and parasitics (clock check,
reset simulation), the final database (utilization) or the stitched
netlist (scan shift).

Picture
=======

``runs/nfb_bank_route_r8.png``: the routed partition from its final DEF
(KLayout, ``flow/scripts/image.py``).
