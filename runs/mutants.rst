.. ----------------------------------------------------------------------------
.. mutants.rst  Mutant runs and their survivors
.. ----------------------------------------------------------------------------

==============
Mutant results
==============

Both levels were run with ``signoff run ... --only lock,design,bench,mutants``.
The draw follows the RTL's text, so the pipelining of the top's steering and
pool moved it between runs. The results are listed below.

=======================================  ========  ===========  ============
Run                                      Level     All (of 30)  Control (20)
=======================================  ========  ===========  ============
Bench of dfdd8af, RTL 76c1e7a            nfb_top   17           14
Bench of dfdd8af, RTL 953e665            nfb_top   17           12
Bench of dfdd8af, RTL 953e665            nfb_bank  24           17
Extended bench, two-level replay RTL     nfb_top   25           13
Extended bench, two-level replay RTL     nfb_bank  26           17
Bench of 84351e2, RTL 84351e2            nfb_top   26           15
Bench of 84351e2, RTL 940a3f1            nfb_top   26           15
Bench of 84351e2, RTL 84351e2            nfb_bank  26           17
Bench of d3c8c75, RTL d3c8c75            nfb_top   26           14
Bench with full-window case, 258aa3a     nfb_top   26           15
Bench and RTL of 8484323 (``top_fn``)    nfb_top   26           13
Bench and RTL of cfcf6f4 (``top_fn2``)   nfb_top   26           15
Bench and RTL of cfcf6f4 (``bank_fn2``)  nfb_bank  28           16
=======================================  ========  ===========  ============

The bars are 26 of 30 and 14 of 20. Both levels meet both bars on the last
runs. Three tests answered survivors of the earlier draws: a lone lane's grant
order across banks (lane grant ``waiting``), the credit round robin after a
lone win (credit arbiter ``last_request``) and an invalidate that starts with
a fill outstanding (the bank's miss table empty flag).

Survivors of the top
====================

The last draw at the top (RTL 940a3f1) left the fill slot ``!slot_c0`` term,
the pool SRAM high word bit 41, a clock gate's test enable and the lane port's
accept as load enable of its payload (the register is read only with its
valid), and in control logic the ring capture and configuration starts, the
tag pipe's ``result_hit`` hold and two terms of the grant age update, each for
the reason given below. The table below is the analysis of the earlier draw.

Each survivor of the earlier top run is listed below with the reason it is not
caught, as far as it was analysed.

=================================================  ==============================================
Mutant                                             Reason
=================================================  ==============================================
Bank 1 credit arbiter ``last_request[6]``          Not analysed; a test is missing
Fill slot with ``!slot_c0`` stuck at 0             ``fill_slot`` is read only with ``act``, in c1
Pool SRAM high word bit 41 stuck at 1              Unused bit: a group is 82 bits of the 128
Lane 6 grant ``waiting[1]`` stuck at 0             Needs rival banks offering in every slot, which
                                                   the ports cannot force; a test is missing
Clock gate test enable stuck at 0                  Shows only with ``scan_en`` high
Ring capture start, ``!capture_ack_seen`` at 1     Shows only with a second capture inside the
                                                   host's 8-cycle wait
Ring config start, ``!config_req`` at 1            Same host rule; ends with the same configuration
Tag pipe ``result_hit`` hold value                 ``result_hit`` is read only in c1
Grant ``older`` update with ``slot_phase`` at 1    The banks hold their offers in c1 only, so
                                                   nothing is denied in c0
Grant ``denied[1]`` stuck at 1 in ``older``        ``older[1]`` is rewritten whenever bank 1 starts
                                                   waiting
Pool ``free_onehot`` refreshed every cycle         Changes only which free slot is used
Window tag clock gate enable stuck at 1            A power-saving enable; the proof that would set
                                                   it aside did not run on a design this large
=================================================  ==============================================

Five of the control-logic survivors look unreachable from the ports, so the
top's control bar may not be reachable by the bench alone. The analysis of
those five is by reading the RTL; no proof was run.

The draw of d3c8c75 leaves the same survivors as that of 940a3f1 except
one: the credit arbiter's count limit stuck at 1 (``!at_least[i][k-1]`` in
the grant of bank 1), which grants every head of a bank while it has one
credit. No bench run yet fills a bank's window to its last credits and then
sends distinct nodes of that bank from many lanes in one cycle, which is
what would show it. A probe of the mutated netlist found it narrower: it
grants the replay port as a sixth winner when exactly five credits are free
and five lane heads are ahead of it. The merge run now fills a bank's window
with hits down to one to seven free credits, sends distinct nodes of that
bank from all eight lanes in the next cycle, and in a second form lines a
replayed group up with the burst; that form catches the mutant, whose
replayed group finds no free entry and is never delivered.

Survivors of the bank
=====================

The bank's last run left the read not cancelled in a fill slot (it shows
only as a beat with an empty mask at the bank's own port, since the top denies
every lane for that slot), the miss table's empty flag, the invalidate's
arrival check (redundant with its settle counter), one term of the arrival
count, a tag SRAM chip enable (reads while idle) and the ring's status hold.

Draw of the mended request path
===============================

The runs ``fin_top`` and ``fin_bank`` took the RTL and bench of e08f218 with
``signoff run --only lock,design,bench,mutants``. The top caught 26 of 30 (bar
26) and 15 of 20 in control (bar 14), the bank 28 of 30 (one more proved
equivalent) and 16 of 20 in control. Two checks were added for this draw. The
``fairness`` run now holds a lane's run of hits in one bank around a node of
another bank, and once that node is delivered the run's beat 0s must come
within 4 cycles of each other (Specification 3.5). It catches a window that
holds a lane back one slot too long after a denial. The ``fill_race`` run ends
with a second request for every set and way while the first one's fill is out,
and each must leave as a miss group with one miss and the filled data. It
catches a way that reads as valid during its fill. The survivors are listed
below with the reason each stays. No proof was run for any of them.

=================================================  ==============================================
Survivor                                           Reason
=================================================  ==============================================
Top: fill slot phase term of ``nfb_fill_write``    Read only in c1, where the term is already 1
Top: pool SRAM output bit 105                      A group is 82 bits; the bit is unused
Top: window clock gate test pin                    Held at 0 in the functional mode
Top: lane port ``accept`` stuck at 1               The tag register is read only with its valid
Top control: status capture start                  Needs a capture sooner than Interface 6.1 allows
Top control: tag pipe ``result_hit`` load          Read only in c1
Top control: grant arbiter slot phase              Offers come only in slot-phase cycles
Top control: pool list link at head equal tail     The linked slot is freed in the same cycle
Top control: configuration start                   Needs an update during a core reset
Bank: window tag clock gate enable stuck at 1      A power-saving enable
Bank control: invalidate arrival check             Redundant with the invalidate's settle count
Bank control: tag SRAM chip enable                 Reads while idle, which nothing uses
Bank control: owner term of a listed replay        Needs an owner replay that misses after an
                                                   invalidate while its set is waited on
Bank control: ring status hold                     The acknowledge still arrives through the
                                                   capture request path after a ring reset
=================================================  ==============================================

Draw of the timing rework
=========================

The runs ``rework_top`` and ``rework_bank`` took the RTL and bench of the
top's timing rework (pool, steering and lane queues) with ``signoff run
--only bench,mutants``. The top caught 26 of 30 (bar 26) and 15 of 20 in
control (bar 14), the bank 28 of 30 and 16 of 20 in control. The bank draw's
fill slot ``slot_c0`` stuck at 1 had survived an earlier draw of this
rework. The ``latency`` run now times a hit of each bank around a fill of
that bank, once for each offset from 8 cycles before the fill is due to 1
cycle after. Beat 0 must come within 15 edges (11 edges and the two slots
of a cancelled read, Specification 3.5 and 4.2), and at least one hit per
bank must take longer than 11 edges, which shows that a fill cancelled its
read. On a copy of the RTL with the term stuck at 1 the run failed with
``beat 0 taken 17 edges after the request, the limit with a cancelled read
is 15``, and the draw now kills the mutant. The latency run grew from 1,390
to 3,870 cycles.

The survivors differ from the draw of the mended request path in one row.
The top's pool list link survivor is now a term of the rework,
``!(order_pop[q] && !second_valid[q])`` inverted in ``g_next[13].link``.
The inverted term leaves slot 13's link unwritten on a push without a pop,
which can show only when a list of three or more groups runs through slot
13 and its second slot is then loaded from that link. It has not been
analysed further, and a test that builds such lists is missing. The other
survivors and their reasons are those of the table above.

Draw of the admission mend
==========================

The run ``top_fn`` took the RTL and bench of 8484323 (admission mend and the
window-limit-of-one cases) with ``signoff run --only lock,design,bench,mutants``.
The top caught 26 of 30 and 13 of 20 in control, one short of the control
bar. Two cases were added for its survivors, both from the Specification's
rules at the ports.

- The ``reset_sweep`` run now begins with a ring update at each of the first
  four ``ring_clk`` edges after ``lane_req_ready`` rises from a core reset, with
  every bank's ``invalidate`` bit at 1 and a miss of each bank outstanding.
  The update comes during the fetch handshake and must be merged and applied
  after it (Specification 5.2), so every missed group misses once more after
  its fill. A copy of the RTL with ``!config_req`` stuck at 1 in
  ``config_start`` failed with ``update 0 ring_clk edges into the fetch: node
  010037a of bank 2 missed 1 times, expected 2``. Only the update at the first
  edge shows the mutant, so the catch rests on the bench's clock ratio of
  12.09.
- The ``miss_storm`` run now builds nine pool layouts from a reset, with the
  L1 held: a pool at its 56 admitted groups whose way lists of banks 0 and 1
  interleave from slot 4, a list started in slot 55 with 55 slots in use, the
  way list of each bank alone and the miss-entry list of each bank. Slot 13
  is then an inner member of each of the eight lists, and each request must
  be delivered once within a bound of one miss round trip (106 cycles) per
  group of the busiest bank. The netlist mutant of ``g_next[13].link``
  inverts the term of list 0 only. A copy of the RTL with that term inverted
  failed with ``full pool, lists of four banks: 7 requests and 0 misses still
  open 2650 cycles after traffic stopped``.

The run ``top_fn2`` took the bench and RTL of cfcf6f4 with both cases. The
top caught 26 of 30 (bar 26) and 15 of 20 in control (bar 14), and the bench
runs took 65 s in all, against 58 s before. The survivors are listed below.
No proof was run for any of them.

=================================================  ==============================================
Survivor                                           Reason
=================================================  ==============================================
Top: fill slot ``!slot_c0`` term                   Read only in c1, where the term is already 1
Top: pool SRAM high word bit 41                    A group is 82 bits; the bit is unused
Top: window clock gate test pin                    Held at 0 in the functional mode
Top: lane port ``accept`` stuck at 1               The tag register is read only with its valid
Top control: status capture start                  A capture comes at least eight ``ring_clk``
                                                   cycles after the last one and after any core
                                                   reset (Interface 6.1, rules 2 and 5), and the
                                                   acknowledge is seen low within about six
Top control: tag pipe ``result_hit`` hold          Read only in c1
Top control: window ``entry_owner[2]`` of bank 3   Not analysed; a test is missing
Top control: grant ``older`` with ``slot_phase``   Offers come only in slot-phase cycles
Top control: pool slot 60 head flag on a push      The pool never holds more than 57 groups, so
                                                   slot 60 is never written: admission counts
                                                   queued groups and credits in use to 56, and a
                                                   replayed head is held in both (probe of the
                                                   bench's pool)
=================================================  ==============================================
