.. ----------------------------------------------------------------------------
.. bank_route_9.rst  Partition rebuilt on a new machine, and its ECO
.. ----------------------------------------------------------------------------

===============================================
Partition rebuilt on a new machine, and its ECO
===============================================

1 Run
=====

The build folder of ``bank_r14`` (``runs/bank_route_8.rst``) was lost with
its machine, so the partition was rebuilt from an empty build folder as
``bank_r15``, with ``make`` and 8 threads. Its RTL, constraints and stage
scripts up to the route are those of ``bank_r14``; its ECO script is that
of 736b909, as for ``bank_r14_eco2``. The stages to detailed routing ran
at 8635386 and 55db889 (the later commit changes only the top's settings).

``bank_r15`` does not repeat ``bank_r14``: the tree stage read setup
-69.9 ps before repair, global route -2.7 ps and hold +5.5 ps after repair
(``bank_r14``: -2.6 ps and +7.4 ps), and the routed database -27.5 ps (TNS
-146.7 ps) and hold +0.7 ps at FF (``bank_r14``: -17.5 ps and -0.9 ps).

The partition's placement, scan stitching and early views were run once
more during the session, by a ``make`` of the top whose placement script
had changed (``flow/scripts/global_place.tcl``, 703b1a9). That global
placement did not give the same database, so the folder's placement,
stitched database, scan chain list and early views are of that second
placement, while the routed stages and the final views are of the first.
The top's tree stage of this session reads the final views of the first.
Up to the next clean build the folder is therefore not one consistent
build; a ``make`` from it would route the partition again.

2 First ECO: one hold miss at a port
====================================

The ECO (``bank_r15_eco1``, 8 threads) gave 32 registers a skew cell,
routed in its first attempt and read setup -7.8 ps at SS on its own
estimate, hold +1.1 ps at FF. The IR ECO added its straps, and the sign-off
run on ``signoff/nfb_bank.ir_eco.toml`` (6 threads, not recorded) failed on
one hold path at SS:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
       fail hold/func/SS: -0.003043 ns (at least 0), fill_valid to u_fill_write/fill_seen$_SDFF_PN0_/D;
       1 of 7027 endpoints miss, by 0.003043 ns in all
   SIGNOFF FAIL nfb_bank.ir_eco (not signed off): 29 passed; failed: slack

   input external delay at the reference u_tag_pipe/way_pending[29]/CLK  0.2353 + 0.0250
   u_fill_write/fill_seen$_SDFF_PN0_/CLK behind eco_skew_308890          0.3056

Every other check passed: setup +8.2 ps at SS, hold +0.6 ps at FF and
+1.4 ps at TT, IR drop 0.221% (1.54 mV, goal 0.25%, estimate), clock skew
60.1 ps, port register skew 40.5 ps, power 18.70 mW (estimate).

This is the miss of ``bank_r14_eco1`` (-3.8 ps at the same path). The
ECO gave ``fill_seen`` a skew cell (setup 8.9 ps, hold 18.3 ps before the
cell) and its hold repair read +0.9 ps at SS behind it, but the port's hold
is read against the port budget's reference register, and the skew cells
and the route move that reference. ``bank_r14_eco2`` passed at +2.0 ps on
the same rule with another route.

3 Second ECO
============

From 20fd999, a register whose worst hold path starts at an input port
takes a skew cell only where that hold slack covers the cell's delay and
the hold bound (30 + 12 ps) with no hold repair. The second ECO
(``bank_r15_eco2``) kept four such registers off the skew cells:

.. code-block:: text

   eco: skew kept off u_fill_write/fill_seen$_SDFF_PN0_ at 8.9 ps, hold 18.3 ps from an input port
   eco: skew kept off u_miss_table/accept_seen$_SDFF_PN0_ at -4.3 ps, hold 27.9 ps from an input port
   eco: skew kept off u_window/accept_seen$_SDFF_PN0_ at 5.5 ps, hold 21.6 ps from an input port
   eco: skew kept off u_window/shared_seen[5]$_SDFF_PN0_ at -5.9 ps, hold 20.7 ps from an input port
   eco: 28 registers given a skew cell
   timing eco_repaired: setup WNS -4.3 ps, TNS -4.3 ps at slow; hold worst 0.7 ps at fast

Its repair left ``u_miss_table/accept_seen`` at -4.3 ps on the estimate,
which threshold swaps and sizing did not mend.

The IR ECO added 88 straps. The sign-off run on
``signoff/nfb_bank.ir_eco.toml`` (6 threads, not recorded) failed on slack
alone, at two port paths:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
       fail setup/func/SS: -0.006562 ns (at least 0), miss_accept to u_miss_table/accept_seen$_SDFF_PN0_/D;
       1 of 7027 endpoints miss
       fail hold/func/SS: -0.001198 ns (at least 0), replay_tags[1] to u_input/group_tags[1]$_DFF_P_/D;
       1 of 7027 endpoints miss
   SIGNOFF FAIL nfb_bank.ir_eco (not signed off): 29 passed; failed: slack

Hold at FF read +0.6 ps and at TT +2.7 ps, IR drop 0.221% (estimate),
clock skew 55.5 ps, port register skew 34.0 ps, power 18.70 mW (estimate).
``fill_seen`` no longer misses. ``accept_seen``, kept off the skew cells,
misses setup by 6.6 ps, and a hold path from ``replay_tags[1]`` that
passed after the first ECO misses by 1.2 ps on the second ECO's route.

4 What is open
==============

The bound of 20fd999 keeps every register off the skew cells whose port
hold lies under 42 ps, and ``accept_seen`` (27.9 ps) needs its cell for
setup. Neither ECO of ``bank_r15`` signs off, so the partition of the
current flow is not signed off; ``bank_r14_eco2`` (736b909) is the last
partition that did. The port paths of the partition whose setup and hold
windows are narrow (``fill_valid``, ``miss_accept``, ``replay_tags``) are
the next item, in the ECO's port budget handling, before the partition is
routed again. The scan shift and the project's own checks were not run on
``bank_r15``.
