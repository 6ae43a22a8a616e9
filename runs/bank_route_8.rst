.. ----------------------------------------------------------------------------
.. bank_route_8.rst  Partition rebuilt and closed through its ECO
.. ----------------------------------------------------------------------------

=============================================
Partition rebuilt and closed through its ECO
=============================================

1 Runs
======

The admission mend changed the top's RTL only, so the partition of
``bank_r13`` (``runs/bank_route_7.rst``) was rebuilt from its stages as
``bank_r14`` with ``make`` and 8 threads, from a clean build folder at
8484323. Up to the route it repeats ``bank_r13`` exactly: the tree stage
read setup -9.6 ps and hold +4.9 ps after repair, global route -2.6 ps and
+7.4 ps with no overflow, and the routed database -17.5 ps (TNS -179.5 ps)
and hold -0.9 ps, with no routing violation. The global route took 7,564 s
and the detailed route 4,828 s, since the machine was shared.

Three changes then closed its three misses of ``bank_r13``.

- **ECO margins (465c9f6).** Hold is repaired 3 ps past zero and may take
  setup down to 3 ps, and the useful-skew step admits registers with 12 ps
  of hold slack. The register ``u_window/entry_valid[3]`` (12.5 ps) now
  takes a skew cell.
- **IR ECO on every M5 track (2b00e15).** The peak of ``bank_r13`` lay under
  the west data SRAM, among pins and bus wires where every second track
  left almost no free span. Straps are now tried on every track.
- **ECO corners (736b909).** The port budgets are taken from the register
  nearest the mean clock arrival over the loaded corners. The ECO loaded
  slow and fast and read its constraints before the extracted wires, so it
  chose ``u_fill_write/write_data[12]`` and read the hold of ``fill_valid``
  into ``u_fill_write/fill_seen`` at +2.5 ps at SS, where sign-off, on three
  corners, read -3.8 ps. A session on the same database with the three
  corners and the constraints read after the wires read -3.9 ps. The ECO
  now does the same, so its hold repair and its skew step's hold bound see
  that path.

The first ECO (``bank_r14_eco1``, 2b00e15) signed off on
``signoff/nfb_bank.ir_eco.toml`` with setup met (+4.2 ps) and the IR ECO's
goal met (0.222%), and failed on hold at SS alone:

.. code-block:: text

   fail hold/func/SS: -0.003834 ns (at least 0), fill_valid to u_fill_write/fill_seen$_SDFF_PN0_/D;
   2 of 7027 endpoints miss, by 0.005527 ns in all

   input external delay at the reference u_counters/merge_seen[0]/CLK 0.2343 + 0.0250
   u_fill_write/fill_seen$_SDFF_PN0_/CLK behind eco_skew_278852  0.3053

The second ECO (``bank_r14_eco2``, 736b909) was taken on the same routed
database. It gave 32 registers a skew cell and took 3,642 s, the IR ECO
264 s with 75 VDD and 97 VSS straps.

2 Results
=========

The figures come from the sign-off runs on each IR ECO database and from
the project's checks (``make bank-signoff``) on the second. Paths through
the SRAMs and the IR drop rest on typical-only SRAM views and are
estimates.

=============================  ======================  ======================  ======================
Figure                         ``bank_r13`` IR ECO     ``bank_r14_eco1``       ``bank_r14_eco2``
=============================  ======================  ======================  ======================
Setup, worst at SS             -7.1 ps                 +4.2 ps                 +6.9 ps
Hold, worst at SS              -2.4 ps                 -3.8 ps                 +2.0 ps
Hold, worst at FF              +0.2 ps                 not read                +0.9 ps
IR peak, VDD (goal 0.25%)      0.257%                  0.222%                  0.222%
IR peak, VSS                   not read                not read                0.216%
Port register skew, SS         not read                not read                40.5 ps (limit 41.65)
Clock skew, slow               60.0 ps                 not read                60.0 ps (232.3 to 292.4)
Power over the virus phase     18.60 mW                18.72 mW                18.72 mW
Utilization, SLVT share        58.7%, 9.4%             not read                58.7%, 9.1%
Standard cells                 32,098                  not read                32,104
Sign-off verdict               OPEN                    FAIL (hold, pending)    PASS
=============================  ======================  ======================  ======================

On ``bank_r14_eco2`` every check of the sign-off run passed, and the run
failed only on the pending rows of the three misses, which nothing failed
under any more. Those rows were removed, and the run recorded in ``runs/signoff.csv``
(``signoff run signoff/nfb_bank.ir_eco.toml --record``, 8 threads, 2,227 s)
ends as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS nfb_bank.ir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift through all three chains, the four-state reset simulation, the clock check at three corners and the
utilization check passed.

The routed partition after its IR ECO, drawn from ``ir_eco.odb``, is below.

.. image:: nfb_bank_route_r14.png
