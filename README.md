# Mullion-FDE

Mullion-FDE is the BRISK keypoint detector and descriptor engine of a robot-SLAM
vision SoC, hardened as one flat ASAP7 macro (`mullion_fde`) for 1.0 GHz. Pixels
of one camera frame enter on a 32-bit AXI4-Stream port at the west end of a 4:1
strip. The engine builds six pyramid layers, scores every layer pixel with a
9-of-16 segment test, keeps 3x3x3 maxima refined to 1/16 pixel and 1/16 octave,
and sends a 512-bit rotated BRISK descriptor for each keypoint on a 128-bit
AXI4-Stream port at the east end. Ten 256x256 SRAMs hold 17 image rows and 3
score rows of every layer. Configuration and counters sit behind APB4 on their
own clock.

![Placed cells by unit](runs/images/placed_units.png)

The picture shows the routed database of run 19, cells coloured by unit (red `pix_in`,
orange `pyramid`, yellow `linebuf`, green `detect`, teal `nms`, blue `xscale`,
purple `desc`, magenta `kp_out`, brown `regs`, macros black). The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

The design is not signed off. No database since run 19 has been routed to
the end, so every figure from routing onwards in the table below is still
run 19's (commit 2f101ce, RTL 95f5d55, a detailed route of one iteration).
Rows that name a later run give that run's figure.

The RTL of this commit is that of commit 7bae3b4: the repairs of commit
429d939 and copies of the wide select registers of run 32's failing setup
paths. Since commit 0cc4677 the placement stage drops the port regions, whose
repacking by the tree stage's legalization had filled both ends of the east
band in run 32. Since commit 82bffc5 the tree stage balances its branches at
SS and FF together, and the tree's repair gives each scan hop that misses
hold delay cells of its own in front of its SI pin, and leaves the scan
flops' D pins out of the shift-mode hold pass (`runs/35_two_corner_tree.rst`).

Run 34 lays out the RTL of commit 7bae3b4 with the flow of commit 0cc4677
(`runs/34_register_copies.rst`). Its detailed route on 12 threads had
reached 38 violations by the router's count after 29 iterations, most of
them in one spot above the middle of the macro block, and was still
running. Run 36 lays out the same RTL with the flow of commit 9b96d99,
whose placement times on a wire estimate fitted to the global route; it
was in its global route stage (`runs/35_two_corner_tree.rst`). No route of
this RTL has ended yet.

Timing does not close yet. The tree is about 830 ps deep at SS, and the 5%
derates on that depth cost about 80 ps of setup at SS and 50 ps of hold at
FF between units. In run 34 the tree's repair ended at -229.1 ps, -33.1 ns,
because its shift-mode hold pass put delay cells on functional paths. The
repair of commit 82bffc5, tried on run 34's tree, ends at -66.9 ps,
-3.42 ns, with -20.8 ps of hold at FF left on D pins where a delay cell
would break setup. After the repair on its global-route wires run 34 stands
at -118.5 ps, -21.2 ns with 5.0 ps of hold. Run 36, on the fitted wire
estimate, ends its tree's repair at -189.6 ps, -53.9 ns with 2.2 ps of
hold; the old estimate had given run 34's worst global-route paths 54 ps
more slack each than the route's own wires. On its extracted clock wires
run 36 reads -95.1 ps, -0.34 ns with -119.6 ps of hold at FF, against
-179.8 ps, -3.80 ns and -105.0 ps for run 34 at the same point.

`make ci` passed on commit fbe9f90 in 40.9 minutes (bench 16 of 16 items,
mutants 26 of 30 and 18 of 20 with the survivors of `tb/MUTANTS.rst`,
coverage 99.3% of lines and 98.4% of branches). The bench runs took 78 s in
all on a loaded machine, over the 40 s that `signoff` notes. The commits
after it change documents, `flow/path_split.py` (whose `make
path_split_bad` passes on its own), the flow from the tree stage on, and
the wire estimate of every stage. `make ci` runs the flow through global
placement only; on run 36's `place_global.odb`, made with the new
estimate, `make check_floorplan` and `signoff run --early` pass.

The table below gives every target against its latest measured figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, no negative slack | run 36 (RTL 7bae3b4, wire estimate fitted to the global route): -220.1 ps, -45.5 ns after placement; -189.6 ps, -53.9 ns after the tree and its repair. Repair of commit 82bffc5 on run 34's tree (old estimate): -66.9 ps, -3.42 ns. Run 34 (RTL 7bae3b4): -173.1 ps, -0.33 ns after placement (one `xscale` scorer path; the next at -30.1 ps); -229.1 ps, -33.1 ns after the tree and its repair (estimated parasitics); -179.8 ps, -3.80 ns on the extracted clock wires; -118.5 ps, -21.2 ns after the repair on the global-route wires. Run 33 (RTL 429d939): -13.0 ps, -0.03 ns on the extracted clock wires with the signal nets on placement estimates, -292.7 ps, -263.6 ns on the global-route wires before their repair. Run 32: -211.5 ps, -91.7 ns after the repair on the global-route wires. Sign-off, run 19: -529.8 ps at SS, -367.5 ps at TT, -302.9 ps at FF | runs 32 to 36 flow reports; run 19 full `signoff run` |
| Hold at FF | no negative slack | run 36: 2.2 ps after the tree and its repair (5,282 scan hop cells, none from the shift-mode pass on D pins); run 34: 5.0 ps after the repair on the global-route wires; 5.3 ps after the tree and its repair, with 842 hold buffers, 809 of them from the shift-mode pass on functional paths; run 33: -110.4 ps on the extracted clock wires. Sign-off, run 19: -176.3 ps | runs 33, 34 and 36 flow reports; run 19 |
| Clock tree | SRAM branch 40 ps early at FF (plan); port registers within 30 ps of the mean (plan), 50 ps (sign-off); clock slew 60 ps | run 33 on the extracted clock wires: skew 242.0 ps at SS and 148.5 ps at FF, SRAMs 19.1 to 69.4 ps early at FF (three banks short of 40 ps), 8 of 407 port registers over 50 ps at SS (worst 96.6 ps, `m_axis_tlast`), before the ECO's clock moves. Run 32 on the extracted clock wires: skew 210.1 ps at SS and 132.8 ps at FF, SRAMs 33.5 to 67.3 ps early at FF (banks 0 and 5 short of 40 ps), 16 of 407 port registers over 50 ps at SS (worst 85.2 ps, the `kp_out` output registers). The ECO's clock moves (`flow/clock_eco.tcl`), tried on that database: SRAMs 47.1 to 67.3 ps early at FF, port registers at most 43.4 ps at SS and 25.7 ps at FF, so the plan's 30 ps is still missed. Sign-off, run 19: port skew 94.0 ps, clock slew 540.6 ps at TT | runs 32 and 33 flow clock reports, run 32 ECO trial |
| Steady-state rate | at least 492 (limits), 504 (plan) c0 pixels per 1000 cycles | 516 | `throughput` run, `make bench` |
| Frame drain | within the frame budget | 8,285 cycles | `throughput` run |
| Projected 1280x800 frame | at most 2,083,333 cycles | 1,992,801 | formula of the limits |
| Held c0 row | at most 2,539 cycles on average (504 pixels per 1000 cycles at 1280 wide) | 2,528 on average, 2,531 at most, from a held row's first beat to the next row's first beat | `row_period` run |
| Cells, statement of work | about 50,000 placed | miss: 174,375 placed after the tree (run 19), 3.5 times the figure | run 19 repaired tree |
| Cells, planned size | about 150,000 synthesized at `LANES` = 128 (`cells` setting); sign-off allows 1.5 times it, 225,000 | 146,219 synthesized (161,650 with buffers and ties), 174,375 placed after the tree | `signoff` size check, run 19 repaired tree |
| Outline | 4:1 rectangle at 54% | core 626.40 x 156.60 um, fixed at RTL freeze; cells, macros and taps 51.8% of the core after synthesis (run 32) | floorplan stage |
| SLVT cells | at most 32% | 16.4% (28,549 of 174,375) | `make cells_clocks_check`, run 19 final |
| Gated flops | at least 90% | 92.3% (26,625 of 28,833) | `make cells_clocks_check`, run 19 final |
| Bench | every run passes, 40 s in all | 16 of 16 items, 78 s on a loaded machine | `make ci`, commit fbe9f90 |
| Gate-level runs | every run from every start | 24 of 24 on run 34's synthesized and global-routed netlists (RTL 7bae3b4, before the ECO); 24 of 24 on the run 19 netlists | `signoff run --only gatesim`, run 34 global route; run 19 |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20) | `make ci`, commit fbe9f90 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | `make ci`, commit fbe9f90 |
| Crossings | every crossing listed and of its scheme | 8 of 8 on run 34's global-routed database (RTL 7bae3b4); 8 of 8 on the run 19 repaired tree | `signoff run --only crossings`, run 34 global route; run 19 |
| Reset from X | no control output unknown after reset | pass on the run 19 final netlist | `make reset_check` |
| Scan shift | every chain shifts | pass on the run 19 final netlist (15 chains of 1,892 or 1,893 flops, one of 450) | `make scan_check` |
| Global route | no overflow | runs 32 to 34: none, with the clock nets on their own guides | runs 32 to 34 |
| Routing | no violation | run 34: 38 router violations after 29 iterations of its detailed route (103,305 after the first, 6,196 after the fourth, 273 after the fifteenth, 204 of those in one spot of about 15 by 10 um above the middle of the macro block), still running; run 33: 101,651 router violations after the first iteration (stopped). Run 32, part 1 of the detailed route: 119,226 router violations after the first iteration, 53,020 after the second, 49,970 after the third (36,208 markers), where the part ends; from it, 24,328 and 21,925 markers after the next two repair iterations, 19,733 of them in the two ends of the east port band; run 30: 158,942 after two (stopped). Sign-off, run 19: 12,625 shorts, 41 of 45 rule items over | runs 30, 33 and 34; run 19 full `signoff run` |
| DRC | every judged rule clean | 19 of 22 rules fail on 218 of 1,088 windows (M4 bends 1,436, M4 spacing 1,162 and 971) | run 19, full `signoff run` |
| LVS | no short or open | 4,161 shorts, VDD to VSS among them | run 19, full `signoff run` |
| Static drop | as the limits | pass, with ideal supplies on the M7 pin shapes | run 19, full `signoff run` |
| Power | | 90.634 mW at TT on the full-load workload, 58.27 mW of it in the macros | run 19, full `signoff run` |
| Power ratios (own check) | standard-cell power with no frame at most 15%, at one camera's rate at most 40% of full load, each over at most 50,000 cycles | camera, fail: 53.7% (20.57 of 38.30 mW of cells over 40,960 cycles of c0 rows 20 to 23; the clock buffers outside the unit subtrees 6.55 mW, against 7.88 mW at full load). No frame: 10.1% (3.86 mW over 50,000 cycles). Both on run 32's database after iteration 4 of its detailed route (21,925 markers), not yet on a finished route | run 32 `drt_iter4.odb`, three `signoff run --only power` and `scripts/checks/power_ratios.py` |

Open, besides the figures above:

- A detailed route to no violations, the ECO stage and a full `signoff
  run` on the RTL of commit 7bae3b4. Run 34's route had 38 violations
  left after 29 iterations, most in one spot above the middle of the macro
  block whose markers mostly name `linebuf` read return chain nets. The
  route stage keeps a database after each iteration, so that it can go on
  from the last. Run 36 was in its global route.
- Setup on the route. Until commit 9b96d99 the placement estimate gave run
  34's worst global-route paths 54 ps more slack each than the route's
  own wires, so placement and the tree's repair optimised against the
  wrong wires. Run 36 is the first run on the fitted estimate; whether it
  ends better at the global route is open. No extraction of a detailed
  route of this RTL has been read.
- Hold against setup. The tree is about 830 ps deep, since the tree
  builder pads every gated subtree to the deepest one with chains of delay
  buffers (310 for `clk`, up to 26 on one register's path), and the 5%
  derates on that depth open 80 ps of setup and 50 ps of hold between
  units. The repair of commit 82bffc5 leaves -20.8 ps of hold at FF on run
  34's tree, on D pins whose setup has no room for a delay cell
  (`runs/35_two_corner_tree.rst`). A shallower tree is open.
- Paths from the top level into `kp_out`, the worst from `m_axis_tready`
  (400 ps outside delay) to the `m_axis_tdata` and `m_axis_tvalid`
  registers: 34 fail, by up to 60.7 ps, after the tree's repair of commit
  82bffc5 on run 34's tree (placement estimates).
- The `pyramid` `fetch_index_q` path into bank 9's write data: its wide
  net is the score write select of banks 7 to 9, logic on this cycle's read
  requests, which a register copy does not shorten.
- Port register skew within the plan's 30 ps: the free-running `u_pix_in`
  port registers lie 29 to 39 ps after the mean at SS on run 32's tree.
- The camera power ratio (53.7% of full load, at most 40%), and both
  ratios again on a finished route.
- The bench's weaknesses: the `pauses` test uses two pause patterns known
  to drop on the earlier RTL, not a sweep; the row guard's hold of the c1
  writer for a d0 candidate is reached by no run and not shown to be
  unreachable, while the other holds for a finer candidate cannot be
  reached (design review, case R2); the core-reset flag's second stage (a
  reset during the previous acknowledge) shows at the ports only through
  STATUS[1] and the error response, which no test checks; a probe saw the
  d0 writer's wait timer for a c1 candidate run (1,422 and 2,440 cycles in
  the `dense` and `drop_window` runs) while the pyramid was not asking to
  write d0, so a candidate may be dropped with no writer held, which no
  test has yet shown or ruled out; the `power_camera` frame drops late candidates at one camera's
  rate (35 of the model's 1,109 records leave the engine, against 95 at
  full load); finding A9 stays in the RTL.
- A waiting candidate or keypoint keeps the clock gates of `nms`, `xscale`,
  `desc` and `kp_out` open, so they run through most of the camera window.

## Own checks

`signoff` judges the design. The project's own scripts in `scripts/checks/`
cover only what it does not measure: a scan shift simulation through all 16
chains, a four-state reset simulation of the final netlist, the SLVT and
gated-flop shares, clock insertion, skew and the SRAM clock offset, and the
two power ratios from three `signoff` power runs. `make own_checks` runs
them on `build/flow`, and `make own_checks_bad` shows each of them failing on
a bad input. `make sram_offset_bad` runs the SRAM offset check on a
database and then on a copy with one branch moved late; it was seen to fail
on that copy (run 30). The check treats a database whose signal nets carry
no wires as unrouted and times it on placement estimates, the clock too.
`make sram_gate_trial` runs the tree stage on a copy of the stitched
database with a clock gate in front of every macro; it passes since commit
551950d (run 30). `scripts/check_floorplan.py` holds the placed design to
the floorplan and scan targets.

## Tools

The project needs the tools of the build machine: `signoff` (the sign-off
command, which judges every check), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` (synthesis only), Yosys with `read_slang`, Verilator 5, KLayout,
Python 3 with NumPy, and the ASAP7 kit of the flow.

## Commands

The test command is `make ci`. `.ci/run` calls it.

| Command | What it does |
|---|---|
| `make ci` | model checks, `signoff run --only lock,design,bench,mutants,coverage`, synthesis to global placement (which stops on a macro outside the core, off the site grid or overlapping another, on an open supply pin, or on a break in either grid), `signoff run --early` on the placed database, floorplan check, `make placement_checks_bad` and `make path_split_bad` |
| `make placement_checks_bad` | the macro and supply checks of the placement stages on three broken copies of `place_global.odb` (a macro off the site grid, two macros overlapping, the VDD rule and one macro's VDD pin removed), each of which must fail |
| `make bench` | the `signoff` bench, mutant and coverage checks alone |
| `make place` | synthesis, floorplan, scan swap, global placement, bank registers at their macro pins with a second global placement, repair and detailed placement |
| `make cts` | scan stitching by placement into 16 chains, clock tree with the early SRAM branch, long clock nets split under buffers near their loads (`cts_split.odb`), repair at SS and FF |
| `make route` | clock nets routed alone first, globally with the leaves on M4 to M7 and then in detail (`clock_routed.odb` and its extracted SPEF); global route of the signal nets with no overflow, the clock nets held on their own guides (`ROUTE_OVERFLOW=1` lets the overflow of ten iterations through, for measurements only), and repair on its wires (the nets over a limit, then setup without buffer removal and hold, timed on the route's parasitics and the extracted clock wires read back from one merged SPEF, with the cells on clock nets held in place; the changed nets are routed once, and the stage fails if a clock net has no guides); detailed route of clock and signal nets together to no violations (`DROUTE_END_ITER`, default 63, counted from 0; a marker report after each iteration) and fill (`routed.odb`), from `DROUTE_FROM` (default `global_routed.odb`), then the ECO stage (`final.odb`, `final.def`): the clock moves of `flow/clock_eco.tcl`, repair on extracted wires and a reroute of the changed nets (`ECO_REPAIR=1`, the default) |
| `make route_part DROUTE_PART=N` | a part of the detailed route, from `DROUTE_FROM` to iteration `DROUTE_PART_ITER` (default 2), into `routed_partN.odb`; the next part and `make route` start from it with `DROUTE_FROM`, and the router keeps the wires it finds. At run 32's size one iteration takes 32 to 65 minutes on 14 threads. Every route, a part or the whole, also writes its database after each iteration into `build/flow/droute_iter/STAGE/drt_iterN.odb`, so that a route stopped before its end goes on from its last finished iteration as `DROUTE_FROM` |
| `make path_split` | the failing setup endpoints of `SPLIT_DB` at SS (default `global_routed.odb`, with `SPLIT_SPEF` its SS parasitics), each slack split into the data path and the clock skew, with the slack at zero skew, by pair of units (`build/flow/path_split.txt`); `make path_split_bad` (in `make ci`) shows it stopping on a cut-off path and splitting a path from an input port |
| `make gds` | `build/flow/final.gds`, streamed by KLayout |
| `make trial_route FLOW_BUILD=...` | a bounded route with overflow allowed, and its GDS, from a `cts_repaired.odb` in that folder; a measurement, never a release |
| `make final_timing` | routed timing at SS and FF |
| `make timing` | placed timing at the slow corner into `build/flow/timing.rpt` |
| `make unit_map` | the layout picture by unit from `MAP_DB` |
| `make cases` | regenerates the test cases from the reference model |
| `make signoff` | the GDS, the views, the full sign-off run, then the own checks |
| `make views` | hand-off views from the final database into `build/flow/views/` (LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode, GDS) |
| `make rebuilt` | the committed views against those just built (`signoff` rebuilt check) |
| `make ir_sources`, `make ir` | feed points where the chip's M8 pairs cross the M7 pins, and static drop at them |
| `make bench_bad` | the `row_period` run on `row_period_narrow`, which must fail |
| `make enable_shares` | the share of edges at which each coarse clock gate is open in the three power windows, from the bench with a probe bound to the enable flops (after `make bench`) |
| `make clock_probe` | clock figures of a repaired tree on estimates and on a route of the clock nets alone |
| `make probe_route` | congestion of `PROBE_ROUTE_ODB` (default `placed.odb`): a global route of three iterations with overflow allowed, its table and a picture of the congested gcells |

Each stage is redone when the content of its inputs or its command changes. The command holds `THREADS`, so a build folder is reused only at the thread count that made it. The detailed route and the ECO take `ROUTE_THREADS` (default `THREADS`).

`build/` holds every generated file and is never committed. Runs are recorded
in `runs/`.
