..
   ==========================================================================
   35_two_corner_tree.rst : tree and hold trials, and run 35
   ==========================================================================

=============================================
Run 35: tree and hold trials, and the new run
=============================================

Run 34 ended its tree's repair at -229.1 ps of setup, because hold at FF
and setup at SS fought over the same paths (``34_register_copies.rst``,
section 3). This record gives the trials on run 34's databases that led to
commit 82bffc5, and run 35, which lays out the same RTL (commit 7bae3b4)
with that flow. Figures are at SS unless a line says otherwise.

1 Where the insertion delay goes
================================

A script outside the flow walked the clock path of each of the 31,059
``clk`` registers of run 34's ``cts.odb`` and read its arrival at SS with
estimated parasitics:

- Every register has between 1 and 26 of the tree builder's delay buffers
  (its latency balance between gated subtrees, 310 ``delaybuf`` cells for
  ``clk``) on its clock path.
- Without them, a path has 9 to 20 tree buffers and clock gates. The
  deepest are the ``linebuf`` registers behind two gates, such as
  ``pyr_rd_data`` behind ``u_cg_linebuf`` and ``u_cg_pyr_relay``.
- The ``pix_in`` registers at the west end hang on a chain of 23 delay
  buffers laid from x = 75 um to x = 23 um.
- The registers' arrivals lie between 803.0 and 858.5 ps from the 5th to
  the 95th percentile. The 183.2 ps of skew come from the tails.
- The gated units' means differ: ``detect`` 812.4 ps, ``desc`` 823.4 ps,
  ``linebuf`` 832.0 ps, ``kp_out`` 857.3 ps.

So the tree is about 830 ps deep everywhere, and the 5% derates on that
depth cost about 80 ps of setup at SS and 50 ps of hold at FF on paths
between units whose clock paths part near the root.

The same script set each register's FF arrival against its SS arrival,
scaled by the ratio of the means (0.645). The residual spans -25.9 to
31.7 ps, with an RMS of 12.4 ps. Wire-heavy and cell-heavy branches do
differ between the corners, but by less than the skew between units.

2 Tree trials
=============

Copies of the tree stage ran on run 34's ``scan_stitched.odb``, two threads
each. The tree stage now prints the residual above
(``report_corner_spread`` in ``flow/clock_report.tcl``).

=======================================  ==================  ==================  ==============
Tree stage                               Skew at SS          Skew at FF          Residual RMS
=======================================  ==================  ==================  ==============
As in run 34 (balance at SS)             183.2 ps            128.0 ps            12.4 ps
Balance at SS and FF together            163.8 ps            123.4 ps            12.6 ps
``-distance_between_buffers 60``         185.6 ps            154.2 ps            13.4 ps
Both of the above                        185.6 ps            155.8 ps            13.0 ps
=======================================  ==================  ==================  ==============

Four later copies kept the balance at both corners and changed one more
setting. Their mean insertion at SS is given too (163.8 ps of skew above
came with 836.5 ps):

=======================================  ============  ============  ============
Tree stage, balance at SS and FF         Mean at SS    Skew at SS    Skew at FF
=======================================  ============  ============  ============
Clusters of 30 sinks, 60 um across       868.8 ps      200.4 ps      179.1 ps
Clusters of 40 sinks, 80 um across       833.4 ps      167.2 ps      141.8 ps
Gates over 1,000 sinks copied            855.2 ps      187.3 ps      144.8 ps
Gates over 600 sinks copied              866.8 ps      163.0 ps      108.1 ps
=======================================  ============  ============  ============

A copied gate takes the same clock, enable and test pins as its original,
and each copy clocks a group of its sinks cut along x, placed at the
group's centre. Only five gates had over 600 sinks on their own output
(``u_cg_linebuf`` 1,618, ``u_detect/u_cg_column`` 1,792,
``u_desc/patch_gate`` 1,640, ``u_xscale/main_gate`` 903,
``u_detect/u_cg_pipe`` 736). The copies made the tree deeper (321 and 340
delay buffers against 310), and none of these settings went into the flow.

Two more copies with ``-delay_buffer_derate`` 0 and 0.5 were stopped once
their logs showed the same 310 delay buffers for ``clk``: that option does
not reach the latency balance between gated subtrees. The balance at both
corners went into the flow; the buffer distance did not.

3 Hold repair trial
===================

In run 34 the tree's repair at FF found 12,368 hold endpoints. Most of the
worst are scan hops, from one flop's QN to the next flop's SI, which
OpenSTA times in the functional mode too. The shift-mode pass then added
809 delay cells, many on functional paths, because it repairs hold at D
pins with a 10 ns period and no setup limit.

Commit 82bffc5 changes the repair stage in two ways:

- ``flow/scan_hops.tcl`` first puts HB4 cells in front of each SI pin whose
  hold slack at FF is under the margin, on that pin alone, so that no
  functional load of the same QN is delayed.
- The shift-mode pass leaves the scan flops' D pins out
  (``set_false_path -hold`` in that session only, taken off after it). With
  SE at 1 a flop never captures D, and the hold checks at D are those of
  the functional mode, which the functional pass repairs within its setup
  limits.

The trial ran the changed repair stage on run 34's ``cts_split.odb``
(three threads), so the tree is run 34's:

======================================  ======================  ======================
Figure                                  Run 34                  Trial
======================================  ======================  ======================
Scan hops                               not repaired alone      3,756 SI pins, 5,375 cells
Functional hold pass, endpoints found   12,368                  8,628
Cells after the hold passes             183,554                 185,286
Setup after the tree's repair           -229.1 ps, -33.1 ns     -66.9 ps, -3.42 ns
Hold at FF after the tree's repair      5.3 ps                  -20.8 ps
======================================  ======================  ======================

The hold left at FF is on D pins where a delay cell would break setup, such
as ``u_detect/u_score/bright_pair_q[96]`` (-21.1 ps). The route stages
repair hold again on their own wires. The shift-mode pass found no endpoint
under its 10 ps margin.

4 Run 35
========

Run 35 was ``make route THREADS=6 ROUTE_THREADS=8`` at commit 82bffc5, from
run 34's stages up to the stitched scan chains (same RTL, same inputs). It
was stopped a few minutes into its tree stage, once the fit of section 5
showed that its placement had timed against wires much lighter than those
of the route. Run 36 lays out the same RTL with the changes of sections 2,
3 and 5 (commits 82bffc5 and 9b96d99): ``make route THREADS=6
ROUTE_THREADS=8`` at commit 9b96d99, from synthesis on.

On the fitted wire estimate, run 36's placement repair starts from
-556.9 ps and -634.6 ns after the electrical repair (run 34: -426.9 ps,
-393.7 ns) and ends at -220.1 ps with -45.5 ns of TNS (run 34: -173.1 ps,
-0.33 ns). The picture shows run 36's ``placed.odb``, cells coloured by
unit as in the README, drawn by ``flow/unit_map.tcl`` and
``flow/unit_map.py`` (the commands of ``make unit_map``):

.. image:: images/36_placed_units.png

Run 36's tree stage balanced at both corners: 782.7 to 934.7 ps at SS
(mean 851.9 ps, skew 152.0 ps) and 504.6 to 629.9 ps at FF (skew
125.3 ps), residual RMS 11.3 ps. Its repair, on the fitted estimate:

- Before it: -841.1 ps, -160.5 ns of setup, -154.8 ps of hold at FF.
- Scan hops: 5,282 delay cells; no SI pin left under the margin after two
  rounds.
- Functional hold pass: 8,212 endpoints found (-107.1 ps, -171.2 ns), none
  left under the 10 ps margin.
- Shift-mode pass: one endpoint found and repaired.
- After it: -189.6 ps, -53.9 ns of setup, 2.2 ps of hold at FF, with
  188,904 cells placed and skew 187.3 ps at SS and 135.8 ps at FF.

These figures are on the fitted estimate, so they are not comparable with
run 34's at the same stage (-229.1 ps, -33.1 ns on the old one); the
global route will compare the two runs on the same kind of wires.

On the extracted clock wires of its clock route stage, with the signal nets
on the fitted estimate, run 36 stands at -95.1 ps of setup with -0.34 ns
of TNS and -119.6 ps of hold at FF, with 195.8 ps of skew at SS and
119.7 ps at FF (run 34 at the same point, on the old estimate: -179.8 ps,
-3.80 ns, -105.0 ps, 247.3 and 155.9 ps). Run 36 was in its global route
stage when this record was written.


5 Wire estimate against the global route
========================================

A script outside the flow timed run 34's ``global_routed.odb`` at SS three
ways, with the clock nets on their placement estimate each time: on the
global route's own SPEF for the signal nets, and on the placement estimate
with the flow's signal wire values and with fitted ones. For the 3,750
endpoints that were among the worst 4,000 of their path group in all three, it
summed the wire delay (pin to pin) of each data path:

=====================================================  ==========  ==========  ==================
Signal wires                                           Worst       Wire delay  Median data delay
                                                       slack       in all      against the route
=====================================================  ==========  ==========  ==================
Global route SPEF                                      -177.3 ps   388 ns      1
Estimate, 0.0270 and 0.1728 per um (run 19's fit)      -40.4 ps    216 ns      0.920
Estimate, 1.5 times the resistance, 1.25 times the     -167.9 ps   392 ns      1.005
capacitance
=====================================================  ==========  ==========  ==================

The old estimate gave those paths 54 ps more slack each on average than the
route, so placement and the tree's repair optimised against wires about
half as slow as the route's. Commit 9b96d99 sets the fitted values
(0.0405 and 0.216 per um) for every stage from the floorplan on.
