.. ----------------------------------------------------------------------------
.. ir_eco_1.rst  IR ECO on the routed partition and top
.. ----------------------------------------------------------------------------

=====================================
IR ECO on ``bank_r9`` and ``top_t25``
=====================================

The IR ECO (``flow/scripts/ir_eco.tcl``, ``make bank-ir-eco`` and ``make
top-ir-eco``) was run on the final database of the partition ``bank_r9`` and
of the top ``top_t25``, which was routed with ``bank_r8``. The sign-off IR
check was run on both before and after, over the virus window of
``test=workload``, with the top fed at the bumps of
``signoff/nfb_top.bumps.toml``. Every power, IR and timing figure below rests
on the typical-only SRAM views (and at the top on the register files'
typical-only view), so all are estimates.

Hot spots before the ECO
========================

A hot spot is a map tile over half its level's share (specification,
section 8.1): 0.25% in the partition, 0.95% at the top. The partition had one,
on both rails, at the SRAM clock buffer ``clkbuf_sram_0`` in the top row
beside the west tag SRAM. The M5 straps next to the SRAM's halo stop at the
last M6 strap, 4.3 um below that row, so the buffer's 28 uA ran 1.4 um along
the row's rails from the nearest via stack. The check's current table shows
that path (amperes):

.. code-block:: text

   M5,39.3720,102.8700,M5,39.3720,103.4100,2.025e-05
   M4,39.3720,103.4100,M5,39.3720,103.4100,2.025e-05
   M2,39.2400,103.4100,M2,39.4560,103.4100,1.749e-05
   M2,40.1040,103.4100,M2,40.3200,103.4100,1.679e-05

The top had none in the virus window. Its worst points were the middle of
``u_bank0`` and ``u_bank3``, where the check draws each partition's whole
current, and the repeaters of the beat buses at the lane outputs along the
south edge, between the VDD bumps at x = 325 and 425 um. The fill-phase trial of ``runs/top_ir_2.rst``
(1,251.6 to 2,917.6 ns, each partition at its own 19.05 mW) has one, 1.030% on
VDD at the fill bus repeaters from the L1 ports under the middle channel
(``place26751`` at (290.1, 129.3) um, six tiles); that window is not the sign-off window, and it was not
run again after the ECO.

The ECO
=======

The grid leaves no M8 track free: its 2 um straps stand 1 um apart, the
spacing that the kit requires beside wide metal, so no strap fits between
them. Nor does it reserve M7 tracks. The ECO therefore copies every supply
strap of one layer onto the tracks that routing left free between the
grid's straps, M5 in the partition and M7 at the top, with the via stacks
and vias that the grid has at the same places. A copy keeps only the spans
that clear every other net by 80 nm (50 nm on M2 to M3 and the cuts up to
V4) in the partition and 100 nm at the top, and the vias that land on metal
of their own net. Each strap is tried at every second M5 track, or every
fourth M7 track, and copied once, at the shift that joins the most vias.

.. code-block:: text

   bank_r9 (reports/ir_eco.txt, 116 s, 2.4 GB)
   VDD straps                       74
   VDD strap um                     1831.0
   VDD via VIA45_1_2_58_58          1676
   VDD via via5_6_120_288_1_2_58_322 374
   VSS straps                       75
   VSS strap um                     1686.0

   top_t25 (562 s, 5.4 GB, two threads)
   VDD straps                       244
   VDD strap um                     23334.0
   VDD via via7_8_544_2000_26_7_78_78 3786
   VDD via via6_7_544_160_2_7_78_78 2808
   VDD via via6_7_544_288_4_7_78_78 1634
   VSS straps                       267
   VSS strap um                     22894.0

In the partition most copies run over the data SRAMs, whose M4 supply bars
take the stacked vias, and beside the tag SRAMs; the routed M5 and M3 wires
leave few free spans in the logic. At the top 1,634 and 1,615 new vias reach
the partitions' M6 supply pins, 2,808 and 2,697 the spine's M6 straps.

Results
=======

The table gives each level before and after. The partition's figures come
from the sign-off runs named below it, and insertion and skew from the
project's clock check (``scripts/check_clock.tcl``) on their output. At the
top the skew is that of all 19,745 flops of the hierarchy.

=========================  ===================  ===================  ===================  ===================
Figure                     ``bank_r9`` before   ``bank_r9`` after    ``top_t25`` before   ``top_t25`` after
=========================  ===================  ===================  ===================  ===================
IR peak, VDD               0.310% (2.17 mV)     0.244% (1.71 mV)     0.749% (5.25 mV)     0.680% (4.76 mV)
IR peak, VSS               0.268% (1.87 mV)     0.229% (1.60 mV)     0.768% (5.38 mV)     0.637% (4.46 mV)
Hot spots                  1, both rails        none                 none                 none
Power, virus window        18.10 mW             18.10 mW             136.9 mW             136.9 mW
Setup, worst (SS)          -8.23 ps             -8.29 ps             -59.5 ps             -59.7 ps
Setup endpoints below 0    5, TNS -22.0 ps      same 5, -22.4 ps     108, TNS -2.50 ns    107, TNS -2.51 ns
Hold, worst                +4.33 ps (FF)        +4.37 ps (FF)        -7.22 ps (FF)        -6.73 ps (FF)
Hold endpoints below 0     none                 none                 2 SS, 1 TT, 2 FF     3 SS, 1 TT, 2 FF
Insertion, latest (SS)     261.1 ps             261.2 ps             459.8 ps             461.0 ps
Skew (SS)                  40.3 ps              40.3 ps              94.6 ps (all)        94.4 ps (all)
Clock pin slew (TT)        32.3 ps              32.3 ps              74.5 ps              75.2 ps
Router violations          0                    0                    0                    0
LVS                        pass                 pass                 pass                 pass
DRC deck                   pass                 pass                 pass                 pass
=========================  ===================  ===================  ===================  ===================

The runs are these, all with two jobs:

- ``bank_r9`` before: the whole sign-off run of ``bank_r9`` in the build of
  that pass (``signoff/nfb_bank.toml``), and ``scripts/check_clock.tcl`` on
  its output at SS, TT and FF.
- ``bank_r9`` after: ``signoff run signoff/nfb_bank.ir_eco.toml --only
  lock,timing,layout,decks,frozen,goals``, on ``ir_eco.odb`` and
  ``ir_eco.gds`` made by ``make bank-ir-eco``, and the clock check on its
  output.
- ``top_t25`` before: ``signoff run signoff/nfb_top.toml --only power,ir``
  for the IR and power, with each partition at the 18.06 mW of a ``--only
  power,lvs`` run of ``bank_r8``; the timing, clock and layout figures from
  the whole sign-off run of ``top_t25`` (``runs/top_route_5.rst``).
- ``top_t25`` after: ``signoff run signoff/nfb_top.ir_eco.toml -D
  bank_gds=build/nfb_bank/final.gds --only power,ir``, then ``--only
  frozen,timing`` and ``--only routing,drc,lvs``, and the clock check on
  the output of the timing run.

The sign-off lines of the IR checks:

.. code-block:: text

   bank_r9 before   drop/VDD  0.31 % (at most 0.5), 2.17 mV at clkbuf_sram_0 (40.77, 103.41)
                    drop/VSS  0.26771 % (at most 0.5), 1.87 mV at clkbuf_sram_0 (40.77, 103.68)
   bank_r9 after    drop/VDD  0.24429 % (at most 0.5), 1.71 mV at u_beat_out/beat_data[61]$_DFF_P_ (16.011, 9.45)
                    drop/VSS  0.229 % (at most 0.5), 1.6 mV at clkbuf_1_0__f_u_beat_out/beat_clk_copy2 (12.96, 8.64)
   top_t25 before   drop/VDD  0.74943 % (at most 1.9), 5.25 mV at u_bank0 (108.36, 183.393)
                    drop/VSS  0.76814 % (at most 1.9), 5.38 mV at u_bank0 (108.36, 183.009)
   top_t25 after    drop/VDD  0.68043 % (at most 1.9), 4.76 mV at place30142 (360.558, 11.07)
                    drop/VSS  0.63714 % (at most 1.9), 4.46 mV at place30219 (338.58, 21.06)

The ECO configuration's checks on the partition:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 78 s
   PASS  goals        2 of 2 items passed, 0 s     0.24429 (at most 0.25)
   PASS  drc          3 of 3 items passed, 1738 s
           note: 22167 markers lie in 12 rules that stock blocks break too, and are not judged
   FAIL  slack        35 of 36 items passed, 379 s
           fail setup/func/SS: -0.008291 ns (at least 0), u_input/lane_valid[7]$_SDFF_PN0_/QN to
           u_window/g_entry[0].u_tags_gate.u_icg_copy1/ENA; 5 of 6549 endpoints miss, by 0.02241 ns in all

and on the top:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  routing      6 of 6 items passed, 3540 s
   PASS  drc          3 of 3 items passed, 8276 s
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
           note: 777599 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  slack        32 of 39 items passed, 457 s
           fail setup/func/SS: -0.059728 ns (at least 0), l1_miss_ready to u_miss_port/pending[2][4]$_SDFFCE_PP0P_/D;
           107 of 18697 endpoints miss, by 2.509 ns in all
           fail hold/func/SS: -0.003044 ns (at least 0), lane_req_node[1] to g_lane_port[0].u_port/input_node[1]$_DFFE_PP_/D;
           3 of 18695 endpoints miss, by 0.005882 ns in all
   FAIL  clocks       14 of 16 items passed, 1170 s
           fail slew/func/TT: 75.172 ps (at most 60), u_fill_aligner/input_node[18]$_DFFE_PP_/CLK; 20 of 7845 pins over

The partition's hot spot is cleared: ``clkbuf_sram_0`` reads 0.155% on VDD,
against 0.310%. Its peak moves to the beat registers and output buffers at
the south edge under the west data SRAM (0.244%, ``FILLER_30_277`` at (16.1,
9.4) um), where the ECO found almost no free M5 span among the pins and bus
wires; they held 0.245% before. At the top the middle of each partition
drops from 0.749% to 0.624% (``u_bank0``), and the peak is now the beat bus
repeaters at (360.6, 11.1) um, 0.746% before and 0.680% after. Through their
coupling to the signal wires the new straps cost the worst setup path 0.06 ps
in the partition and 0.22 ps at the top, and they raise the top's clock
arrivals by 1 to 2 ps. The clock check gives the latest flop at 461.0,
348.5 and 284.3 ps at SS, TT and FF (459.8, 347.7 and 283.7 before) and the
hierarchy's skew at 94.4, 72.2 and 59.0 ps (94.6, 72.3 and 59.1); in the
partition every figure stays within 0.1 ps.

The maps ``ir_eco_bank_r9_vdd_before.png``, ``ir_eco_bank_r9_vdd_after.png``,
``ir_eco_top_t25_vdd_before.png``, ``ir_eco_top_t25_vdd_after.png`` and
their VSS counterparts were drawn by ``scripts/ir_map.py`` from the voltage
tables of the runs above (2.7 um tiles to 0.5% in the partition, 5 um tiles
to 1.9% at the top), for example:

.. code-block:: text

   python3 scripts/ir_map.py OUT/ir/VDD.voltage.csv runs/ir_eco_bank_r9_vdd_after.png \
       --net VDD --tile 2.7 --scale 0.5 --threshold 0.25 --outline 0 0 119.664 104.76 \
       --title "..." --box ... (one for each SRAM)

Make
====

On a copy of the build folder of ``bank_r9`` and a source tree of the commit
it was built from with this ECO added, ``make bank-ir-eco`` ran only the two
new stages (``flow: ir_eco of nfb_bank done in 116 s``, ``flow:
ir_eco_stream of nfb_bank done in 7 s``), the stamps of every earlier stage
being unchanged. ``make -n`` cannot show this, since it lists every stage
behind a stamp that it does not recompute. On the current commit the
partition's synthesis stamp differs from the one ``bank_r9`` was built with
(``flow/scripts/synth.tcl`` changed in 8c23914), so there make would rebuild
the partition from synthesis whether or not the ECO is present. The top's ECO was run by its
script directly, with the stage environment of ``make top-ir-eco``, on a copy
of ``top_t25``'s final database.

Not run or not checked
======================

- At the top the ECO breaks the rule that it adds no timing miss. The new
  straps' coupling moved the hold slack of the lane inputs by up to 0.5 ps,
  so ``lane_req_node[91]`` into ``g_lane_port[3].u_port/input_node[13]`` went
  from +0.1 ps to 0.0 ps at SS (hold endpoints below zero at SS: 2 to 3). Slew
  misses rose from 449 to 451 pins at SS, the clock pin slew at TT from 74.5
  to 75.2 ps (the same 20 pins) and the mean clock arrival from 432.0 to
  433.8 ps. Each falls under an item that ``signoff/pending`` lists for
  ``nfb_top``. In the partition the same five setup endpoints miss, each
  about 0.1 ps more, and hold, clocks, slew and capacitance are unchanged.
- The DRC decks pass at both levels on the windows they ran (36 of 132 in
  the partition, 288 of 1,440 at the top), with more markers than before in
  classes that stock blocks break too and that the check does not judge.
  In the partition these are 713 more (V4.M5.AUX.2 9,230 to 9,580,
  V2.M3.AUX.2 4,615 to 4,790, V5.M6.AUX.2 3,222 to 3,410), at the top
  234,188 more (V7.M8.AUX.2 295,430 to 507,880, V6.M7.AUX.2 28,802 to
  50,540). The grid's own vias give the same markers, and the rule classes
  are the same as before.
- The partition's new peak, 0.244%, lies 0.006 points under the hot-spot
  threshold.
- The top's goals were not checked by sign-off, since its ``goals`` check
  was not run in the run that measured its IR (0.680% against 0.95%).
- The frozen check's figure ``nets_rerouted`` reads 2 at both levels, the
  supply nets, whose special wiring the ECO adds to.
- The fill-phase trial was not repeated after the ECO, so the L1 buffers'
  1.030% of the fill phase is not measured after it.
- The function and logic checks (bench, gate simulation, equivalence, RTL)
  were not run on the ECO databases. The frozen check found no change in
  cells, connections, placement or clock tree at either level.
- ``top_t26`` was not ready, and the top's ECO was not run on it.
- The names of the ECO configurations (``nfb_bank.ir_eco``,
  ``nfb_top.ir_eco``) have no rows in ``signoff/pending``, so their open
  items read FAIL, not OPEN.
- Current density is not judged, since ASAP7 states no limits.
