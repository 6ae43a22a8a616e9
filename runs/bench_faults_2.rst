.. ----------------------------------------------------------------------------
.. bench_faults_2.rst  Bench figures of the admission mend
.. ----------------------------------------------------------------------------

===================================
Bench figures of the admission mend
===================================

1 Fault
=======

With a window limit of one, conflicts in a few sets of one bank filled the
deferral queue with that bank's groups and the block stopped delivering. A
replayed list head keeps its slot while its window entry holds the bank's
credit, so it took a place in the queue and one in the window while the
admission count held it once. When the head came back as a miss group it
needed a second slot before its own was freed, and with one credit a bank
no other replay could free one.

In ca3f978 admission stops at ``POOL_SLOTS - 2 x BANKS`` = 56 counted
groups, and the 8 slots left over are kept for the list heads that are
being replayed, one for each of the two lists of each bank (Specification,
sections 3.1 and 3.2). The admission count no longer needs the window
limit, and the limit's change reaches the free counts a cycle later from a
register (``runs/top_place_6.rst``).

2 Test
======

The ``miss_storm`` run ends with three window-limit-of-one cases. Each
starts from a reset, writes ``window_limit`` = 1, takes 22 nodes in four sets
of one bank, and offers requests for 3,000 cycles from every lane at a
fixed chance of 0.3 to 0.7, two in three for the 22 nodes. Untaken offers
are changed or dropped at a chance of 0.2 a cycle. The L1 takes misses in a
random half of the cycles and sends each fill 0 to L cycles after its miss,
L fixed for the case between 10 and 40, with an idle cycle before a fill at a chance of 0.2. Once the lanes
stop, every open request must be delivered within 10,000 cycles. The storm
itself now expects 96 admitted requests, 56 places of admission and 40 lane
queue entries.

The run was built with Verilator 5.046 and run on the RTL before the mend
(cb867c2) and after it (8484323). The lines of each are below.

.. code-block:: text

   cb867c2:
   ERROR cycle 582: miss storm: 104 requests admitted, over the 56 places of admission and 40 lane queue entries
   ERROR cycle 26903: limit one case 0, bank 3 sets 61 55 53 41, offers in 30% of cycles, fill latency 0 to 12:
         104 requests and 0 misses still open 10000 cycles after traffic stopped

   8484323:
   miss storm: 96 requests admitted while l1_miss_ready was low
   limit one case 0, bank 3 sets 61 55 53 41, ...: 273 requests accepted, 96 open when the lanes stopped, drained in 1867 cycles
   limit one case 1, bank 1 sets 63 35 12 45, ...: 252 requests accepted, 95 open when the lanes stopped, drained in 1977 cycles
   limit one case 2, bank 0 sets 8 9 54 34, ...:   274 requests accepted, 95 open when the lanes stopped, drained in 1961 cycles
   BENCH PASS

Before the mend the first case hung with 104 requests open and no miss
outstanding, and the later cases did not run. After it each case drained
in under 2,000 cycles.

3 Bench of the mended RTL
=========================

The sign-off command ran the bench of 8484323 in the run ``top_fn``
(``signoff run signoff/nfb_top.toml --only lock,design,bench,mutants``). All
runs passed in 58 s of simulation. The figures are listed below.

=====================================================  =============  ============  ======
Case                                                   Run            Figure        Bar
=====================================================  =============  ============  ======
Lane beats a cycle, each of 17 placements, both modes  broadcast      8.000         7.95
Fill phase, beats a cycle                              workload       0.984         0.95
Lane 4 alone on banks 0, 1 and 2, longest wait         fairness       75 cycles     600
Two lanes on one bank, longest wait                    fairness       39 cycles     256
Eight lanes on one set, longest wait                   miss_fairness  3,293 cycles  8,200
Misses of one bank, slow L1, longest wait              miss_fairness  3,117 cycles  5,120
=====================================================  =============  ============  ======

The mutant check of the same run caught 13 of 20 control mutants, one
short of its bar (``runs/mutants.rst``).
