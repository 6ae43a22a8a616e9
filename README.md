# Georgina-NFB

Georgina-NFB is the node fetch and broadcast network of a GPU ray core. It sits
between the core's eight intersection lanes and its L1, holds 512 recently used
BVH nodes in four banks, merges lane requests for the same node and broadcasts
each node to every lane that asked for it. It is built in ASAP7 for 1.2 GHz at
the slow corner as one top level (`nfb_top`) and one hardened partition
(`nfb_bank`) placed four times.

![Routed node store bank](runs/nfb_bank_route_r13.png)

![Routed top level, partitions as abstracts](runs/nfb_top_route_t25.png)

The specification is in `doc/` (start at `doc/specification.rst`), the port
and register description in `doc/interface.rst`, and the run records in
`runs/`.

## Status

The design is **not signed off**. The RTL was frozen at commit 258aa3a: from
there on an RTL change needs a reason from a run's report, a review finding
or a failing test, named in its commit. The block outline is 600 x 240 um,
with the four partitions frozen at 119.66 x 104.76 um in a row along its
north edge.

Since the routed passes below, the request path was mended for six faults
on legal input (Design Review, section 5): credits count nodes, a denied
lane is offered again from its oldest entry, the replay port wins credits
in turn, misses go to the L1 in allocation order and fills match only taken
misses, and conflict groups that wait for a way or a miss entry replay in
the order they came. A seventh mend ignores the pool's beat compare in a
turn's first cycle, which had ended fresh turns early and held the
workload's fill rate at 0.971. The top was then reworked for timing without
adding a cycle to any rule (`runs/top_place_5.rst`). All bench runs pass at
both levels at 3c6bd94.

The mended partition `bank_r13` (`runs/bank_route_7.rst`) is routed with
no violation and has taken its routed ECO, with useful skew, its IR ECO and
views. Its recorded sign-off run gives SIGNOFF OPEN: setup misses by 7.1 ps
and hold by 2.4 ps at SS, and the IR ECO's goal by 0.007% (0.257% against
0.25%), each on `signoff/pending`, and every other check passes. The scan
shift and the project's own checks pass on it (clock skew 60.0 ps).
The reworked top (`top_dp31`) reads TNS -1,968.0 ps at
detailed placement with 17 endpoints below the -42 ps target: four scan
output port paths before stitching, and 13 of the steering's free counts
(-78.0 ps) from the window limit register. The top of the mended RTL is
not yet routed, so the top's rows of `signoff/pending` below are still of
`top_t25`.

The last routed top is `top_t25` on `bank_r8` (`runs/top_route_5.rst`):
SIGNOFF OPEN on slack (setup -59.5 ps at SS from the L1 input
`l1_miss_ready`, hold -7.2 ps at FF at a lane input), electrical (slew at
449 pins up to 0.520 ns), clocks (clock pin slew 74.5 ps at TT behind one
clock-gate copy) and levels. Since that run, the top's sign-off IR is fed
at the bumps and both levels take power over a virus phase
(`runs/top_ir_2.rst`: 0.749% VDD at 136.9 mW on `top_t25`), flat timing
takes the port budgets as sign-off does and agrees with it on the top's own
paths (`runs/top_flat_timing_1.rst`), the shift mode holds the resets
released, and synthesis keeps the reset trees' branch registers apart. The
top's next pass, `top_t26` on `bank_r9`, is being built at commit f64654a
with the L1 pins and their buffers at a 9.9 um middle channel that keeps
its rows, clock-gate copies grouped by place, hold repaired 15 ps over its
target twice at global route, and the layer adjustments
(`runs/top_route_6.rst`, not routed at this commit).

The IR ECO (`make bank-ir-eco`, `make top-ir-eco`, `runs/ir_eco_1.rst`)
adds supply straps on free tracks of the routed databases and has its own
sign-off configurations (`signoff/nfb_bank.ir_eco.toml`,
`signoff/nfb_top.ir_eco.toml`). On `bank_r9` it cleared the partition's one
hot spot (0.310% to 0.244% VDD); on `top_t25` it lowered the peak from
0.749% to 0.680% VDD and added one hold endpoint at 0.0 ps at SS. Both are
estimates and both configurations are open on the levels' own misses.
`make` records each session's wall time and peak memory and overlaps the
top's floorplan and placement with the partition's route
(`runs/runtime_1.rst`); a whole `make signoff` has not been timed.
Every open item stands in `signoff/pending` with its figure.

The table below gives the targets of the specification against the measured
results, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane beats a cycle, broadcast, every placement of eight lanes on four nodes | at least 7.95 | 8.00 at each of 17 placements, every lane 1.00 (`runs/bench_faults_1.rst`) | bench `test=broadcast`, `fin_top`, e08f218 |
| Hit latency, uncontended | at most 11 cycles | 10 | bench `test=latency`, `fin_top`, e08f218 |
| Fill beats a cycle, workload | at least 0.95 | 0.981 | bench `test=workload`, `rework_top`, 3c6bd94 |
| Line and branch coverage of the RTL | at least 90% | 99.9%, 99.8% (one exclusion; one branch of the pool's second-slot update not reached) | `make coverage`, 3c6bd94 |
| Bank setup WNS at placement, slow | at least -42 ps | -3.7 ps at detailed placement, -10.6 ps after scan stitching | `bank_r12`, 494f2d2, `runs/bank_route_6.rst` |
| Top setup WNS at placement, slow | at least -42 ps | **-78.0 ps on the functional paths after the timing rework, 17 endpoints below -42 ps (13 free counts from the window limit register, 4 scan output port paths before stitching), TNS -1,968.0 ps** (`top_dp31`, `runs/top_place_5.rst`); after the request-path mends -205.7 ps with 927 endpoints below -42 ps (`top_dp27`, 494f2d2) | `top_dp31`, 3c6bd94; `top_dp27`, 494f2d2 |
| Bank setup / hold after routing | at least 0 | -14.2 ps / +0.4 ps at sign-off on the first routed ECO; -7.1 ps / +0.8 ps on the second ECO's own extraction | `bank_r13`, sign-off run at 7df8443; second ECO at 5399942, `runs/bank_route_7.rst` |
| Bank clock pin slew, TT | at most 60 ps | 32.3 ps | `bank_r9` sign-off run |
| Top setup / hold after routing | at least 0 | -59.5 ps / -7.2 ps | `top_t25` sign-off run; stages to route cc53bff, ECO and fill 5bb7f15 |
| Clock insertion / skew across the hierarchy, slow | at most 595 ps / 100 ps | 459.8 ps / 94.6 ps (72.3 ps at TT, 59.1 ps at FF) | `make top-clock-check` on `top_t25` with `bank_r8` |
| Top IR drop, routed | 1.9% | 0.749% VDD, 0.768% VSS at the bumps over the virus phase (fill phase 1.030% / 0.905%); 0.680% / 0.637% after the IR ECO; `ir.tcl` 1.41% / 1.49% at the 165 mW estimate (estimates) | `top_t25` with `bank_r8`, sign-off `ir` at 090319b, `runs/top_ir_2.rst`; `top_t25_ir_eco` at 00b7a15, `runs/ir_eco_1.rst` |
| Bank clock skew, slow | at most 80 ps | 60.0 ps (232.3 to 292.3 ps) | `make bank-clock-check` on `bank_r13`'s IR ECO, 5399942 |
| Bank cells (own) | about 26,000 | 26,332 at first synthesis | `runs/sizing.rst`, 8d1834f |
| Top cells (own) | about 18,000 | 41,422 at first synthesis | `runs/sizing.rst`, 76c1e7a |
| Bank utilization at floorplan | 54% | 54.6% on the frozen outline | `bank_r6`, a5defda |
| SLVT share, bank | at most 28% | 9.4% (utilization 58.7%) | `make bank-utilization-check` on `bank_r13`'s IR ECO, 5399942 |
| SLVT share, top | at most 28% | 6.4% (utilization 42.5% of the core) | `make top-utilization-check` on `top_t25` |
| Bank IR drop, routed | 0.5% | 0.257% (1.8 mV) after the IR ECO, against its goal of 0.25% (estimate) | `bank_r13` sign-off run at 5399942, `runs/bank_route_7.rst` |
| Power over the virus phase | estimate 130 to 170 mW | top 136.9 mW with partitions of 18.06 mW, about 156 mW with the fill path (estimates); `bank_r9` 18.10 mW | `top_t25` with `bank_r8` at 090319b, `runs/top_ir_2.rst`; `bank_r9` sign-off run |
| Top IR drop on the floorplan grid | 1.9% | 0.60% floorplan, 1.49% VDD and 1.57% VSS on the placed cells (estimate) | `runs/top_ir_1.rst`, placement of `top_dp15` on the grid of this commit |
| Top mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 | `rework_top`, `runs/mutants.rst`, 3c6bd94 |
| Bank mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | `rework_bank`, `runs/mutants.rst`, 3c6bd94 |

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
| `make bank-ir-eco`, `make top-ir-eco` | One level's IR ECO on its final database |
| `make handoff` | GDS, netlist, SPEF, LEF, Liberty per corner and SDC of both levels after their IR ECOs in `build/handoff` |
| `make signoff` | Rebuilds both levels, their IR ECOs and views, runs the sign-off command with each level's ECO configuration (`signoff/LEVEL.ir_eco.toml`) and the project's own checks on the ECO databases |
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

- The mended bank (`bank_r13`) misses setup by 7.1 ps at SS at
  `u_window/entry_valid[3]`, which the ECO's useful skew kept off for its
  hold slack, and hold by 2.4 ps at SS from the `fill_valid` port, which
  the ECO's hold repair does not read at that corner. Its IR ECO reads
  0.257% against its goal of 0.25% (`runs/bank_route_7.rst`).
- A router session on a routed level goes over the whole level however few
  nets change. With the wires of unchanged nets now kept through the
  incremental route's end, its first pass on `bank_r9`'s ECO left 1,547
  violations against 3,705, and the stage took 58 minutes with three
  threads. The top's ECO therefore changes no wire (`flow/nfb_top.eco.tcl`)
  and leaves its hold misses (-7.2 ps at FF on `top_t25`) to the next route.
  A session that routes the changed nets alone around held wires failed the
  sign-off routing and DRC checks on corner spacing, and is not in the flow.
- The ECO's detailed routing runs in sessions of its own. A session that
  stops at a pin without an access point (DRT-1231) is followed by a new one
  that routes that net again from its guides, up to `ECO_ROUTE_ATTEMPTS`
  (3). Kept wires that cross a global-routing cell edge inside a pin shape
  are dropped and routed again before the first session. Both ECOs of
  `bank_r13` dropped 25 such wires and routed in their first session with no
  violation.
- The IR ECO at the top moves hold by up to 0.5 ps through the new straps'
  coupling (one more endpoint at 0.0 ps at SS on `top_t25`), and M8 has no
  free track for straps (`runs/ir_eco_1.rst`).
- The partition's timing views carry no OCV derate on its own paths
  (`write_timing_model` ignores the derate), so the top's sign-off reads
  paths through partition pins optimistically: flat timing of `top_t25`
  reads 24 endpoints inside the partitions below zero at SS (-16.7 ps,
  behind the merged reset branch that synthesis now keeps apart) where
  sign-off reads none (`runs/top_flat_timing_1.rst`). Flat timing is the
  reference for those paths.
- The routed top (`top_t25`) misses setup by 59.5 ps at SS from the L1
  input `l1_miss_ready`, whose port drives 42.0 fF of wire (346 ps of slew)
  to its input buffer, slew at 449 pins at SS (up to 0.520 ns along the
  spine), clock pin slew 74.5 ps at TT behind one clock-gate copy whose
  registers spread over 53 x 120 um, and hold by 7.2 ps at FF. The fixes
  (L1 cells at their pins in the middle channel, gate copies grouped by
  place, repair margins at global route) are in `top_t26`, which is not yet
  routed. At its tree stage the L1 input's buffer stood at the pin, and the
  path's capture register was clocked 72 ps before the port budget's
  reference (`runs/top_route_6.rst`).
- The top's detailed route took 2 h 54 min in `top_t25`; with the partition
  and both sign-off runs, a rebuild from a clean checkout is estimated at
  7 h 25 min against the 6 hours it must take (`runs/runtime_1.rst`).
- The reworked top's free counts take the window limit's change in the
  cycle in which the configuration register changes, -78.0 ps at placement
  (`top_dp31`). Taken from registers a cycle later, the step would leave the
  counts' own arithmetic alone on the path; that change has not been made.
- Coverage does not reach the pool's second-slot update on a push to a
  list that already holds a second group (`nfb_pool.sv`, line 618), and the
  mutant of slot 13's list link survives (`runs/mutants.rst`). No bench run
  is known to build a pool list of three groups.
