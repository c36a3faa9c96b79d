..
   ==========================================================================
   28_route_repair.rst : new RTL to the global route, and repair on its wires
   ==========================================================================

======================================================
Run 28: the RTL of run 27's classes, to the global route
======================================================

Run 28 is ``make cts THREADS=8`` from an empty build folder at commit
9b23bef: the RTL of commits cce4e5b and 8f52644 (reset copies of the same
latency for each bank, the row guard and each pyramid target, and the row
guard's stamp select in two register stages), and the clock split stage
(``cts_split``) in its first full flow. The route stage then ran several
times on the same repaired tree, as the flow changes below landed. Figures
are at SS on placement estimates unless a line says otherwise, and SRAM
figures rest on the macro's typical-only view.

Placement and tree
==================

Synthesis and placement took 23 minutes, the tree, the clock split and the
repair after it 31 more (04:06 to 05:00). After placement::

    [flow] after electrical repair
    worst slack max -840.20
    ...
    worst slack max -40.51
    tns max -2929.44

The tree stage::

    [clock] clk  ss  registers  30683  insertion min  847.5  max 1012.4  mean  919.4  skew 164.9 ps
    [clock] clk  ff  registers  30683  insertion min  537.6  max  667.4  mean  584.1  skew 129.9 ps
    [clock] clock pin slew, worst of 31143 pins over the loaded corners 180.3 ps (g_rst_linebuf_bank[5].u_rst/rst$_DFF_P_/CLK)
    [clock] port registers ss    406, 14 beyond 50 ps, worst off the mean   65.0 ps (u_kp_out/m_axis_tdata\[29\]$_SDFFE_PP0P_)

Every SRAM clock is 48.9 to 72.7 ps early at FF. The clock split stage cut
24 clock nets with a pin over 55 ps under 107 buffers, and left the worst
register clock pin at 48.6 ps over the loaded corners::

    [flow] clock split: 24 nets over 55 ps split under 107 buffers
    [clock] clock pin slew, worst of 31143 pins over the loaded corners  48.6 ps (u_linebuf/g_bank[5].u_bank.u_sram/u_ram/clk)

Repair after the tree
=====================

::

    [flow] before repair
    worst slack max -408.16
    tns max -54951.23
    worst slack min -199.26
    ...
    [flow] after repair
    worst slack max -235.89
    tns max -21688.75
    worst slack min -12.30
    [clock] clk  ss  registers  30683  insertion min  845.9  max 1057.6  mean  916.3  skew 211.7 ps
    [clock] clk  ff  registers  30683  insertion min  535.6  max  692.8  mean  581.8  skew 157.2 ps

Functional hold repair found 12,426 endpoints within its 10 ps margin and
inserted 11 buffers before it stopped (RSZ-0064); shift mode found 2,254
and inserted 2,312. The worst path after repair, ``u_detect``
``window_q[192]`` to ``u_score`` ``bright_pair_q[104]``, carries four
HB4xp67 delay cells (103.8, 133.5, 103.0 and 93.3 ps) on its way through
the scorer. Without them it would meet its cycle. The launch clock arrives
at 933.8 ps and the capture clock at 831.6 ps: the hold paths of the same
drivers see the opposite skew, and the delay cells that mend them sit on
the shared part of the path.

The shift-mode pass cannot see functional setup: its case analysis on the
SE pins disables every data input. One trial (run 28b, on a copy of the
clock split database) timed the functional hold pass with ``scan_en`` free
instead, so that scan and data inputs were both timed against the
functional clock. That pass inserted 11,098 buffers (against 11), shift
mode still took 2,288, and the result was -171.2 ps but -71.4 ns of setup,
with 1,446 overflow in the global route below and 464.9 ps of clock skew on
its wires. The trial is not taken into the flow.

Global route
============

The route stage ran four times on the repaired tree, each time with one
more of the changes below.

1. Commit 9b23bef with ``ROUTE_OVERFLOW=1``: layer adjustments of 0.35 on
   M2 and 0.25 above, the clock rule on the trunk. The router dropped the
   rule from ``clk_trunk_3_net`` in its ninth iteration and ran all ten
   again (GRT-0273), 37.5 minutes in all::

       Total         11551373       4387518           37.98%            13 / 14 / 1408
       [flow] after global route
       worst slack max -486.47
       tns max -480650.66
       worst slack min -142.76
       [clock] clk  ss  registers  30683  insertion min  980.0  max 1364.3  mean 1076.7  skew 384.3 ps
       [clock] clk  ff  registers  30683  insertion min  620.7  max  951.8  mean  706.9  skew 331.1 ps

   The overflow lies in a few spots: columns over the mouths of the macro
   channels and the corner by the east output pins
   (``runs/images/28_gr_congestion.png``). The first electrical repair on
   these wires stopped at once with signal 8 in
   ``dpl::Opendp::pointOffMacro``: the per-net repair sizes a driver in
   place on the detailed placer's grid, which only a detailed placement
   builds. ``flow/repair_nets.tcl`` now legalizes first.
2. The same, with the repair inside the router's incremental mode: the
   electrical repair of 1,522 nets was still in its first hundred after
   ten minutes. Each parasitic update inside a repair reroutes the changed
   nets at once (``FastRouteCore::mazeRouteMSMD`` under
   ``EstimateParasitics::updateParasitics`` in a process stack), with the
   50 overflow iterations that ``global_route -start_incremental`` sets
   unless told otherwise, and one iteration did not help. This is the
   stall of runs 17 and 18.
3. A probe route of the same database at 0.2 on M2 and 0.1 above, with no
   clock rule, routed with no overflow in ten iterations and 4.3 minutes,
   with 14% less wire::

       Total         13949744       3905045           27.99%            0 /  0 /  0
       [INFO GRT-0018] Total wirelength: 2609698 um
       worst slack max -290.49
       tns max -162237.86
       worst slack min -105.69
       [clock] clk  ss  registers  30683  insertion min  915.2  max 1271.4  mean  997.7  skew 356.2 ps

   Commit 1eb28bb takes these values into the route, probe and trial
   stages.
4. Commits 5d6e404 and 1eb28bb, in the release mode (no overflow allowed):
   the clock rule is off every net, and the repairs time on the route's
   parasitics written to SPEF and read back, with the placement estimate
   as the source for the nets they change. The router then routes those
   nets once, when its incremental mode ends. Read back, the design gave
   -275.1 ps against -290.5 ps on the route: a few SPEF nets whose names
   carry a slash in the instance part are not found and keep their
   placement estimate. The electrical repair took 534 nets with 3,643
   violator pins and added 402 cells in 6.2 minutes; 49 pins on 6 nets
   were left.

Clock on the global-route wires
===============================

The clock arrival of every register of ``clk`` was read at SS on placement
estimates and again on the parasitics of route 4 (SPEF, same netlist).
The route adds 76.8 ps to the mean insertion; the added delay per register
runs from 30.7 to 212.2 ps (1st, 50th and 99th percentiles 33.7, 74.6 and
146.3 ps). Two causes show:

* The router applies the clock layer range (``set_routing_layers -clock
  M4-M7``) only to clock nets that drive no register: a leaf net takes the
  signal range, M2 to M7, and is routed like a signal net (the router's
  ``getNetLayerRange`` and ``isNonLeafClock``). The leaf nets are estimated
  on M5 (19 ohm/um) and routed mostly on M2 and M3 (46 and 36 ohm/um). This
  is why 75% of run 27's clock guide length lay on M1 to M3.
* The latest registers are the top-level ones on the ``regs`` branch
  (reset copies and unit enables), up to 1,268.4 ps against 1,057.6 ps
  estimated. The branch runs through 28 delay buffers, and its leaf nets
  span the strip: the net of ``clkbuf_leaf_13_clk_regs`` carries 88.1 fF,
  and the split buffer behind it takes 162.9 ps with 0.5 fF of load, which
  is the wire ahead of it::

       9   88.1   48.5   36.1 1105.4 ^ clkbuf_leaf_13_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       1    0.5   19.5  162.9 1268.3 ^ clksplit_clknet_leaf_13_clk_regs_58689/Y (BUFx12f_ASAP7_75t_L)

By unit, the registers of ``u_pyramid`` gain 99.6 ps on average, ``u_desc``
95.2, ``u_linebuf``, ``u_xscale`` and ``u_kp_out`` about 82, ``u_detect``
69.6, ``u_nms`` 51.2 and ``u_pix_in`` 34.7: the gain differs by unit, and
that difference is skew that the tree never saw.

Route 4 then repaired setup and hold on the read-back parasitics and
routed the changed nets, with no overflow at the end of the incremental
mode. The stage took 39 minutes (06:59 to 07:37): pin access 6.5, the
route 4.4, the electrical repair 6.2, setup and hold repair and the
incremental route the rest. The setup repair ended at -24.0 ps on its own
figures; on the wires of the final route the design reads::

    [flow] after repair on global-route wires
    worst slack max -143.68
    tns max -60055.39
    worst slack min -111.01
    [clock] clk  ss  registers  30683  insertion min  874.9  max 1178.7  mean  968.3  skew 303.8 ps
    [clock] clk  ff  registers  30683  insertion min  560.6  max  817.8  mean  634.9  skew 257.3 ps

The gap between -24.0 and -143.7 ps is the placement estimate of the nets
that the repair changed, against their route. Hold repair stopped short of
its margin (RSZ-0064) with -43.9 ps on its own figures. Every SRAM clock
stays early at FF, by 39.8 ps (bank 6) to 132.6 ps.

A second trial (run 28c) built the tree, the split and the repair again
from run 28's stitched database with every clock wire estimated on M3
(36 ohm/um) instead of M5, so that the tree would be balanced for the
layers its leaf nets take. On estimates the tree read 264.6 ps of skew at
SS, the repair after it -600.0 ps (-243.2 ns), and its global route (same
settings as the probe in step 3, no overflow)::

    worst slack max -729.51
    tns max -490344.19
    worst slack min -106.64
    [clock] clk  ss  registers  30683  insertion min  896.2  max 1290.7  mean 1044.5  skew 394.4 ps

against -290.5 ps and 356.2 ps for run 28's own tree on the same route
settings. A uniform wire estimate does not fix a skew that comes from
which nets the router puts low; the trial is not taken into the flow.

Detailed route
==============

The make target went on into the detailed route of this global route (8
threads), although its slack is outside the bound for a release route. It
is a measurement of the router on a global route with no overflow. Pin
access took 7.4 minutes, and the first iteration 29.4 minutes::

    [INFO DRT-0199]   Number of violations = 113637.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   6006      0   2052      0   1207      0    246      0     61      0     15
    Metal Spacing      247      0   2789      0   6012      0   2111      0    241      0    108      0     32
    Recheck             52      0  11487      0   7051      0   1665      0    383      0    135      0      8
    Short                0      1  12718    795   4987    114   3911    108    953     53    994     22     39
    eolKeepOut           0      0  28911      0   6893      0   6769      0   1311      0    333      0     45
    [INFO DRT-0267] cpu time = 03:33:51, elapsed time = 00:29:21, memory = 20333.29 (MB), peak = 23253.47 (MB)

Run 19's first iteration left 103,933 with 2,445 overflow in its global
route. Most of this run's count is on M2, which the route's adjustment of
0.2 now fills to 41% of its derated capacity.

Open
====

* The clock on the route. The leaf clock nets need the upper layers or
  their own routes ahead of the signal nets: the router gives the clock
  layer range to non-leaf nets only, and the route sees wire that a
  detailed route of the clock nets has left. The top-level registers'
  branch needs leaf nets of bounded span.
* Hold repair after the tree. The shift-mode pass puts its delay cells on
  the QN nets that the scan inputs share with functional loads, on
  setup-critical paths; the functional pass stops at its margin (RSZ-0064)
  with 12,426 endpoints in it. Both follow from the skew above.
* Slack on the global-route wires within about 5% of the period, before
  the detailed route counts as a release step.
