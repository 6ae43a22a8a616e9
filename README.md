# Georgina-NFB

Georgina-NFB is the node fetch and broadcast network of a GPU ray core. It sits
between the core's eight intersection lanes and its L1, holds 512 recently used
BVH nodes in four banks, merges lane requests for the same node and broadcasts
each node to every lane that asked for it. It is built in ASAP7 for 1.2 GHz at
the slow corner as one top level (`nfb_top`) and one hardened partition
(`nfb_bank`) placed four times.

![Routed node store bank](runs/nfb_bank_route_r14.png)

![Routed top level top_t25, of the RTL before the request-path mends, partitions as abstracts](runs/nfb_top_route_t25.png)

The specification is in `doc/` (start at `doc/specification.rst`), the port
and register description in `doc/interface.rst`, and the run records in
`runs/`.

## Status

The design is **not signed off**. The partition of the flow at this commit
has not been routed, and the top of the current RTL has reached its clock
tree and is not routed.
The RTL was frozen at commit 258aa3a:
from there on an RTL change needs a reason from a run's report, a review
finding or a failing test, named in its commit. The block outline is
600 x 240 um, with the four partitions frozen at 119.66 x 104.76 um in a row
along its north edge.

Since the last routed top, the request path was mended for the faults on
legal input listed in the Design Review (section 5), the top was reworked
for timing without adding a cycle to any rule (`runs/top_place_5.rst`), and
admission stops at 56 counted groups, so that a replayed list head that
comes back as a miss group always finds a slot at every window limit
(Specification, section 3.1, `runs/bench_faults_2.rst`). All bench runs
pass at both levels at cfcf6f4, and both levels meet their mutant bars
(`runs/mutants.rst`).

The last routed partition, `bank_r16` (346be12,
`runs/bank_route_10.rst`), fails its sign-off checks on setup (-23.3 ps at
SS from `fill_valid` into `u_fill_write/fill_seen`), on hold (-0.65 ps at
FF behind a skew cell of the ECO) and on the IR ECO's goal (0.299% at the
SRAM clock buffer `clkbuf_sram_0` against 0.25%, estimate); its whole sign-off run did not
end. The flow since then (`runs/bank_route_11.rst`)
reserves straps beside the tag SRAMs, draws port registers left more than
30 um from their pins towards them, and gives the ECO skew cells on port
registers, a 6 ps hold margin and a second round on its routed result.
That ECO, tried on `bank_r16`'s routed database, reads setup -15.1 ps at
SS on lane inputs and hold +3.2 ps at every corner at sign-off. The run of
this commit's flow, `bank_r17`, reads -9.6 ps at SS after scan stitching
(-40.4 ps on `bank_r16`) and was in its tree stage's repair (-97.4 ps
before it) when this was written. The last partition
that signed off, `bank_r14_eco2` (736b909, `runs/bank_route_8.rst`), was
not reproduced by a rebuild with the same scripts (`runs/bank_route_9.rst`).

The top of the current RTL (`top_dp35`, 703b1a9, `runs/top_place_7.rst`)
meets the placement target on every functional endpoint (worst -37.7 ps
against -42 ps), once the placement's repair sets apart the scan port paths
that stitching replaces. Its tree stage (`top_cts35`,
`runs/top_route_8.rst`), with the miss port's read pointers off the clock
gates, reads setup -72.9 ps at SS after repair and hold +5.3 ps at FF: the
steering's free counts and stall registers at -46 to -71 ps, the pool at
-40 ps and the miss port at -35 ps. Its route, ECOs and sign-off have not
run, so the top's rows of `signoff/pending` are still those of the last
routed top.

The last routed top is `top_t25` on `bank_r8` (`runs/top_route_5.rst`,
5bb7f15), of the RTL before the request-path mends. It signs off OPEN on
slack (setup -59.5 ps at SS from the L1 input `l1_miss_ready`, hold
-7.2 ps at FF at a lane input), electrical (slew at 449 pins up to
0.520 ns), clocks (clock pin slew 74.5 ps at TT behind one clock-gate copy)
and levels. Every figure of the top in the table below that names
`top_t25` is of that layout. Its fixes (L1 cells at their pins, clock-gate
copies grouped by place, hold repair margins at global route) are in the
flow (`runs/top_route_6.rst`) and have not been routed.

The IR ECO (`make bank-ir-eco`, `make top-ir-eco`, `runs/ir_eco_1.rst`)
adds supply straps on free tracks of the routed databases and has its own
sign-off configurations (`signoff/nfb_bank.ir_eco.toml`,
`signoff/nfb_top.ir_eco.toml`). `make` records each session's wall time and
peak memory and overlaps the top's floorplan and placement with the
partition's route (`runs/runtime_1.rst`); a whole `make signoff` has not
run to the end. Every open item stands in `signoff/pending` with its
figure.

The table below gives the targets of the specification against the measured
results, with the run and commit of each figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane beats a cycle, broadcast, every placement of eight lanes on four nodes | at least 7.95 | 8.000 at each of 17 placements in both offer modes, every lane 1.00 (`runs/bench_faults_2.rst`) | bench `test=broadcast`, `top_fn`, 8484323 |
| Hit latency, uncontended | at most 11 cycles | 10 | bench `test=latency`, `top_fn`, 8484323 |
| Fill beats a cycle, workload | at least 0.95 | 0.984 | bench `test=workload`, `top_fn`, 8484323 |
| Line and branch coverage of the RTL | at least 90% | 99.9%, 99.8% (one exclusion; one branch of the pool's second-slot update not reached) | `make coverage`, cfcf6f4 |
| Bank setup WNS at placement, slow | at least -42 ps | -3.7 ps at detailed placement, -10.6 ps after scan stitching | `bank_r12`, 494f2d2, `runs/bank_route_6.rst` |
| Top setup WNS at placement, slow | at least -42 ps | -37.7 ps on the functional paths; 5 endpoints below -42 ps, all scan port paths before stitching (-264.8 ps at `scan_out[7]`) | `top_dp35`, 703b1a9, `runs/top_place_7.rst` |
| Bank setup / hold after routing | at least 0 | -23.3 ps at SS, hold -0.65 ps at FF, after the IR ECO | `bank_r16` sign-off checks slack, power, IR and goals at 346be12, `runs/bank_route_10.rst` |
| Bank clock pin slew, TT | at most 60 ps | 31.6 ps | `bank_r14` sign-off run, 736b909 |
| Top setup / hold after routing | at least 0 | -59.5 ps / -7.2 ps | `top_t25` sign-off run; stages to route cc53bff, ECO and fill 5bb7f15 |
| Clock insertion / skew across the hierarchy, slow | at most 595 ps / 100 ps | 459.8 ps / 94.6 ps (72.3 ps at TT, 59.1 ps at FF) | `make top-clock-check` on `top_t25` with `bank_r8` |
| Top IR drop, routed | 1.9% | 0.749% VDD, 0.768% VSS at the bumps over the virus phase (fill phase 1.030% / 0.905%); 0.680% / 0.637% after the IR ECO; `ir.tcl` 1.41% / 1.49% at the 165 mW estimate (estimates) | `top_t25` with `bank_r8`, sign-off `ir` at 090319b, `runs/top_ir_2.rst`; `top_t25_ir_eco` at 00b7a15, `runs/ir_eco_1.rst` |
| Bank clock skew, slow | at most 80 ps | 60.0 ps (232.3 to 292.4 ps) | `make bank-clock-check` on `bank_r14`'s IR ECO, 736b909 |
| Bank cells (own) | about 26,000 | 26,332 at first synthesis | `runs/sizing.rst`, 8d1834f |
| Top cells (own) | about 18,000 | 41,422 at first synthesis | `runs/sizing.rst`, 76c1e7a |
| Bank utilization at floorplan | 54% | 54.6% on the frozen outline | `bank_r6`, a5defda |
| SLVT share, bank | at most 28% | 9.1% (utilization 58.7%) | `make bank-utilization-check` on `bank_r14`'s IR ECO, 736b909 |
| SLVT share, top | at most 28% | 6.4% (utilization 42.5% of the core) | `make top-utilization-check` on `top_t25` |
| Bank IR drop, routed | 0.5% | 0.299% VSS at `clkbuf_sram_0`, 0.184% VDD, after the IR ECO, against its goal of 0.25% (estimates) | `bank_r16` sign-off checks at 346be12, `runs/bank_route_10.rst` |
| Power over the virus phase | estimate 130 to 170 mW | top 136.9 mW with partitions of 18.06 mW, about 156 mW with the fill path (estimates); `bank_r14` 18.72 mW | `top_t25` with `bank_r8` at 090319b, `runs/top_ir_2.rst`; `bank_r14` sign-off run, 736b909 |
| Top IR drop on the floorplan grid | 1.9% | 0.60% floorplan, 1.49% VDD and 1.57% VSS on the placed cells (estimate) | `runs/top_ir_1.rst`, placement of `top_dp15` on the grid of this commit |
| Top mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 | `top_fn2`, `runs/mutants.rst`, cfcf6f4 |
| Bank mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | `bank_fn2`, `runs/mutants.rst`, cfcf6f4 |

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

The sign-off itself is the installed `signoff` command, a tool the project
needs and not part of the repository. `make signoff` runs it on each level's
IR ECO database, with `signoff/nfb_bank.ir_eco.toml` and then
`signoff/nfb_top.ir_eco.toml`, followed by the scan shift through every chain
and the project's own checks on the same databases: the four-state reset
simulation, clock insertion and skew, flat timing across the hierarchy and
utilization with the SLVT share. `signoff/nfb_bank.toml` and
`signoff/nfb_top.toml` serve `make ci` (sources, bench and mutants).

`build/` holds every generated file and is never committed.

## Open items

- The top of the current RTL has reached its tree stage (`top_cts35`,
  setup -72.9 ps at SS, `runs/top_route_8.rst`), and its route, ECOs, IR
  ECO and sign-off have not run, so `make signoff` has never run to the end
  and the top's pending rows are of `top_t25`. The steering's free counts
  and stall registers lose 30 to 35 ps from placement to the tree stage,
  where the pool's launch registers are clocked up to 102.5 ps after them
  through a trunk delay buffer and a long tap wire; that tree is the next
  item before the top is routed. The placement at 391dad3
  repairs in two calls (-19.0 ps in a trial on `top_dp35`); no placement
  has run with it.
- Port paths of the partition have a narrow window between setup at SS
  and hold at FF: a port's budget is read against the register nearest
  the mean clock arrival, and the derates take about a tenth of the clock
  latency from both checks. The ECO of this flow, tried on `bank_r16`'s
  routed database, still misses setup on lane inputs (`req_node` into
  `u_input/lane_node`, -15.1 ps at SS, 36 endpoints), whose registers
  took no skew cell: their own paths into the window had 3.9 to 5.7 ps of
  setup slack against the 25 ps that a cell needs, or the cell limit of 48
  was reached (`runs/bank_route_11.rst`).
- The ECO reads the port budgets against one reference register for its
  three corners, where sign-off times each corner in a session of its own
  against the register nearest that corner's mean. On the trial above the
  two read -15.3 ps and -15.1 ps; read with two corners and the
  constraints taken before extraction, the same database read -7.0 ps.
- The partition's IR peak on `bank_r16` is the SRAM clock buffer
  `clkbuf_sram_0` beside the west tag SRAM (0.299% on VSS after the IR
  ECO, against its goal of 0.25%). The straps that this flow reserves
  beside the tag SRAMs have not been through a routed IR analysis.
- The clock trees of `bank_r17a` and `bank_r17` got six and four delay
  buffers from the builder's latency balancing, where `bank_r16`'s got
  one, and their clock-gate enable paths started the tree stage's repair
  at -120.8 and -97.4 ps (-57.9 ps on `bank_r16`); the cause was not found
  (`runs/bank_route_11.rst`).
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
  are dropped and routed again before the first session. The ECOs of
  `bank_r14` dropped 25 and 26 such wires and routed in their first session
  with no violation.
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
- Coverage does not reach the pool's second-slot update on a push in the
  cycle of a pop from a list of two groups (`nfb_pool.sv`, line 618).
- The partition's port registers' clock skew reads 40.5 ps at SS against
  its limit of 41.65 ps on `bank_r14`, a margin of 1.2 ps (34.0 ps on
  `bank_r15_eco2`). The ECO's skew cells on port registers keep them
  within 36 ps of the mean at every corner; the trial on `bank_r16` passed
  sign-off's clocks check.
