.. ----------------------------------------------------------------------------
.. top_place_7.rst  Placement repair of the top with the scan ports set apart
.. ----------------------------------------------------------------------------

==========================================================
Placement repair of the top with the scan ports set apart
==========================================================

1 Runs
======

The top was placed three times in this session with ``make`` and 8
threads, on the timing views of the partition's tree stage (``bank_r15``,
``runs/bank_route_9.rst``), each time from synthesis. The endpoints were
listed at SS from the placed database with placement parasitics and ideal
clocks (``find_timing_paths``, 400 endpoints).

- ``top_dp33`` (55db889). The miss port's read pointers and its L1 port
  register ``l1_miss_node`` no longer sit behind clock gates
  (``ungated_registers`` in ``flow/nfb_top.tcl``), since ``l1_miss_ready``
  reached the gates' enables 128 ps late in ``top_cts32``
  (``runs/top_route_7.rst``). At synthesis the miss port keeps 36 of its 41
  gates, over the write pointers and the entry storage.
- ``top_dp34`` (4806de3). The placement's setup repair sets the scan output
  ports apart (``place_unstitched_ports``).
- ``top_dp35`` (703b1a9). It sets the scan input ports apart as well.

2 What held the repair
======================

Before stitching, each ``scan_out[k]`` is wired to the last partition's
chain end and each ``scan_in[k]`` to the first partition's chain input.
Stitching puts the top's own flops in between, so these paths do not exist
in the stitched netlist, and no repair at placement can mend them. In
``top_dp33`` the repair stayed on ``scan_out[7]`` and stopped at -225.3 ps
with 575 endpoints below zero. The worst functional endpoint was at -81.7 ps,
the steering's credit arbiter (``u_steering/g_bank[0].u_credit_arbiter``,
``priority_mask``), from ``admit_one`` through 31 cells.

A trial on ``top_dp33``'s placed database set the scan output ports apart
and repaired again (two threads, 186 s). The worst endpoint went from
-81.7 ps to -15.9 ps, with 38 endpoints below zero. The flow now sets the
unstitched scan ports apart (``set_false_path``) for the placement repair
only, and takes the exception off before its summary. The sign-off
constraints are unchanged.

==============================  =============  =============  =============
Figure                          ``top_dp33``   ``top_dp34``   ``top_dp35``
==============================  =============  =============  =============
Repair stopped at               -225.3 ps      -40.6 ps       -39.1 ps
Repair stopped on               scan_out[7]    u_bank3/       u_steering/
                                               scan_in[1]     stalled[7]
Endpoints below zero (repair)   575            304            302
Worst functional endpoint       -81.7 ps       -37.7 ps       -37.7 ps
Cells after global placement    84,299         not read       84,139
==============================  =============  =============  =============

Setting the scan inputs apart as well (``top_dp35``) left the functional
endpoints of ``top_dp34`` as they were. The worst are the steering's stall
and admission registers, from ``admit_one``:

.. code-block:: text

   -37.7  u_steering/stalled[7]$_SDFF_PN0_/D                  <- u_steering/admit_one
   -37.4  u_steering/stall_cycles[1][10]$_SDFFCE_PN0P_/D      <- u_steering/admit_one
   -36.2  u_steering/g_head[6].u_head.head_bank[1]$_DFF_P_/D  <- u_steering/admit_one
   -33.5  u_steering/free[0][2]$_SDFF_PN0_/D                  <- u_bank0/credit_return[2]
   -33.3  lane_beat_last[7]                                   <- g_lane[7].u_lane_output/lane_beat_last

Every functional endpoint of ``top_dp35`` meets the placement target of
-42 ps. The scan ports' paths read down to -264.8 ps (``scan_out[7]``), as
before stitching in every earlier run.

3 A second repair call
======================

The repair stops once its passes no longer gain. A second
``repair_timing`` call on ``top_dp35``'s placed database, with the scan
ports set apart as in the flow (two threads, 216 s), took the worst
endpoint from -37.7 ps to -19.0 ps and the endpoints below zero from 265
to 89 (TNS -3,876.3 ps to -444.3 ps). The top's placement now repairs in
two calls (``place_repair_passes``, 391dad3); the partition keeps one. No
placement has run with that change yet, and the tree stage of this session
(``top_cts35``, ``runs/top_route_8.rst``) is built on ``top_dp35``.

The placement of ``top_dp35``, drawn by ``make`` from its placed database,
is below.

.. image:: nfb_top_place_dp35.png
