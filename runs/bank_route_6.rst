.. ----------------------------------------------------------------------------
.. bank_route_6.rst  Partition passes of the mended request path
.. ----------------------------------------------------------------------------

==============================================
Partition passes of the mended request path
==============================================

1 Runs
======

Two passes of the partition were built by ``make bank-final`` with 8 threads
on a machine shared with the bench and a routed ECO trial. ``bank_r11`` took
the RTL at d3a8a2e and was stopped during its tree stage. ``bank_r12`` took
494f2d2, which changes only the window's write enables and its entry order,
and is the pass recorded below. Setup is at SS with ideal clocks up to scan
stitching and propagated clocks after the tree, hold at FF.

=============  ========  ================  ========  ===========  =========
Run            Commit    Stage             WNS (ps)  TNS (ps)     Hold (ps)
=============  ========  ================  ========  ===========  =========
bank_r11       d3a8a2e   global place      -19.9     -1,925.2     -1.8
bank_r11       d3a8a2e   detail place      -25.3     -3,017.1     -1.5
bank_r11       d3a8a2e   stitch            -41.2     -9,973.7     1.6
bank_r11       d3a8a2e   tree, unrepaired  -89.4     -47,401.3    -29.9
bank_r12       494f2d2   global place      -4.7      -4.7         -1.8
bank_r12       494f2d2   detail place      -3.7      -3.7         -1.8
bank_r12       494f2d2   stitch            -10.6     -190.1       2.0
bank_r12       494f2d2   tree, unrepaired  -69.9     -12,138.4    -36.2
bank_r12       494f2d2   tree              -9.6      -23.1        4.9
bank_r12       494f2d2   global route      -2.6      -6.9         7.4
=============  ========  ================  ========  ===========  =========

2 The window's merge path
=========================

In ``bank_r11`` the worst path ran from a lane's node register in
``u_input`` through the merge compare, the arrival ranks and the entry
targets of ``nfb_window_match`` into the enables of the entries' tag
registers, about 33 cells and 760 ps of logic. At the tree stage 1,176
endpoints missed, 480 of them tag registers. In 494f2d2 the replayed group
takes the first row of the free-entry list, so its entry is known from
registers, every free tag slot takes its lane's arriving tag whether or not
the lane goes to that entry, and a free entry's owner fields load in every
cycle. Only the lane masks and the entry list still wait for the merge
outcome. The stitched pass then read -10.6 ps against -41.2 ps, and the
failing endpoints at the unrepaired tree fell from 1,176 to 447.

3 Tree
======

The tree stage of ``bank_r12`` reads 88.5 ps of skew at SS before its
repair (213.6 ps at the registers behind the window's node gates to
302.1 ps at the tag SRAMs' clock pins). The free registers' tree carries two
delay buffers from its root, about 55 ps, and reaches its registers at up to
288.1 ps, while the registers behind the clock gates stand at 213.6 ps. The
worst unrepaired path, into ``u_window/g_entry[6].node_store``, lost 66 ps
to that skew. The repair brought setup to -9.6 ps, at the ``miss_accept``
port path, in 3,042 s. The base pass of 4d5f6cc on this machine read -88.3
and -6.0 ps at the same points.

The cell count at the tree stage is 31,870 (89.8% LVT, 5.2% RVT, 5.0% SLVT).

4 Global route
==============

The global route of ``bank_r12`` has no overflow (39.2% of the resources in
use, 343,443 um of wire). Before its repair it read -25.3 ps at SS over 325
endpoints, most at the window's entry list (``u_match.avail_order``) and its
deferred group register. The repair left -2.6 ps, at the ``miss_accept``
port path, and +7.4 ps of hold at FF, with 32,059 cells. The stage took
7,725 s. Detailed routing had started at the time of this record.

The placement of ``bank_r12``, drawn by ``make`` from its placed database, is below.

.. image:: nfb_bank_place_r12.png
