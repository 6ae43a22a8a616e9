.. ----------------------------------------------------------------------------
.. top_place_6.rst  Placement of the top with the registered limit step
.. ----------------------------------------------------------------------------

====================================================
Placement of the top with the registered limit step
====================================================

1 Run
=====

``top_dp31`` (``runs/top_place_5.rst``) left 13 of the steering's free
counts below the placement target of -42 ps, -78.0 ps at worst, because
each count took the window limit's change through a subtraction in the
cycle in which the register changed. In ca3f978 the change (``limit_step``)
is registered and the counts follow a registered copy of the applied limit
(``limit_applied``), and the admission count stops at 56 places
(Specification, section 3.1). ``top_dp32`` took 8484323 with
``make build/nfb_top/place.odb`` and 5 threads, on the timing views of the
partition's tree stage, as before (estimates on the safe side).

The endpoints were listed at SS from the placed database with placement
parasitics (``report_checks -group_path_count 80 -format end``). The figures
are listed below beside ``top_dp31``.

===============================  ===================  ===================
Figure                           ``top_dp31``         ``top_dp32``
===============================  ===================  ===================
Cells after synthesis            71,635               71,555
Cells after placement            84,943               84,398
Setup WNS at placement           -181.4 ps            -210.3 ps
Setup TNS at placement           -1,968.0 ps          -1,506.9 ps
Endpoints below -42 ps           17                   4
Worst functional endpoint        -78.0 ps             -24.0 ps
Hold at FF                       -21.4 ps             -22.0 ps
Global placement, wall           1,699 s              3,410 s
===============================  ===================  ===================

The four endpoints below -42 ps are the partitions' scan outputs to
``scan_out[4]`` to ``scan_out[7]`` (-210.3 to -102.7 ps), port paths before
stitching, as in every earlier pass. The global placement shared the
machine with the partition's global route, hence its wall time.

2 Worst functional endpoints
============================

The worst functional endpoints are a free count and the lane heads of the
steering, then the pool's replay registers. A few lines of the list are
below.

.. code-block:: text

   u_steering/free[0][6]$_SDFF_PN0_/D                       772.9  796.9  -24.0 (VIOLATED)
   u_steering/g_head[2].u_head.head_bank[1]$_DFF_P_/D       779.2  803.0  -23.8 (VIOLATED)
   u_pool/replay_bank[0]$_SDFF_PN0_/D                       770.6  792.4  -21.8 (VIOLATED)
   u_pool/offer_valid$_SDFF_PN0_/D                          779.8  801.0  -21.1 (VIOLATED)
   u_steering/stall_cycles[1][10]$_SDFFCE_PN0P_/D           783.0  802.9  -19.8 (VIOLATED)

Every functional endpoint meets the placement target, so the top of the
mended RTL is ready for its tree and route. Hold at FF is repaired at the
tree stage, as in every earlier run.

3 What was not run
==================

The top of this RTL has not been taken through its tree, route or sign-off
run. The placement of ``top_dp32``, drawn by ``make`` from its placed
database, is below.

.. image:: nfb_top_place_dp32.png
