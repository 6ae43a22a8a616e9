.. ----------------------------------------------------------------------------
.. bench_faults_1.rst  Bench figures of the request-path mends
.. ----------------------------------------------------------------------------

=======================================
Bench figures of the request-path mends
=======================================

1 Run
=====

The bench ran all twelve runs of the top level at commit e08f218, in the run
``fin_top`` (``signoff run signoff/nfb_top.toml --only lock,design,bench,mutants``,
Verilator 5.046, period 0.833 ns). Every run passed, and the runs took 46 s
of simulation in all. The partition's configuration, which tests the banks
through the top, passed the same runs (``fin_bank``).

2 Broadcast
===========

The ``broadcast`` run places the eight lanes on four resident nodes, one a
bank, in 17 placements: two lanes a bank in two arrangements, and 5+1+1+1,
8, 7+1, 6+2, 6+1+1, 5+3, 5+2+1, 4+4, 4+3+1, 4+2+2, 4+2+1+1, 3+3+2, 3+3+1+1,
3+2+2+1 and a second 5+1+1+1. Each lane offers a request in every cycle, and
again in every other cycle. Every placement in both modes gave 8.000 lane
beats a cycle and 1.00 beats a cycle to every lane (limit 7.95).

3 Fairness and order
====================

The longest waits, from a request's acceptance to its first beat, are
listed below with the run's bar.

=========================================================  =============  ============  ======
Case                                                       Run            Longest       Bar
=========================================================  =============  ============  ======
Lane 4 alone on banks 0, 1 and 2, 0.497 nodes a cycle      fairness       75 cycles     600
Lane 1 alone on banks 3 and 1, 0.497 nodes a cycle         fairness       48 cycles     600
Two lanes on one bank, 16 open a lane, each bank in turn   fairness       39 cycles     256
Eight lanes on one set, 12,000 cycles, 575 delivered       miss_fairness  4,639 cycles  8,200
Misses of one bank, ``l1_miss_ready`` one cycle in 40      miss_fairness  2,631 cycles  5,120
Eight lanes streaming hits to a full window, each bank     fill_race      205 cycles    --
=========================================================  =============  ============  ======

In the ``fairness`` run the beat 0s of a lane's run of hits in one bank also
came at most 4 cycles apart once a node of another bank put in among them
was delivered (bar 4). In the slow-L1 case 199 requests were delivered in 8,000 cycles, one in
40 cycles as the L1 allows, so a request behind a backlog of 64 waits about
2,560 cycles in a fair order.

4 Fills
=======

In ``fill_race`` the L1 sent fills before their misses were taken, 3, 3, 3
and 2 to banks 0 to 3. Each was dropped and counted, and no node had two
outstanding misses. The run accepted and delivered 6,871 requests with
2,687 misses. The ``workload`` run filled 0.971 beats a cycle in its fill
phase (limit 0.95), against 1.000 at d3c8c75 before the mends and 0.956 at
d3a8a2e. The cause of the drop was not traced.
