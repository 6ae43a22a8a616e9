.. ----------------------------------------------------------------------------
.. top_place_5.rst  Placement of the top's timing rework
.. ----------------------------------------------------------------------------

====================================
Placement of the top's timing rework
====================================

1 Runs
======

``top_dp27`` (``runs/top_place_4.rst``) missed the placement target of -42 ps
by 164 ps, with 927 endpoints below it in the pool's replay search, the
steering's credit counts and the lane logic. The rework below registers or
restructures those paths without adding a cycle to any rule. Two placements
were taken with ``make build/nfb_top/place.odb`` and 5 threads, on the
timing views of ``bank_r13``'s tree stage (estimates on the safe side,
``runs/runtime_1.rst``).

- ``top_dp30`` took 7df8443 with the steering's first step (4ebc082) and
  the pool's first-cycle compare mend (76fd447) only.
- ``top_dp31`` took the whole rework, the tree of 3c6bd94.

The failing endpoints were listed at SS from the placed database with its
placement parasitics. The figures of both runs are listed below beside
``top_dp27``.

===============================  ===================  ===================  ===================
Figure                           ``top_dp27``         ``top_dp30``         ``top_dp31``
===============================  ===================  ===================  ===================
Cells after synthesis            65,254               65,189               71,635
Cells after placement            80,376               80,317               84,943
Setup WNS at placement           -205.7 ps            -195.1 ps            -181.4 ps
Setup TNS at placement           -127,144.9 ps        -114,960.3 ps        -1,968.0 ps
Failing endpoints                1,225                1,504                105
Endpoints below -42 ps           927                  1,090                17
Worst functional endpoint        -203.3 ps            -189.0 ps            -78.0 ps
Hold at FF                       -23.5 ps             -22.8 ps             -21.4 ps
Global placement, wall           n/a                  1,491 s              1,699 s
===============================  ===================  ===================  ===================

The worst endpoint of each run is a partition's scan output to
``scan_out``, a port path before stitching, as in every earlier pass.

2 The rework
============

- **Pool.** Each slot keeps flags for a list head, an offer, its list and
  its bank's credit, so no cycle decodes the eight ``order_head`` values.
  Each list keeps its second slot in a register, the replay search keeps
  one-hot candidate and next registers, and ``offer_slot`` is selected from
  them. Returning groups are matched against the defer tags at the pool's
  inputs, and the write port's pick, ``defer_write`` and ``push_allowed``
  are registered. Four simulation assertions compare the new registers
  with the forms they replace.
- **Steering and lanes.** The lane heads sit inside the steering and
  present registered requests. The repeated-node compares are registered a
  cycle earlier, the free counts are selected by a unary grant count, and
  the push and stall flags come from registers. The lane queues are rings
  with one-hot pointers, and each 32-bit slice of a lane's beat data has a
  select copy of its own, kept through synthesis.

The bench runs of the rework print the same figures as before it, but for
the workload's fill rate, which the first-cycle compare mend raised from
0.971 to 0.981 beats a cycle (Design Review, section 5, row 9), and the
``miss_fairness`` waits that follow from it.

3 What still fails
==================

In ``top_dp31`` 17 endpoints lie below -42 ps. Four are the scan output
port paths. The other 13 are the steering's free counts, -78.0 ps at worst,
from the configuration register ``window_limit``. The counts take the
change of the window limit (``limit_step``, the register less its copy)
in the cycle in which the register changes, through a subtraction ahead of
their own arithmetic. The lane heads' registers follow at -18.9 ps, the
lane output ports at -10.2 ps and the pool at -6.4 ps. The free counts'
limit step is the next change: taken from registers a cycle later, it
leaves the counts' own arithmetic alone on the path. That change and its
bench run have not been made.

The placement of ``top_dp31``, drawn by ``make`` from its placed database,
is below.

.. image:: nfb_top_place_dp31.png
