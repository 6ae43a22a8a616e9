# Georgina-NFB

Georgina-NFB is the node fetch and broadcast network of a GPU ray core. It sits
between the core's eight intersection lanes and its L1, holds 512 recently used
BVH nodes in four banks, merges lane requests for the same node and broadcasts
each node to every lane that asked for it. It is built in ASAP7 for 1.2 GHz at
the slow corner as one top level (`nfb_top`) and one hardened partition
(`nfb_bank`) placed four times.

![Routed node store bank](runs/nfb_bank_route_r8.png)

![Routed top level, partitions as abstracts](runs/nfb_top_route.png)

The specification is in `doc/` (start at `doc/specification.rst`), the port
and register description in `doc/interface.rst`, and the run records in
`runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 258aa3a: from
there on an RTL change needs a reason from a run's report, a review finding
or a failing test, named in its commit. The block outline is 600 x 240 um,
with the four partitions frozen at 119.66 x 104.76 um (54.6% utilization at
their floorplan, 60.6% routed) in a row along its north edge. The partition's
eighth pass (`bank_r8`, `runs/bank_route_4.rst`, commit cc53bff) was built by
`make` from the committed files alone on a new machine, to GDS and its views,
and a whole sign-off run on it is recorded in `runs/signoff.csv`: SIGNOFF
OPEN, 25 checks pass; open are slack (setup -2.5 ps at 4 of 6,549 endpoints
in the window's merge compare, TNS -7.8 ps) and electrical (slew up to 8.2 ps
over the limit at 22 loads of one net, at FF only), which stand in
`signoff/pending`. The top's frozen netlist was taken through the clock
trunk, global route and a clean detailed route to GDS (`top_t21`, with a
scan patch and the trunk's wire rule changed on its global-route database,
`runs/top_route_2.rst`), and a whole sign-off run on it is recorded in
`runs/signoff.csv`: 26 checks pass, among them drc, lvs, routing, ir
(0.82% against 1.9%), power (116.2 mW, estimate), equiv, rtl and gatesim;
slack (setup -85.3 ps from an L1 input port, hold -9.3 ps at FF), electrical
(slew at the L1 ports' input buffers) and levels (the partition's run) are
open. Its partition views carried no slew limit on their pins. The pass
of the top from synthesis with the committed files on the views of
`bank_r8` (`top_t25`, `runs/top_route_5.rst`, commit cc53bff) reads
-35.9 ps of setup (TNS -0.27 ns) and +3.7 ps of hold after global route's
repair, with no overflow; the worst path is the miss port's round-robin
select into `l1_miss_node`, behind a placement buffer with 63 loads. Its
detailed route, ECO, GDS and sign-off run are still to come: the two
passes before it (`top_t23`, `top_t24`) were lost with their machines
before their routes ended, and a session's runs end with the session.
Every open item stands in `signoff/pending` with its figure.

The table below gives the targets of the specification against the measured
results, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane beats a cycle, broadcast | at least 7.95 | 8.00 | bench `test=broadcast`, d3c8c75 |
| Hit latency, uncontended | at most 11 cycles | 10 | bench `test=latency`, d3c8c75 |
| Fill beats a cycle, workload | at least 0.95 | 1.000 | bench `test=workload`, d3c8c75 |
| Line and branch coverage of the RTL | at least 90% | 100%, 100% (one exclusion) | `make coverage`, d3c8c75 |
| Bank setup WNS at placement, slow | at least -42 ps | 0.0 ps | `bank_r1_place`, 07a3a70 |
| Top setup WNS at placement, slow | at least -42 ps | -13.8 ps after scan stitching (functional paths met at detailed placement); frozen RTL -18.6 ps at detailed placement, -58.1 ps after stitching from a scan link load | `top_st17`, d3c8c75; `top_dp18`, `top_st18`, 258aa3a |
| Bank setup / hold after routing | at least 0 | -2.5 ps / +2.9 ps | `bank_r8` sign-off run, cc53bff |
| Bank clock pin slew, TT | at most 60 ps | 30.7 ps | `bank_r8` sign-off run, cc53bff |
| Top setup / hold after routing | at least 0 | -85.3 ps / -9.3 ps | `top_t21` sign-off run, frozen netlist 258aa3a, scan patch and trunk rule of 27f1a1a and 0ac5055 |
| Clock insertion / skew across the hierarchy, slow | at most 595 ps / 100 ps | 467.7 ps / 102.8 ps (82.1 ps at TT, 71.4 ps at FF) | `make top-clock-check` on `top_t21` with `bank_r6` |
| Top IR drop, routed | 1.9% | 0.81% VDD, 0.82% VSS on `test=workload`; 1.77% VDD, 1.73% VSS at the 165 mW virus estimate (estimates) | `top_t21` sign-off run; `ir.tcl` on `top_t21` |
| Bank clock skew, slow | at most 80 ps | 36.6 ps (220.4 to 257.0 ps) | `make bank-clock-check` on `bank_r8`, cc53bff |
| Bank cells (own) | about 26,000 | 26,332 at first synthesis | `runs/sizing.rst`, 8d1834f |
| Top cells (own) | about 18,000 | 41,422 at first synthesis | `runs/sizing.rst`, 76c1e7a |
| Bank utilization at floorplan | 54% | 54.6% on the frozen outline | `bank_r6`, a5defda |
| SLVT share, bank | at most 28% | 8.3% | `make bank-utilization-check` on `bank_r8`, cc53bff |
| Bank IR drop, routed | 0.5% | 0.311% VDD, 0.266% VSS (estimate) | `bank_r8` sign-off run, cc53bff |
| Top IR drop on the floorplan grid | 1.9% | 0.60% floorplan, 1.49% VDD and 1.57% VSS on the placed cells (estimate) | `runs/top_ir_1.rst`, placement of `top_dp15` on the grid of this commit |
| Top mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 | `runs/mutants.rst`, b860583 |
| Bank mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `bank_r8` sign-off run, cc53bff |

## Build and test

The tools needed are the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need
Debian's `rumur`, which `make model` installs.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of sources, bench and mutants at both levels, coverage and its faults, the bank flow through placement, scan stitching with a shift through every chain and its fault, the four-state reset simulation and its fault, the early constraint check of both levels and the floorplan check |
| `make bank-place`, `make top-place` | One level through detailed placement, into `build/` |
| `make bank-final`, `make top-final` | One level through scan stitching, clock tree, routing, fill, extraction and GDS |
| `make bank-abstract` | The partition's LEF and Liberty views (slow, typical, fast), one corner a session |
| `make handoff` | GDS, netlist, SPEF, LEF, Liberty per corner and SDC of both levels in `build/handoff` |
| `make signoff` | Rebuilds both levels and their views, runs the sign-off command on each and the project's own checks |
| `make coverage` | Line and branch coverage of the RTL over the bench runs |
| `make bank-scan-shift`, `make top-scan-shift` | Shift simulation through every scan chain |
| `make checks` | Reset simulation, clock insertion and skew, flat timing and utilization on the final layouts |
| `make bank-floorplan-check` | Floorplan, pin, macro, scan and Vt targets of the placed bank |
| `make model` | The Murphi message and bank pipeline models |

The sign-off itself is the installed `signoff` command, run on
`signoff/nfb_bank.toml` and then `signoff/nfb_top.toml`. It is a tool the
project needs, not part of the repository.

`build/` holds every generated file and is never committed.

## Open items

- The bank (`bank_r8`) misses setup by 2.5 ps at sign-off in the window's
  merge compare: the routed ECO's threshold swaps reached -0.3 ps on the old
  wires, and its detailed routing of two changed nets lost 2.2 ps. Slew at
  22 of the 139 loads of one net in `u_tag_pipe` (a `BUFx10` from
  placement) reads up to 0.328 ns against 0.32 ns at FF only; neither the
  global route's repair nor the ECO splits that net. See
  `runs/bank_route_4.rst`. In a trial on a copy of the routed database,
  `repair_design` in the ECO cleared the slew with one buffer, and sizing
  in the ECO took setup to -47.6 ps after rerouting
  (`runs/top_route_5.rst`); neither is in the committed flow yet.
- The routed ECO's detailed routing, in a session of its own, goes over the
  whole level again even for a few changed nets (`bank_r8`: 20 min 36 s for
  two nets, passes of 2,918 to 0 violations), so the ECO now skips it where
  no net changed.
- The bank's inputs now hold for 25 ps after the mean clock arrival (Port
  Budgets 2.3). The top must meet that, which flat timing across the
  hierarchy checks.
- The routed top (`top_t21`) misses setup by 85.3 ps and slew at its L1
  ports, whose input buffers lie about 135 um from the pins, and hold by
  9.3 ps at FF at a lane input. Its partition views carried no slew limit on
  their pins, so neither its repair nor the sign-off's slew check saw 1,509
  partition input pins over 320 ps (up to 1.570 ns); the views now carry
  the cells' limit, and flat timing's second worst path (-121.3 ps) is one
  of those nets. The flow reads 266.7 ps of clock skew at SS
  between the top's steering registers (442.6 ps) and the partitions' clock
  pins (190.2 ps).
- The top's GDS of `top_t21` carries two one-off patches of its database
  (scan segment order, trunk wire rule), each matching a later script
  change; `top_t25` builds the top from committed files alone, and its
  route, ECO and sign-off run are still to come.
- High-fanout nets left by placement's repair bind at both levels: a
  `BUFx10` with 139 loads misses slew in the bank, and one with 63 loads
  sets the top's worst path at global route. Neither level's constraints
  limit fanout.
- The routed ECO's detailed routing goes over the whole top, not only the
  changed nets (`top_t22`: 14,681 violations after its first pass, stopped
  after 90 minutes), so it costs about as much as the top's route.
- The top's pop loop, from a lane queue head's `popped` register through
  the steering's request counts into its free counts, is some thirty cells
  deep and set the worst path of `top_t24` at global route (-63.5 ps); in
  `top_t25` it is no longer the worst. A
  form that selects the next count by the request count was proven equal
  and gained 33 ps on the free counts in logic-only timing, but the mapper
  then made the same loop's replay-grant branch 56 ps slower, so the RTL
  stayed frozen (`runs/top_route_3.rst`).
