.. ----------------------------------------------------------------------------
.. top_clock_2.rst  Padding of early register groups at the top's tree stage
.. ----------------------------------------------------------------------------

==========================================================
Top tree trial ``top_ck5``, padding of early register groups
==========================================================

1 Run
=====

``top_t26``'s tree stage clocked the top's registers at 409.8 to 526.2 ps at SS, and the
capture register of ``l1_miss_ready`` 122.7 ps before the level's mean arrival, from which
the port budgets count (``runs/top_route_6.rst``). The trees below the taps are as deep as
their groups need, and the tree builder balances nothing between them, so small groups near
the trunk come early.

The trunk script now pads each register group (a clock gate copy or an ungated group
buffer) whose registers are clocked on average more than ``clock_pad_ps`` (20 ps) before the
level's mean, at SS on placement parasitics. Each round feeds every such group through one
more ``BUFx2`` beside its input, for at most ten rounds.

``top_ck5`` ran the tree stage of the commit that adds the padding by hand, with four threads, on the scan-stitched
top of commit 4d5f6cc (the RTL before the mends of the lane, deferral and miss paths) and the
partition's tree-stage views of the same commit, since no routed partition of that commit
existed yet. Its figures are therefore estimates on early partition views.

2 Result
========

.. code-block:: text

   trunk: pad round 1, level mean 522.6 ps, 10 groups over 20.0 ps early
   trunk: pad round 2, level mean 522.8 ps, 2 groups over 20.0 ps early
   trunk: pad round 3, level mean 522.9 ps, 1 groups over 20.0 ps early
   trunk: pad round 4, level mean 522.9 ps, 0 groups over 20.0 ps early
   trunk: 13 pad buffers ahead of early register groups
   trunk: 7753 registers at 503.7 to 545.1 ps, 522.9 ps on average
   timing cts_repaired: setup WNS -96.6 ps, TNS -1190.9 ps at slow; hold worst 8.8 ps at fast

The table below compares the tree stage with ``top_t26``'s. The second column was read by
reloading the repaired database with propagated clocks on placement parasitics.

==============================================  ==================  ==================
Figure at SS                                    ``top_t26``         ``top_ck5``
==============================================  ==================  ==================
Earliest clock arrival at a level register      409.8 ps            530.0 ps
``l1_miss_ready`` into ``priority_mask[3]``      -40.8 ps            -22.2 ps
Worst setup after the stage's repair            -104.2 ps           -96.6 ps
==============================================  ==================  ==================

The worst path is still the deferral pool's ``defer_valid[0]`` into ``write_data[72]``, a
placement matter that the clock does not explain. The L1 input now loses 22.2 ps in the port's
buffers and the miss port's logic, which the mended miss port reduces to one register
(Specification 3.3). The partitions' registers stand 9.2 to 14.9 ps behind the level's mean,
within the 20 ps of ``clock_balance_ps``. The pads are not yet routed, and the clock check of
the hierarchy waits for the next routed top.
