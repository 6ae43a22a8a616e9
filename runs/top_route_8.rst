.. ----------------------------------------------------------------------------
.. top_route_8.rst  Tree stage of the top with the miss port ungated
.. ----------------------------------------------------------------------------

=================================================
Tree stage of the top with the miss port ungated
=================================================

1 Run
=====

``top_dp35`` (``runs/top_place_7.rst``, 703b1a9) was stitched and taken
into its tree stage as ``top_cts35``, with ``make`` and 8 threads, reading
the final views of the partition ``bank_r15_eco1``
(``runs/bank_route_9.rst``). The miss port's read pointers and
``l1_miss_node`` are off the clock gates in this netlist (55db889). The
tree stage built 235 clock-gate copies (the widest 104.1 um in width plus
height) and moved 565 input buffers to their pins.

2 Setup and hold after the tree
===============================

The stage took 4,056 s. The figures come from its log (placement
parasitics):

.. code-block:: text

   timing cts: setup WNS -269.1 ps, TNS -72306.2 ps at slow; hold worst -47.0 ps at fast
   first repair call:  -200.9 ps (u_pool/_47237_/ENA) to -74.6 ps, 1,368 to 441 endpoints below zero
   second repair call: -73.9 ps to -73.9 ps, 447 to 90 endpoints, TNS -6,647.9 to -933.4 ps
   hold repair: 3,440 endpoints below zero, 4,825 hold buffers
   timing cts_repaired: setup WNS -72.9 ps, TNS -829.1 ps at slow; hold worst 5.3 ps at fast
   cells cts: 93122 cells, 11829.1 um2

The endpoints were then listed at SS from the stage's database with
placement parasitics and propagated clocks, on the final views of
``bank_r15_eco2`` (``find_timing_paths``, 400 endpoints). 363 lie below
zero, 111 of them below -30 ps.

.. code-block:: text

   -71.2  u_steering/free[0][6]$_SDFF_PN0_/D                <- u_bank0/credit_return[2]
   -61.0  u_steering/push_waiting[5]$_SDFF_PN0_/D           <- u_pool/candidate_bank[0]
   -57.8  u_steering/stalled[6]$_SDFF_PN0_/D                <- u_pool/candidate_bank[0]
   -39.9  u_pool/_47121_/ENA                                 <- u_pool/candidate_onehot[16]
   -35.1  u_miss_port/read_pointer[0][0]$_SDFFCE_PN0P_/D    <- l1_miss_ready
   -11.1  g_lane[3].u_lane_output/lane_beat_data[123]/D     <- g_lane[3].u_lane_output/g_slice[3].u_select.copy[0]

- **Miss port.** The read pointers now take ``l1_miss_ready`` on a
  multiplexer, at -35.1 ps at worst (39 endpoints). In ``top_cts32`` the
  gates over them were the worst endpoints (-107.1 ps listed).
- **Pool.** Repair began at the enables of the pool's clock gates over
  ``slot_next`` (64 gates of 6 registers, enables from the deferral
  write), at -200.9 ps with the gate clocked ahead of its registers. After
  the stage the pool's worst endpoint is a gate's enable at -39.9 ps (115
  endpoints of the pool below zero).
- **Steering.** 150 endpoints, the worst the free count ``free[0][6]`` at
  -71.2 ps (-37.7 ps at placement with ideal clocks) and the stall and
  admission registers from the pool's ``candidate_bank`` at -46 to -61 ps.
  The steering lost 30 to 35 ps from placement to the tree stage, as in
  ``top_cts32`` (-24.0 ps placed, -77.5 ps after the tree). On two of the
  paths the launch was clocked late against the capture (SS, placement
  parasitics, the same database):

  .. code-block:: text

     u_pool/candidate_bank[0]/CLK   579.9 ps  trunk root0, delay buffer 93.8 ps, tap19 91.1 ps, group45
     u_steering/push_waiting[5]/CLK 477.4 ps  trunk root1, delay buffer 62.8 ps, tap50 37.8 ps, group145
     u_bank0/clk                    300.2 ps  trunk, then 395.7 ps to credit_return[2] in the view
     u_steering/free[0][6]/CLK      468.3 ps

  The pool's register is clocked 102.5 ps after the steering's, most of it
  in the trunk's delay buffer and the tap's wire (84.3 ps between them).
- **Lane outputs.** The worst lane output register reads -11.1 ps; in
  ``top_cts32`` a few ``lane_beat_data`` bits read -48 to -52 ps.

3 What was not run
==================

The global route of ``top_cts35`` was started at the end of this session
and not read. The steering's paths are the next item: at -71.2 ps after the
tree they exceed the 34 ps that the routed ECO's threshold swaps gained on
``top_t25`` (-93.6 to -59.5 ps). Placement at 391dad3 repairs in two calls; the tree stage
of such a placement has not run.
