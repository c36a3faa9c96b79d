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

The picture shows the latest placement, cells coloured by unit (red `pix_in`,
orange `pyramid`, yellow `linebuf`, green `detect`, teal `nms`, blue `xscale`,
purple `desc`, magenta `kp_out`, brown `regs`, macros black). The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

The design is not signed off. The RTL is frozen at commit 95f5d55: later RTL
changes need a reason from a report, a review or a failing test. The outline
is fixed from that RTL (core 626.40 x 156.60 um, die 630.72 x 160.92 um,
101,495 um2; plan section 7). Since run 12 the five macro pairs stand back
to back in one block centred on the south edge, and since run 15 the bank
registers sit at their macro pins with the rest of the logic placed out of
the pair channels. The flow runs through detailed placement, scan
stitching, the clock tree and repair after it, and a rebuild from the
committed files (run 18) repeated the earlier placement and tree figures
exactly at 8 threads. A probe route of the run 15 placement leaves 2,148
overflow, against 34,681 for run 12 and 136,830 for the spread pairs of
run 10 (runs 11 to 15 give the causes). The route stage reached its global
route twice (runs 17 and 18, 1,561 overflow) and stalled both times in the
repair that followed, so that repair has moved to the ECO stage. On the
global-route wires the clock skew grows to 311 ps, because the tree was
built for M5 wires and half of its wire lies on M2 and M3. No database has
yet been through detailed routing, so the GDS and the full sign-off run are
not done, and every layout, power and routed timing target below is open.
Synthesis now keeps the handshake state encoding and one register per
keypoint queue entry, with which the `rtl` check passes on the synthesized
netlist (run 18 record); that netlist has not yet been placed. The layout
figures come from commit 90be07e (RTL 95f5d55) unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, no negative slack | WNS -34.1 ps, TNS -1.27 ns after placement, estimated parasitics, ideal clocks (run 12: -1.16 ps without the channel step) | run 15 |
| Clock tree | SRAM branch 40 ps early at FF, port registers within 30 ps, clock slew 60 ps | skew 110 ps at SS, 83 ps at FF; SRAMs 28 to 70 ps early at FF (banks 9 and 4 short); port registers at most 25 ps off; clock slew not read | run 16 |
| Hold at FF | no negative slack | -15.6 ps (TNS -0.018 ns) after repair, with setup then at -44.6 ps (TNS -2.07 ns) at SS, estimated parasitics | run 16 |
| Steady-state rate | at least 492 (limits), 504 (plan) c0 pixels per 1000 cycles | 516 | `throughput` run, `make bench` |
| Frame drain | within the frame budget | 8,285 cycles | `throughput` run |
| Projected 1280x800 frame | at most 2,083,333 cycles | 1,992,801 | formula of the limits |
| Cells | about 50,000 planned; at most 150,000 synthesized, buffers and ties aside | 146,667 (161,573 with buffers and ties), 157,294 placed | `signoff` size check, run 08 |
| Outline | 4:1 rectangle at 54% | core 626.40 x 156.60 um, fixed at RTL freeze from run 08; 54.0% placed (run 12) | runs 08, 12 |
| SLVT cells | at most 32% | 15.2% (23,888 of 157,294) | `make cells_clocks_check`, run 08 |
| Gated flops | at least 90% | 92.3% (26,624 of 28,834) | `make cells_clocks_check`, run 08 |
| Bench | every run passes, 40 s in all | 12 of 12, 38 to 42 s depending on machine load | `make bench` |
| Gate-level runs | every run from every start | 48 of 48 on the synthesized netlist of RTL 83ee38b; final netlist not run | `signoff run --only gatesim` |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 85% (17 of 20) | `make bench` |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.6% of branches | `make bench` |
| Crossings | every crossing listed and of its scheme | 8 of 8 on the run 06 placement | `signoff run --only crossings` |
| Reset from X | no control output unknown after reset | pass on the synthesized netlist | `make reset_check` |
| Scan shift | every chain shifts | pass on the run 04 stitched netlist (15 chains of 1,885 or 1,886 flops, one of 450) | `make scan_check` |
| Global route | no overflow | 1,561 overflow after ten extra iterations in the route stage; WNS -458 ps, TNS -378.7 ns, hold -211 ps on its wires before repair | run 18 |
| Routing, DRC, LVS, static drop, power ratios | as the limits | not run; a bounded trial route of the run 10 tree reached 157,015 violations after its first detailed iteration and was stopped | run 10 (trial) |

## Own checks

`signoff` judges the design. The project's own scripts in `scripts/checks/`
cover only what it does not measure: a scan shift simulation through all 16
chains, a four-state reset simulation of the final netlist, the SLVT and
gated-flop shares, clock insertion, skew and the SRAM clock offset, and the
two power ratios from three `signoff` power runs. `make own_checks` runs
them on `build/flow`, and `make own_checks_bad` shows each of them failing on
a bad input. `scripts/check_floorplan.py` holds the placed design to the
floorplan and scan targets.

## Tools

The project needs the tools of the build machine: `signoff` (the sign-off
command, which judges every check), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` (synthesis only), Yosys with `read_slang`, Verilator 5, KLayout,
Python 3 with NumPy, and the ASAP7 kit of the flow.

## Commands

The test command is `make ci`. `.ci/run` calls it.

| Command | What it does |
|---|---|
| `make ci` | model checks, `signoff run --only lock,design,bench,mutants,coverage`, synthesis to global placement, `signoff run --early` on the placed database, floorplan check |
| `make bench` | the `signoff` bench, mutant and coverage checks alone |
| `make place` | synthesis, floorplan, scan swap, global placement, bank registers at their macro pins with a second global placement, repair and detailed placement |
| `make cts` | scan stitching by placement into 16 chains, clock tree with the early SRAM branch, repair at SS and FF |
| `make route` | global route, detailed route and fill (`routed.odb`), then the ECO stage: repair on extracted wires and a reroute of the changed nets (`final.odb`, `final.def`) |
| `make gds` | `build/flow/final.gds`, streamed by KLayout |
| `make trial_route FLOW_BUILD=...` | a bounded route with overflow allowed, and its GDS, from a `cts_repaired.odb` in that folder; a measurement, never a release |
| `make final_timing` | routed timing at SS and FF |
| `make timing` | placed timing at the slow corner into `build/flow/timing.rpt` |
| `make unit_map` | the layout picture by unit from `MAP_DB` |
| `make cases` | regenerates the test cases from the reference model |
| `make signoff` | the full sign-off run, then the own checks |

`build/` holds every generated file and is never committed. Runs are recorded
in `runs/`.
