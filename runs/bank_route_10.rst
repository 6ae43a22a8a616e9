.. ----------------------------------------------------------------------------
.. bank_route_10.rst  Partition with reserved straps in its south bands
.. ----------------------------------------------------------------------------

=================================================
Partition with reserved straps in its south bands
=================================================

1 What changed
==============

Two changes to the partition's flow, from an empty build folder with
``make`` and 8 threads (``bank_r16``):

- **Reserved straps (c20f98a).** The power grid stage copies each M5 strap
  of the grid into the band under each data SRAM at half the grid's pitch,
  with its via stacks to the rails and its vias to M6, before placement
  (``reserved_strap_windows`` in ``flow/nfb_bank.tcl``, windows
  (1.08, 1.08)-(36.00, 17.68) and (83.70, 1.08)-(118.584, 17.68) um). The
  strap copying is the IR ECO's, moved to ``flow/scripts/supply_straps.tcl``
  and given windows. A copy takes no span that a strap of its own net
  covers, so the IR ECO lays no copy onto a reserved strap; without windows
  its copies are as before. The stage reserved 27 VDD straps (432.0 um) and
  27 VSS straps (405.0 um), with 837 and 810 via stacks to the rails
  (``build/nfb_bank/reports/pdn_straps.txt``).
- **Constraints read again in the ECO (346be12).** The port budgets are
  read against the register nearest the mean clock arrival. The ECO now
  reads its constraints again after its skew cells, before its repair. On
  this run that moved the reference of ``clk`` from
  ``u_beat_out/beat_data[84]`` to ``u_window/entry_mask[55]``, so the repair
  read every port path against the register that sign-off takes.

2 Stages
========

=============================  ======================================  ==========
Stage                          Setup WNS / TNS at SS, hold at FF        Wall time
=============================  ======================================  ==========
Global placement, repaired     -6.1 ps / -6.1 ps, -1.2 ps               674 s
Detailed placement             -5.3 ps / -5.3 ps, -1.1 ps               34 s
Scan stitching                 -40.4 ps / -2,893.5 ps, +2.9 ps          60 s
Clock tree, repaired           -29.3 ps / -138.9 ps, +6.4 ps            2,264 s
Global route, repaired         -5.9 ps / -42.8 ps, +7.9 ps              5,053 s
Detailed route                 -25.3 ps / -2,444.3 ps, +3.1 ps (ECO)    4,967 s
ECO, repaired (estimate)       -22.8 ps / -66.3 ps, +3.1 ps             see below
=============================  ======================================  ==========

The global route had no overflow (M5 37.8% of its tracks in use, against
37.5% in a rebuild of d022aed on the same machine that was stopped in its
global route's repair to free the cores). The detailed route ended with no
violation after 4,550, 4,137 and 3,173 in its first three passes, most of
them M2 and M3 end-of-line and spacing markers in the middle of the
partition (x 50 to 90 um, y 30 to 60 um), 220 in the reserved bands. The
tree stage and the detailed route ran beside that rebuild and a CI run,
which is why they took longer than in ``runs/runtime_1.rst``.

The routed partition before its ECO, drawn from ``route.odb``, is below.

.. image:: nfb_bank_route_r16.png

3 IR drop
=========

The sign-off power and IR checks were run on the routed database before
the ECO, with a copy of ``signoff/nfb_bank.ir_eco.toml`` naming
``route.odb`` (``--only power,ir``, 4 threads; power 18.64 mW). The figures
rest on the typical-only SRAM views and are estimates.

=============================  ==========================  ==========================
Place                          VDD                         VSS
=============================  ==========================  ==========================
Peak, ``clkbuf_sram_0``        0.244% at (40.77, 103.41)   0.318% at (40.77, 103.68)
Next, ``clkbuf_sram_1``        0.206% at (78.89, 103.41)   0.194% at (78.89, 103.68)
Reserved bands, worst cell     0.127% (``output778``)      0.124% (``output744``)
=============================  ==========================  ==========================

The reserved straps take the south bands from 0.245% (``bank_r9`` before
its IR ECO, ``runs/ir_eco_1.rst``) to 0.127%. The peak is now the SRAM
clock buffer in the top row beside the west tag SRAM, the hot spot of
``bank_r9`` (0.310% on VDD before its ECO): the tag SRAM's pins lie on its
west edge, its signal wires take the M5 tracks between the last M5 strap
outside its halo (x = 39.1 um) and the halo, and the top row's rails carry
the buffer's current from that strap's via stacks.

4 ECO
=====

The ECO (8 threads) gave 26 registers a skew cell and kept 598 port
registers off one for their port hold. After the skew cells it read its
constraints again, and the port budgets' reference of ``clk`` moved from
``u_beat_out/beat_data[84]`` to ``u_window/entry_mask[55]``. Its repair
read, on its own estimate with the extracted wires:

.. code-block:: text

   timing eco_before: setup WNS -25.3 ps, TNS -2444.3 ps at slow; hold worst 3.1 ps at fast
   timing eco_repaired: setup WNS -22.8 ps, TNS -66.3 ps at slow; hold worst 3.1 ps at fast
   eco: 482 new or resized cells to legalize
   eco: 799 nets with changed pins

The worst setup path is the input ``miss_accept`` into
``u_miss_table/accept_seen``, the path that ``bank_r15_eco2`` missed by
6.6 ps at sign-off. Its capture register is clocked at 220.9 ps at SS and
the reference at 254.1 ps, so the port's 683 ps arrive 33 ps late for it,
and its 83 ps from pin to register (an input buffer, an AND2 and a buffer
into 18.6 fF) do not fit. The port registers kept off skew cells for their
port hold are the fill registers, ``u_fill_write/fill_seen`` (-24.9 ps
before the repair, hold 41.5 ps) among them.

The ECO routed in its first session (3,165 violations in the first pass,
none after the seventh) and read on the extracted wires:

.. code-block:: text

   eco: setup WNS -19.5 ps, TNS -111.9 ps at slow; hold worst -0.6 ps at fast

The worst setup path is then the input ``fill_valid`` into
``u_fill_write/fill_seen``. The worst hold path at FF is the scan input of
``u_window/entry_valid[8]`` from ``u_window/entry_owner[6]``, behind the
skew cell ``eco_skew_49317`` (19.8 ps at FF). The repair had left every
hold path at 3.1 ps or more at FF on its estimate, before the new nets
were routed; that path was not traced further. The IR ECO then added 101 VDD straps
(1,937 um) and 88 VSS straps (1,788 um).

5 Not run or not read
=====================

- The whole sign-off run on ``signoff/nfb_bank.ir_eco.toml``, the scan
  shift and the project's own checks had not ended when this record was
  written; section 6 gives the sign-off checks that had.
- A trial of the power grid stage alone, with two more windows beside the
  tag SRAMs ((19.80, 93.60)-(41.20, 103.68) and (78.46, 93.60)-(99.86,
  103.68) um), reserved straps at x = 40.66 um (VDD, to y = 103.43 um) and
  40.42 um (VSS, to 103.16 um) beside ``clkbuf_sram_0``; the VSS copy stops
  short of the top VSS rail at 103.68 um. It was not placed or routed.
- The rebuild of d022aed on this machine was stopped in its global route's
  repair, so the miss reported for that commit (hold -0.5 ps at FF from
  ``fill_data[110]``, IR 0.303%) was not reproduced here, and its place was
  not read.
- No run reserves straps beside the tag SRAMs. A window there would reach
  into the M5 tracks that the tag SRAMs' pins are reached by, and was not
  tried.

6 Sign-off checks
=================

The sign-off command ran the checks of slack, power, IR and goals on the
IR ECO database (``signoff run signoff/nfb_bank.ir_eco.toml --only
slack,power,ir,goals -j 8``, 346be12 with the pending list of this
commit's parent):

.. code-block:: text

   FAIL  slack        33 of 38 items passed, 139 s
       fail setup/func/SS: -0.02326 ns (at least 0), fill_valid to u_fill_write/fill_seen$_SDFF_PN0_/D;
       34 of 7027 endpoints miss, by 0.2144 ns in all
       fail hold/func/FF: -0.00065 ns (at least 0), u_window/entry_owner[6]$_DFFE_PP_/QN to
       u_window/entry_valid[8]$_SDFFE_PN0P_/SI; 1 of 7027 endpoints miss, by 0.00065 ns in all
       fail hold/shift/FF: as hold/func/FF
   PASS  power        4 of 4 items passed, 386 s
   PASS  ir           2 of 2 items passed, 484 s
       fail ir_drop_pct: 0.29943 (at most 0.25)
   figures: power_mw=18.724 period_ns=0.833 setup_slack_ns=-0.02326 hold_slack_ns=-0.00065

Hold at SS had no miss, so the pending rows of ``bank_r15_eco2`` for hold
at SS (``replay_tags[1]``) were removed. The IR ECO took the peak at
``clkbuf_sram_0`` from 0.318% to 0.299% on VSS; VDD peaks at 0.184% at
``clkbuf_sram_1``, and the reserved bands read 0.121% (VDD) and 0.118%
(VSS). Power and IR rest on the typical-only SRAM views and are estimates.
