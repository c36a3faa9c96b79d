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

The design is not signed off. The RTL is complete and passes its testbench,
and the flow runs through placement. Clock tree, routing, GDS and the full
sign-off run are not done yet, so every layout, power and timing target below
is open. The figures come from commit bf33b74 (RTL 83ee38b) unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, no negative slack | WNS -4 ps, TNS -7 ps after placement, estimated parasitics, ideal clocks | run 06 |
| Steady-state rate | at least 492 (limits), 504 (plan) c0 pixels per 1000 cycles | 516 | `throughput` run, `make bench` |
| Frame drain | within the frame budget | 8,285 cycles | `throughput` run |
| Projected 1280x800 frame | at most 2,083,333 cycles | 1,992,801 | formula of the limits |
| Cells | about 50,000 planned; at most 150,000 synthesized, buffers and ties aside | 146,667 (161,573 with buffers and ties), 157,197 placed | `signoff` size check, run 06 |
| Outline | 4:1 rectangle at 54% | core 608.04 x 152.01 um, 57.2% after repair | run 06 (not frozen) |
| SLVT cells | at most 32% | 16.4% (25,765 of 157,197) | run 06 |
| Gated flops | at least 90% | 93.6% on a generic synthesis of the RTL, not yet on the netlist | unit counts |
| Bench | every run passes | 12 of 12 | `make bench` |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 85% (17 of 20) | `make bench` |
| Coverage | 90% of lines and branches | pass | `signoff run --only coverage` |
| Hold at FF, clock skew, routing, DRC, LVS, static drop, power ratios | as the limits | not run | |

## Tools

The project needs the tools of the build machine: `signoff` (the sign-off
command, which judges every check), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` (synthesis only), Yosys with `read_slang`, Verilator 5, KLayout,
Python 3 with NumPy, and the ASAP7 kit of the flow.

## Commands

The test command is `make ci`. `.ci/run` calls it.

| Command | What it does |
|---|---|
| `make ci` | model checks, `signoff run --only lock,design,bench,mutants`, synthesis to global placement, `signoff run --early` on the placed database, floorplan check |
| `make bench` | the `signoff` bench and mutant checks alone |
| `make place` | synthesis, floorplan, scan swap, global placement, repair and detailed placement |
| `make timing` | placed timing at the slow corner into `build/flow/timing.rpt` |
| `make unit_map` | the layout picture by unit from `MAP_DB` |
| `make cases` | regenerates the test cases from the reference model |
| `make signoff` | the full sign-off run |

`build/` holds every generated file and is never committed. Runs are recorded
in `runs/`.
