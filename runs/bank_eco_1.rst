.. ----------------------------------------------------------------------------
.. bank_eco_1.rst  Partition setup closure trials on bank_r9
.. ----------------------------------------------------------------------------

===========================================
Partition setup closure trials, ``bank_r9``
===========================================

1 Case
======

``bank_r9`` (``runs/bank_route_5.rst``) is open on setup alone: -8.2 ps at SS at
sign-off, on the enable of the clock gate copy
``u_window/g_entry[0].u_tags_gate.u_icg_copy1``. Its routed ECO swapped thresholds only,
reached -3.5 ps on the old wires and lost 4.7 ps in the router session that followed.
The trials below started from ``bank_r9``'s routed database (``route.odb``) or rebuilt the
partition up to global route. Each ran with three threads beside the top's pass, and none
replaces ``bank_r9`` in ``runs/runs.rst`` as the partition that the top reads.

2 ECO with upsizing
===================

Trial ``bank_r9_eco1`` ran the ECO stage with setup repaired 10 ps past zero by threshold
swaps and upsizing (``vt_swap,sizeup``), and hold repaired to zero only, since the routed
level read +3.0 ps at FF before the ECO and the 4 ps margin had added two buffers. Trial
``bank_r9_eco2`` did the same with the wires of unchanged nets put back after the
incremental route's end rather than before it (section 3).

.. code-block:: text

   timing eco_before: setup WNS -29.4 ps, TNS -341.8 ps at slow; hold worst 3.0 ps at fast
   [INFO RSZ-0051] Resized 268 instances: 67 up, 0 up match, 0 down, 201 VT
   timing eco_repaired: setup WNS -3.5 ps, TNS -6.5 ps at slow; hold worst 3.0 ps at fast
   eco: 61 new or resized cells to legalize
   eco: 142 nets to route again

The repair's estimate stopped at -3.5 ps in both trials, on the port path from
``fill_valid`` into ``u_fill_write/fill_seen``, which sizing does not reach: the input
buffer stands at the pin and drives 14.6 fF of wire to a register 80 um north of it.

=========================  ===========  ===========  ===========  ===========  ============
Run                        Estimate     Sign-off     Endpoints    TNS          Router pass 1
                           after route  setup, SS    below zero   (sign-off)   violations
=========================  ===========  ===========  ===========  ===========  ============
``bank_r9`` (swaps only)   -8.2 ps      -8.2 ps      5            -22.0 ps     2,122
``bank_r9_eco1``           -3.4 ps      -4.7 ps      13           -22.4 ps     3,705
``bank_r9_eco2``           -5.3 ps      -5.9 ps      11           -41.2 ps     1,547
=========================  ===========  ===========  ===========  ===========  ============

Both trials passed every other check of a whole sign-off run (hold +3.0 ps at FF, power
18.10 mW and IR 0.310% VDD in ``bank_r9_eco1``, both estimates). The worst sign-off path
of both is the ``fill_valid`` port path. Upsizing is kept in ``flow/nfb_bank.eco.tcl``;
its gain is 2.3 to 3.5 ps, and the router session still moves the result by a few ps
either way. The ECO stage took 3,593 s and 3,462 s, with peaks of 13.9 and 14.4 GB.

3 Wires kept through the incremental route's end
================================================

The ECO keeps a copy of every wire and puts back the wires of nets whose pins did not
change. It did so before ``global_route -end_incremental``, which then takes the wires of
the nets it routes again, unchanged nets beside swapped and moved cells among them, so
``bank_r9``'s record line ``eco: 0 wires put back`` did not mean that every wire was
kept. Put back after that end, the same repair kept 460 more wires
(``eco: 460 wires put back on nets with unchanged pins``), and the router's first pass
left 1,547 violations against 3,705. An earlier trial on ``bank_r8``'s routed database with
nine added cells gave 455 against 2,939, and its setup ended at -0.2 against -2.6 ps. The
order is fixed in ``flow/scripts/eco.tcl``. The session still goes over the whole level.

A router session of its own for the changed nets alone, with every other net held as a
special net or as obstructions, was also tried on ``bank_r8``. Its result failed the
sign-off ``routing`` check with 22 corner-spacing markers (M2 10, M3 12) and the ``drc``
check with M2.S.6 (4) and M3.S.6 (6), all between a routed net and a held one: with the
held wires as special wires the router saw no corner spacing to them. Rounds that routed
the nets of each marker again converged in neither form. Nothing of it is in the flow.

4 Control registers beside their pins
=====================================

Timing at ``bank_r9``'s global route was read for every path that starts at a
functional input. The tightest port paths end at the control inputs' capture registers,
which placement had drawn 20 to 80 um north of their pins, against the rule that every
partition input is registered beside its pin.

=================  ==================================  ==========  =============
Input              Capture register                    Distance    Setup at GR
=================  ==================================  ==========  =============
``fill_valid``     ``u_fill_write/fill_seen``          80.5 um     3.4 ps
``fill_last``      ``u_fill_write/last_seen``          79.9 um     4.8 ps
``defer_accept``   ``u_window/accept_seen``            61.0 um     5.8 ps
``count_clear``    ``u_counters/clear_seen``           51.5 um     10.6 ps
``count_enable``   ``u_counters/enable_seen``          40.6 um     13.0 ps
``miss_accept``    ``u_miss_table/accept_seen``        21.4 um     13.4 ps
=================  ==================================  ==========  =============

Trial ``bank_r10`` rebuilt the partition from synthesis with a placement region for
these six registers beside their pins (x = 38 to 56 um on the south edge). They then
stood 5.7 to 15.2 um from their pins, and their paths gained 1 to 7 ps at global route
(``fill_valid`` 10.2 ps, ``fill_last`` 10.0 ps, ``defer_accept`` 10.9 ps,
``count_clear`` 10.2 ps). The level as a whole lost, since the placement of every other
cell moved as well:

=============================  ==========  ===========  ============  ===========================
Run                            Skew, SS    Repaired,    Repaired,     Worst path at global route
                               (tree)      tree stage   global route
=============================  ==========  ===========  ============  ===========================
``bank_r9``                    75.8 ps     -6.0 ps      -1.3 ps       register to register
``bank_r10``, control region   59.8 ps     -21.8 ps     -7.5 ps       input ``req_node[125]``
=============================  ==========  ===========  ============  ===========================

The tree stage put hold buffers on lane input paths (``req_tag[25]`` into
``u_input/lane_tag[25]``, -21.8 ps), and global route's repair ended at -7.5 ps (TNS
-106.6 ps) on another (``req_node[125]`` into ``u_input/lane_node[125]``). The region is
not in the flow. The same database came out of a run that also asked the tree builder to
balance levels: this OpenROAD reports ``-balance_levels is obsolete`` (CTS-0132), and the
two databases were identical.

5 Smaller gate copies
=====================

A trial from synthesis split the clock gates into copies of at most 20 registers within
40 um, one leaf each, so that the copies' clock would come one buffer level later. It
made 72 copies against 36 and brought their clock only 10 ps later (146.1 against
136.2 ps at SS), while the free registers' latest clock rose from 263.1 to 294.8 ps and
the tree's skew from 75.8 to 89.6 ps. The gating checks lost ground, and the trial was
stopped at the tree stage.

6 Open
======

- The partition is not signed off. Its best sign-off figure is -4.7 ps
  (``bank_r9_eco1``); the flow as committed gives ``bank_r9_eco2``'s -5.9 ps on
  ``bank_r9``'s route.
- The control-register region improved its own paths and lost on the lane inputs'
  hold-buffered paths; a form that holds the lane inputs' timing is not found.
- Neither trial ECO was reproduced by ``make``: each ran the stage by hand on a copy of
  ``bank_r9``'s route with three threads, where ``bank_r9`` was built with eight.
