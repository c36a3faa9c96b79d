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

The design is not signed off. The RTL is frozen at commit 95f5d55: later RTL
changes need a reason from a report, a review or a failing test. The
sign-off figures in the table below come from run 19 (commit 2f101ce, RTL
95f5d55) unless a row says otherwise. No later RTL has been routed in
detail.

Since run 19 these RTL changes have landed, each with its report (plan
sections 4.2, 4.4 and 6.1, review findings A1 to A8):

- Each reader's word returns along the macros in chains of 32-bit slices to
  a tap register in the middle of the strip (read latency 5, 6 for the
  pyramid), for run 19's congestion and run 20's read-return paths.
- The detector loads each word into a column shift register in place of a
  32-to-1 select, and the `nms` lane select, the `xscale` fetch rotation and
  the queue-head choices of `xscale` and `desc` are registered a cycle
  earlier (run 20 path classes).
- Coarse clock gates stop the frame-only units with no frame, and every
  SRAM is clocked through its own gate. Inside a frame every coarse gate but
  that of `linebuf` follows its own unit's work (finding A2).
- Run 24 path classes: `xscale` settles its keypoint test a cycle ahead,
  `desc` smooths in two-input adds and selects the orientation magnitudes,
  and the segment test picks each pair minimum by comparing circle pixels.
- Run 26 path classes: the row guard steps each layer's write progress from
  its own registers, and `xscale` registers the divider's operands a cycle
  ahead. These are in run 27.
- Run 27 path classes, placed and globally routed in run 28: parallel
  reset copies of the same latency for each bank, the row guard and each
  pyramid target, and the row guard's stamp select in two cycles. A guard now releases one cycle later,
  and `desc` and `xscale` wait one more edge for a drop.

`make bench` passes on the RTL of this commit (16 of 16 bench items, 12 runs
with `idle_gap` after `cap`, coverage 98.7% of lines and 97.9% of branches,
mutants 26 of 30 and 18 of 20). A thirteenth run, `stalls` on the
`drop_window` case, is an extra bench entry that aims at finding A9; it
passes, and the candidates that the finding loses do not show at the ports. Throughput stays at 516 pixels per 1000
cycles with a drain of 8,285 cycles. In the `row_period` run the keypoint
port is stalled, so that a keypoint is pending in every c0 row of a 1280x40
frame and the row guard holds each row for its window. At the pixel port such
a row takes 2,528 cycles on average and 2,531 at most, from its first beat to
the next row's first beat (`FIGURE held_row_cycles`), and TREADY is low for
2,208 to 2,211 of them. The run fails when the average exceeds 2,539 cycles,
the time of a 1280-pixel row at 504 pixels per 1000 cycles.

Run 27 placed the design without the reader fence that had packed the band
above the macros (run 26): -52.4 ps and -2.64 ns at SS on placement
estimates. Run 28 took the RTL of run 27's path classes through placement
(-40.5 ps, -2.93 ns), the tree, the clock split stage (worst clock pin
48.6 ps, from 180.3 ps) and the repair after the tree (-235.9 ps, -21.7 ns,
hold -12.3 ps), and then through the route stage's global route and its
repair. Three causes that had kept the route stage from finishing since run
17 are found and fixed:

- The layer adjustments (0.35 on M2, 0.25 above) made the overflow: 1,408
  on run 28's tree against none at 0.2 and 0.1, with 14% less wire and
  4.4 minutes of routing.
- The router restarts its overflow iterations for each clock net whose rule
  it drops, the trunk too; the rule now comes off every net before the
  global route.
- A repair on global-route parasitics reroutes the changed nets at every
  parasitic update, which stalled runs 17, 18 and 27. The stage now repairs
  only the nets over a limit, on the route's parasitics read back from
  SPEF, and routes the changed nets once.

On the repaired global route of run 28 (no overflow) the design read
-143.7 ps (-60.1 ns) of setup and -111.0 ps of hold, with 303.8 ps of clock
skew at SS against 211.7 ps estimated after the tree. The router gives the
clock layer range only to clock nets that drive no register, so every leaf
net took the signal layers, mostly M2 and M3, while the tree was balanced
for M5. The route stage of `make route` therefore routes the clock nets
alone first, globally with the leaves on M4 to M7 and then in detail
(`flow/route_clocks.tcl`, run 29), and routes the signal nets around their
wires. It times the route on one SPEF per corner that merges the route's
estimate with the extracted clock wires, since OpenSTA keeps only the last
SPEF read for a corner.

Run 30 (`runs/30_clock_kept.rst`) is `make route` with these stages from
run 28's repaired tree. The end of the router's incremental mode had
destroyed the clock wires in run 29 (131 of 3,357 kept); the stage now
detaches them while the mode ends, keeps the cells on clock nets in place
through the repair, and checks that every routed clock net still has its
wires (3,344 of 3,344 in run 30). The setup repair runs without buffer
removal, which had stopped the router (GRT-0013). On the repaired global
route run 30 reads -156.9 ps (-40.9 ns) of setup, -8.7 ps of hold and
234.8 ps of clock skew at SS, with no overflow. Its first detailed-route
iteration took 54 minutes and left 258,496 violations, as run 29's did
(277,028), against 113,637 in run 28, where the clock was routed with the
signal nets. The extra shorts lie on M2, M4 and M6, the layers of the clock
wires and their pin connections; the cause is open. No later database has
been routed to the end, so every sign-off figure is still run 19's.
`.ci/run` with an empty HOME passed on commit 65a2d3e in 23 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, no negative slack | WNS -103.9 ps, TNS -9.15 ns after placement; -68.2 ps, -3.64 ns after the tree and its repair (estimated parasitics); -529.8 ps, -462.4 ns routed, extracted; sign-off -529.8 ps at SS, -367.5 ps at TT, -302.9 ps at FF ; run 27: -52.4 ps, -2.64 ns after placement, -228.9 ps, -13.6 ns after the tree and its repair (estimated parasitics); run 28: -40.5 ps, -2.93 ns after placement, -235.9 ps, -21.7 ns after the tree and its repair (estimated parasitics), -143.7 ps, -60.1 ns after repair on the global-route wires; run 29 (clock nets routed first): -117.5 ps, -34.5 ns after repair on the global-route wires; run 30 (clock wires kept): -156.9 ps, -40.9 ns after repair on the global-route wires | run 19, `make final_timing`, full `signoff run`; runs 27 to 30 |
| Clock tree | SRAM branch 40 ps early at FF, port registers within 30 ps, clock slew 60 ps | skew 142.9 ps at SS, 117.6 ps at FF estimated, 321.0 and 297.8 ps routed; SRAMs 50.7 to 80.5 ps early at FF estimated, banks 0, 1, 2, 3 and 8 late by 9 to 48 ps routed (flow clock report; the own check gives only bank 4 short, at 16.1 ps); one port register 31.0 ps off at FF estimated ; run 27: 170.3 ps at SS and 124.1 ps at FF estimated, SRAMs 55.4 to 68.0 ps early at FF, 3 port registers over 50 ps (worst 61.6 ps), 108 clock pins over 60 ps at TT before the clock split stage, which left none on a copy of the tree; run 28: 164.9 ps at SS after the tree, 211.7 ps after its repair, 303.8 ps on the repaired global route; SRAMs 48.9 to 72.7 ps early at FF after the tree, 39.8 to 132.6 ps on the repaired global route; 57 port registers over 50 ps at SS after the repair (worst 95.1 ps); worst clock pin 48.6 ps after the clock split; run 29 (clock nets routed first, extracted): 232.9 ps at SS and 154.8 ps at FF, SRAMs 37.8 to 71.6 ps early at FF (banks 1 and 2 under 40 ps), 50 port registers over 50 ps at SS (worst 97.1 ps); run 30 (same tree, 40 load-less buffers removed): 234.8 ps at SS and 156.1 ps at FF, SRAMs 38.5 to 70.3 ps early at FF in the flow's report (banks 1 and 2 under 40 ps), 47 port registers over 50 ps at SS (worst 97.8 ps) | runs 19, 27 to 30 |
| Hold at FF | no negative slack | -52.7 ps after repair (estimated parasitics), -176.3 ps routed, extracted; run 28: -12.3 ps after the tree and its repair, -111.0 ps after repair on the global-route wires; run 29: -9.6 ps, run 30: -8.7 ps after repair on the global-route wires | run 19, `make final_timing`; runs 28 to 30 |
| Steady-state rate | at least 492 (limits), 504 (plan) c0 pixels per 1000 cycles | 516 | `throughput` run, `make bench` |
| Frame drain | within the frame budget | 8,285 cycles | `throughput` run |
| Projected 1280x800 frame | at most 2,083,333 cycles | 1,992,801 | formula of the limits |
| Cells, statement of work | about 50,000 placed | miss: 174,375 placed after the tree, 3.5 times the figure | run 19 repaired tree |
| Cells, planned size | about 150,000 synthesized at `LANES` = 128 (`cells` setting); sign-off allows 1.5 times it, 225,000 | 146,219 (161,650 with buffers and ties), 174,375 placed after the tree | `signoff` size and placement checks on the run 19 repaired tree |
| Outline | 4:1 rectangle at 54% | core 626.40 x 156.60 um, fixed at RTL freeze from run 08; 54.0% placed (run 12) | runs 08, 12 |
| SLVT cells | at most 32% | 16.4% (28,549 of 174,375) | `make cells_clocks_check`, run 19 final |
| Gated flops | at least 90% | 92.3% (26,625 of 28,833) | `make cells_clocks_check`, run 19 final |
| Bench | every run passes, 40 s in all | 12 of 12; 62 to 64 s on a loaded machine with `idle_gap` added (`signoff` notes the 40 s budget) | `make bench` |
| Gate-level runs | every run from every start | 24 of 24 on the synthesized netlist and on the netlist of the run 19 repaired tree, which the route does not change | `signoff run --only gatesim`, run 19 |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 85% (17 of 20) | `make bench` |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.7% of branches | `make bench` |
| Crossings | every crossing listed and of its scheme | 8 of 8 on the run 19 repaired tree | `signoff run --only crossings` |
| Reset from X | no control output unknown after reset | pass on the run 19 final netlist | `make reset_check` |
| Scan shift | every chain shifts | pass on the run 19 final netlist (15 chains of 1,892 or 1,893 flops, one of 450) | `make scan_check` |
| Global route | no overflow | run 30 (commit eae8e3a, `make route`): none, 8.2 minutes for the signal route; run 29 (commit dfee5ff, clock nets routed first): none, 6.6 minutes for the signal route; run 28 (commits 5d6e404 and 1eb28bb, release mode): none after the repair on its wires, 4.4 minutes for the route; 1,408 with the earlier layer adjustments. Run 27 (measurement): 512 after ten iterations. Run 19: 2,445 | runs 19, 27 to 30 |
| Routing | no violation | one detailed-route iteration, 103,933 router violations; sign-off: 12,625 shorts, 41 of 45 rule items over. First iteration only: run 28 113,637, run 29 277,028, run 30 258,496 router violations | run 19, full `signoff run`; runs 28 to 30 |
| DRC | every judged rule clean | 19 of 22 rules fail on 218 of 1,088 windows (M4 bends 1,436, M4 spacing 1,162 and 971) | run 19, full `signoff run` |
| LVS | no short or open | 4,161 shorts, VDD to VSS among them | run 19, full `signoff run` |
| Static drop | as the limits | pass, with ideal supplies on the M7 pin shapes | run 19, full `signoff run` |
| Power | | 90.634 mW at TT on the full-load workload, 58.27 mW of it in the macros | run 19, full `signoff run` |
| Power ratios (own check) | standard-cell power with no frame at most 15%, at one camera's rate at most 40% of full load, each over at most 50,000 cycles | with no frame, fail: 30.9% (9.99 of 32.37 mW of cells, the clock tree 6.38 mW and the flops 3.09 mW), estimated 10.3% on the tree of run 25 (placement parasitics, OpenSTA at TT with the bench's activity). At one camera's rate not yet measured with the `power_camera` window of c0 rows 20 to 23 in steady state (40,960 cycles). The earlier camera figures came from rows that only fill the line buffers and do not apply | run 19 final, `make power_check`; run 25 estimate |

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
| `make ci` | model checks, `signoff run --only lock,design,bench,mutants,coverage`, synthesis to global placement (which stops on a macro outside the core, off the site grid or overlapping another, on an open supply pin, or on a break in either grid), `signoff run --early` on the placed database, floorplan check, and `make placement_checks_bad` |
| `make placement_checks_bad` | the macro and supply checks of the placement stages on three broken copies of `place_global.odb` (a macro off the site grid, two macros overlapping, the VDD rule and one macro's VDD pin removed), each of which must fail |
| `make bench` | the `signoff` bench, mutant and coverage checks alone |
| `make place` | synthesis, floorplan, scan swap, global placement, bank registers at their macro pins with a second global placement, repair and detailed placement |
| `make cts` | scan stitching by placement into 16 chains, clock tree with the early SRAM branch, long clock nets split under buffers near their loads (`cts_split.odb`), repair at SS and FF |
| `make route` | clock nets routed alone first, globally with the leaves on M4 to M7 and then in detail to no violations (`clock_routed.odb` and its extracted SPEF); global route of the signal nets around them with no overflow (`ROUTE_OVERFLOW=1` lets the overflow of ten iterations through, for measurements only) and repair on its wires (the nets over a limit, then setup without buffer removal and hold, timed on the route's parasitics and the clock wires read back from one merged SPEF, with the cells on clock nets held in place; the changed nets are routed once, with the clock wires detached meanwhile, and the stage fails if a clock net loses its wires), detailed route to no violations (`DROUTE_END_ITER`, default 63, counted from 0; a marker report after each iteration) and fill (`routed.odb`), then the ECO stage (`final.odb`, `final.def`): repair on extracted wires and a reroute of the changed nets (`ECO_REPAIR=1`, the default) |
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

`build/` holds every generated file and is never committed. Runs are recorded
in `runs/`.
