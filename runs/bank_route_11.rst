.. ----------------------------------------------------------------------------
.. bank_route_11.rst  Partition: straps beside the tag SRAMs, far port registers, ECO rounds
.. ----------------------------------------------------------------------------

=======================================================================
Partition: straps beside the tag SRAMs, far port registers, ECO rounds
=======================================================================

1 What changed
==============

``bank_r16`` (``runs/bank_route_10.rst``) failed its sign-off checks on
three items: setup -23.3 ps at SS on port paths, hold -0.65 ps at FF behind
a skew cell of the ECO, and the IR ECO's goal (0.299% against 0.25% at the
SRAM clock buffer ``clkbuf_sram_0``, estimate). The flow changed as below.
Every run here used 8 threads unless it says otherwise.

- **Reserved straps beside the tag SRAMs (8e2520a).** Two more windows of
  half-pitch M5 straps, (19.80, 93.60)-(41.20, 103.86) and (78.46,
  93.60)-(99.86, 103.86) um, in the top rows between each data SRAM's halo
  and the pin-side halo of the tag SRAM beside it, where the SRAM clock
  buffers stand. A copy is cut at its window and joins no via on the cut
  (``supply_straps.tcl`` keeps a via group only strictly inside a span), so
  the south windows' VSS copies of ``bank_r16`` never joined the bottom
  rail at y = 1.08 um, and a window ending at the core's edge would have
  left the VSS copy beside ``clkbuf_sram_0`` 0.54 um short of the top rail.
  Every window now reaches past the core's edge rail. A trial of the grid
  stage alone on a pins database reserved 44 straps of each net, VDD
  581.0 um and VSS 581.0 um, with 1,145 via stacks each, against 554.0 um
  and 1,102 for VSS with the windows cut at the core's edge; the VSS copy
  at x = 40.42 um then runs to y = 103.70 um.
- **Far port registers drawn towards their pins (d5cd495, 46867df).**
  Global placement finds, for the ports in ``port_register_ports``, each
  register whose data input the port reaches through at most two gates,
  and draws those farther than ``port_register_reach_um`` along the line to
  the pin, before the placement's repair. On ``bank_r16``'s placement
  ``u_fill_write/fill_seen`` stood 74 um from ``fill_valid``'s pin and
  ``u_miss_table/accept_seen`` 86 um from ``miss_accept``'s, and both
  missed setup by 23 ps at SS after the ECO.
- **ECO (200fe8f, 46867df).** Registers on port paths may take a skew cell
  where their hold from the port, less the cell's delay at each corner
  (22, 17 and 12 ps at SS, TT and FF), stays at 8 ps or more and their
  clock, with the cell, stays within 36 ps of the mean arrival at every
  corner (sign-off's clocks check allows 41.65 ps). The cell limit rose
  from 32 to 48. Hold is repaired 6 ps past zero instead of 3. Where the
  routed and extracted result misses setup or hold at any corner, the
  stage repairs it again from its own routed database, up to two rounds.
  The round's figures are read with three corners and the constraints read
  again on the extracted wires, as the repair reads them.

2 Probes and trials on ``bank_r16``
===================================

**Skew cell ahead of a port register.** A ``BUFx2`` inserted ahead of
``u_fill_write/fill_seen`` on ``bank_r16``'s routed database (placement
estimates, two threads) took its hold from ``fill_valid`` from 29.0 to
9.3 ps at SS and from 22.6 to 12.2 ps at FF, and its setup slack from 26.7
to 42.8 ps. The ECO's cell delays come from this probe. ``remove_buffers``
given that one instance removed 7,855 buffers of the level in the same
session, so the ECO does not insert a cell to take it out again.

**New ECO on ``bank_r16``'s routed database** (``bank_r16_t1``, 200fe8f's
ECO with 4 threads, sign-off slack check with 3 threads). The first round
gave 48 registers a skew cell, most of them on port paths
(``accept_seen``, ``fill_seen``, ``lane_tag``, ``group_node``), and read:

.. code-block:: text

   timing eco_before: setup WNS -25.3 ps, TNS -2444.3 ps at slow; hold worst 3.1 ps at fast
   timing eco_repaired: setup WNS -11.0 ps, TNS -37.9 ps at slow; hold worst 6.2 ps at fast
   timing eco: setup WNS -7.0 ps, TNS -19.9 ps at slow; hold worst 3.2 ps at fast

The last line is the routed result read with two corners and the
constraints taken before extraction, as ``eco_route.tcl`` then read it.
The sign-off slack check on that database read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 286 s
       fail setup/func/SS: -0.015108 ns (at least 0), req_node[191] to u_input/lane_node[191]$_DFF_P_/D;
       36 of 7027 endpoints miss, by 0.1629 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.015108 hold_slack_ns=0.003168

Hold passes at every corner in both modes (+3.2 ps), against -0.65 ps for
``bank_r16``'s own ECO. The missing setup paths are lane inputs
(``req_node`` into ``u_input/lane_node``, -15.1 to -9.1 ps) and
``fill_valid`` into ``fill_seen`` (-8.7 ps, behind its skew cell). The
ECO kept ``lane_node[95]``, ``[191]`` and ``[54]`` off a skew cell for
their launch side (3.9 to 5.7 ps of setup slack into the window, against
25 ps) and ``lane_node[43]`` for the cell limit (276 registers were past
it). Sign-off's clocks check passed on the same database (16 of 16 items,
3 threads), so the cells kept the port registers within its window. The first version of the
round's figures crashed after saving the database, on the typical scene
that ``eco_route.tcl`` had not loaded. The second round's repair, run by
hand on that database with 4 threads, read:

.. code-block:: text

   timing eco_round2_before: setup WNS -15.3 ps, TNS -171.3 ps at slow; hold worst 3.2 ps at fast
   timing eco_round2_repaired: setup WNS -11.2 ps, TNS -110.5 ps at slow; hold worst 5.0 ps at fast

With three corners and the constraints read on the extracted wires the
ECO reads -15.3 ps where sign-off reads -15.1 ps, so ``eco_route.tcl`` now
reads its figures that way (46867df). The second round's routing session
(4 threads) routed with no violation after 7 passes and then stopped on a
Tcl parse error (STA-0341), because its script had been changed on disk
while it ran; its routed result was not saved, so the second round has no
routed or sign-off figure.

3 ``bank_r17a``: port registers drawn to 10 um (d5cd495)
========================================================

With a reach of 10 um, global placement drew 175 registers (from up to
102.9 um), most of them lane registers of ``u_input``.

=============================  ======================================  ==========
Stage                          Setup WNS / TNS at SS, hold at FF        Wall time
=============================  ======================================  ==========
Global placement, repaired     0.0 ps / 0.0 ps, -2.2 ps                 538 s
Detailed placement             0.0 ps / 0.0 ps, -2.8 ps                 31 s
Scan stitching                 -26.4 ps / -121.8 ps, +1.7 ps            66 s
Clock tree, before repair      -120.8 ps / -10,631.4 ps, -39.5 ps
Clock tree, repaired           -18.8 ps / -888.3 ps, +6.4 ps            7,646 s
Global route, before repair    -43.5 ps / -9,793.1 ps, +3.8 ps
=============================  ======================================  ==========

The tree builder inserted six delay buffers where ``bank_r16``'s had one,
two of them ahead of the register tree, and the tree read 211.7 to
299.1 ps at SS (87.4 ps, the tag SRAM's clock pin the latest) against
216.1 to 276.6 ps. Clock-gate enable paths then started at -120.8 ps, and
the tree stage's setup repair took two hours. Its hold repair put a
``BUFx2`` (41 ps at SS) on lane inputs such as ``req_node[113]``, which
left them at -18.8 ps. At global route the lane registers' paths into the
window read -43.5 ps (TNS -9.79 ns against -1.55 ns on ``bank_r16``). The
run was stopped in its global route's repair, and the reach set to 30 um.

4 ``bank_r17``: port registers drawn to 30 um (46867df)
=======================================================

From an empty build folder with ``make bank-signoff``. Global placement
drew 20 registers (from up to 102.9 um), among them ``accept_seen`` of the
miss table and the window, ``fill_seen``, ``last_seen`` and the
``group_tags`` registers; ``u_miss_table/accept_seen`` then stood at
(42.0, 28.6) um, 30 um from its pin. The grid reserved 44 straps of each
net with 1,145 via stacks each, as in the trial.

=============================  ======================================  ==========
Stage                          Setup WNS / TNS at SS, hold at FF        Wall time
=============================  ======================================  ==========
Global placement, repaired     0.0 ps / 0.0 ps, -2.2 ps                 677 s
Detailed placement             0.0 ps / 0.0 ps, -2.8 ps                 44 s
Scan stitching                 -9.6 ps / -86.7 ps, +0.9 ps              57 s
Clock tree, before repair      -97.4 ps / -9,916.8 ps, -33.1 ps
=============================  ======================================  ==========

After stitching the partition reads -9.6 ps against -40.4 ps on
``bank_r16``. The tree builder inserted four delay buffers, and the tree
read 214.3 to 296.1 ps at SS (81.8 ps, the west tag SRAM's clock pin the
latest), against 216.1 to 276.6 ps on ``bank_r16``. The worst path before
the repair is again the clock-gate enable of ``u_tag_pipe`` from
``u_window/entry_valid[5]``. The tree stage's repair had run 1 h 50 min
when this record was written, and the run went on.

5 Not run or not read
=====================

- No routed database of the flow at this commit exists: ``bank_r17`` had
  not left its tree stage. Its route, ECO, IR ECO, sign-off run, scan shift
  and the project's own checks have not run, so the straps beside the tag
  SRAMs, the drawn port registers and the new ECO on a new route are
  untested, and ``signoff/pending`` still gives ``bank_r16``'s figures.
- The trial of the new ECO ran on ``bank_r16``'s route, which has neither
  the new strap windows nor the drawn port registers. Only the sign-off
  slack and clocks checks ran on it.
- Why the tree builder's latency balancing inserted four to six delay
  buffers on these placements, against one on ``bank_r16``'s, was not
  found. On ``bank_r17a`` three of them stood in the clock-gate tree
  (ahead of ``u_beat_out/u_beat_gate.u_icg_copy2`` and of a leaf with
  clock gates of the miss table, the fill write and the beat output) and
  two ahead of the register tree.
