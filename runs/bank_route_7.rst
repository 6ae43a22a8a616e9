.. ----------------------------------------------------------------------------
.. bank_route_7.rst  Routed partition of the mended request path
.. ----------------------------------------------------------------------------

===========================================
Routed partition of the mended request path
===========================================

1 Run
=====

``bank_r13`` is the partition of the mended request path taken by
``make bank-signoff`` with 8 threads to GDS, its IR ECO, its views and its
sign-off run. Its RTL and its stages up to global route are those of
``bank_r12`` (``runs/bank_route_6.rst``), and every stage up to there read
the same figures: -3.7 ps at detailed placement, -10.6 ps after stitching,
-9.6 ps and +4.9 ps of hold at the tree stage, -2.6 ps and +7.4 ps after
global route, without overflow. The stages were built at 7df8443 and the
second ECO at 5399942. Setup is at SS and hold at FF.

The stage times from the stage table are listed below.

=====================  ==========  ==========
Stage                  Wall (s)    Peak (GB)
=====================  ==========  ==========
Global placement       239         1.1
Clock tree             1,514       1.4
Global route           3,686       2.1
Detailed route         2,291       14.1
Routed ECO, first      1,391       14.5
Routed ECO, second     1,613       14.2
Finish                 67          1.7
IR ECO                 104         2.5
=====================  ==========  ==========

2 Detailed route
================

The router finished with no violation (``DRT-0199 Number of violations =
0``), 290,664 um of wire and 407,215 vias. On the extracted wires the level
read -17.5 ps of setup (TNS -179.5 ps) and -0.9 ps of hold, the worst at the
window's ``entry_valid`` registers and the miss table's ``accept_seen``.

3 Routed ECO with useful skew
=============================

The ECO stage now places a delay cell ahead of the clock pin of a register
that misses setup, where the register's launch paths and its hold can give
the cell's delay and its clock stays within 70 ps of the earliest register
of its clock. BUFx2 adds about 21 ps at SS. The first ECO (7df8443) took
registers below zero only, with a 30 ps launch bound and at most 16 cells.

==========================  ===================  ===================
Figure                      First ECO            Second ECO
==========================  ===================  ===================
Skew cells                  16                   32
Repair estimate             0.0 ps, hold +0.8    0.0 ps, hold +0.8
Cells, after ECO            32,082               32,098
Nets with changed pins      115                  135
Routing attempts            1, no violation      1, no violation
Setup, routed ECO           -14.2 ps, TNS -47.6  -7.1 ps, TNS -34.7
Hold, routed ECO            +0.9 ps              +0.8 ps
==========================  ===================  ===================

After the first ECO, five of the window's ``entry_valid`` registers missed by
3.4 to 14.2 ps. The step had kept the cell off all five, ``entry_valid[5]``
and ``[6]`` by the launch bound (26.7 and 27.5 ps), ``[2]`` by the cell
limit, ``[3]`` by its hold (12.5 ps) and ``[1]`` by its launch side
(8.3 ps). On the worst path, the net of ``u_window/place4546`` (nine loads,
31.3 fF) brings 114.6 ps into the AO22 that starts the entry's OR tree. The
second ECO (5399942) takes registers within the repair's 10 ps setup margin,
a 25 ps launch bound and up to 32 cells.

4 Sign-off runs
===============

The sign-off run of the first ECO's IR ECO (``signoff/nfb_bank.ir_eco.toml``,
at 7df8443) passed every check but three.

- Slack is open, setup -14.2 ps at SS at 5 of 7,027 endpoints (TNS
  -47.8 ps). Hold reads +0.4 ps at SS, +3.1 ps at TT and +1.0 ps at FF,
  and the shift mode passes.
- The IR ECO's goal fails, 0.257% (1.8 mV) against 0.25%, a step of 0.1 mV
  over ``bank_r9``'s 0.244%.
- The record failed, since ``runs/signoff.csv`` had no row for the IR ECO
  configuration.

Its other figures are 18.60 mW over the virus phase (estimate), clock
latency 251.6 ps, clock skew 60.0 ps, clock pin slew 31.6 ps, no routing or
DRC violation, 93.3% of mutants caught (80.0% in control) and 100% of lines.
The make target stopped after this run with ``Illegal number``, since the
step read the first line of a time file that a failing command had
prefixed, so the scan shift and the project's own checks did not run on
it. The step now reads the last line.

The sign-off run of the second ECO's IR ECO (5399942, 1,054 s with 8
threads) failed on slack, the IR ECO's goal (0.257% again) and the record.

- Setup misses by 7.1 ps at SS at one endpoint, ``u_window/entry_valid[3]``
  from ``u_input/lane_node[50]``, which the step had kept off for its hold
  slack (12.5 ps against the 15 ps bound). The other four registers of
  the first ECO's list now pass. Setup reads +43.7 ps at TT.
- Hold misses by 2.4 ps at SS, in both modes, at two endpoints from the
  port ``fill_valid`` into ``u_fill_write/fill_seen``. The ECO's own
  summary reads hold at FF only (+0.8 ps), where the run reads +0.2 ps.

Its other figures are 18.62 mW over the virus phase (estimate), clock
latency 251.8 ps, clock pin slew 31.6 ps, no routing or DRC violation, and
the same mutant and coverage figures. The scan shift through every chain
and the project's own checks passed on the same database. The clock check
reads 60.0 ps of skew at SS (232.3 to 292.3 ps over 3,238 registers),
46.4 ps at TT and 38.4 ps at FF, against 80 ps. The utilization check reads
58.7% of the core.

The same database was run again at d086f53 with ``--record``, on the
bench of the top's timing rework (fill rate 0.981). It gave ``SIGNOFF OPEN
nfb_bank.ir_eco``: the setup, hold and IR misses above stand in
``signoff/pending``, every other check passed, and the run's figures are in
``runs/signoff.csv`` (18.61 mW over the virus phase, an estimate).

5 Next
======

The hold miss at SS is a port path whose register stands behind its input
buffer, and the ECO's hold repair must read the slow corner as well as the
fast one. ``entry_valid[3]`` needs either a lower hold bound for the skew
cell, with hold repair behind it, or the window's entry list taken off the
``u_input`` lane registers' OR tree. Neither has been tried.

The IR ECO database of ``bank_r13``, drawn by ``flow/scripts/image.tcl`` and
``flow/scripts/image.py`` (the same scripts as ``make bank-image``, run by
hand on that stage), is below.

.. image:: nfb_bank_route_r13.png
