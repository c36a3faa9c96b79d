..
   ==========================================================================
   29_clock_first.rst : clock nets routed ahead of the signal nets
   ==========================================================================

=============================================
Run 29: clock nets routed first, then the rest
=============================================

Run 29 starts from run 28's repaired tree (``cts_repaired.odb``, RTL
9b23bef) and routes the clock nets alone, globally and then in detail,
before the global route of the signal nets. It is a measurement made by
hand, not a ``make route``. The clock route ran as a script that holds the
commands of ``flow/route_clocks.tcl`` at commit dfee5ff, with two
differences: the clock global route allowed congestion (it had none), and
the detailed route was capped at 20 iterations (it ended after 4). The
removal of load-less tree buffers (commit 29256f4) came later and is not
in it. The global route then ran ``flow/global_route.tcl`` of commit
dfee5ff with 8 threads, and the detailed route ``flow/detail_route.tcl``
with 14. Figures are at SS unless a line says otherwise, and SRAM figures
rest on the macro's typical-only view.

1 Cause
=======

On run 28's global route the leaf clock nets took the signal layers and
added 30.7 to 212.2 ps to a register's insertion (``28_route_repair.rst``).
The router gives the clock layer range only to clock nets that drive no
register, and there is no layer range for a single net. Routed alone on an
empty grid, with the signal range raised to M4 to M7 for that route only,
the leaf nets stay on the layers the tree was balanced for. Their detailed
routes are then made at once, so the global route of the signal nets counts
them as obstructions and the detailed route starts from them.

2 Clock route
=============

The tree has 3,384 clock nets. Pin access took 9.1 minutes with 6 threads,
and the clock global route had no overflow (1.5% of the derated capacity in
use). On its estimate the tree read::

    [clock] clk  ss  registers  30683  insertion min  818.5  max 1027.6  mean  907.0  skew 209.1 ps
    [clock] clk  ff  registers  30683  insertion min  525.0  max  662.7  mean  569.0  skew 137.7 ps

against 211.7 and 157.2 ps on placement estimates after the tree's repair.
The detailed route of the clock nets took 22.6 minutes (peak 16.6 GB) and
ended clean in four iterations::

    [INFO DRT-0199]   Number of violations = 2964.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted clock wires, with the signal nets on placement estimates::

    [clock] clk  ss  registers  30683  insertion min  740.2  max  973.2  mean  830.0  skew 232.9 ps
    [clock] clk  ff  registers  30683  insertion min  472.4  max  627.2  mean  521.3  skew 154.8 ps
    [clock] port registers ss    406, 50 beyond 50 ps, worst off the mean   97.1 ps (beat_wake_q$_DFF_P_)
    worst slack max -157.47
    tns max -3770.43
    worst slack min -149.33

The mean insertion falls by 86 ps from the estimate. Every SRAM clock is
early at FF, by 37.8 ps (bank 1) to 71.6 ps; banks 1 and 2 are under the
40 ps of the plan. 27 clock nets got no wire: each is the output of a tree
buffer with no load, left by the clock split and the repair after the tree.
Commit 29256f4 removes such buffers (40 on run 28's tree, with the chains
that end in them) before the clock route.

3 Global route of the signal nets
=================================

A first pass read the extracted clock wires from a second SPEF after the
route's own SPEF. OpenSTA keeps only the last SPEF read for a corner, so
that pass timed every signal net on its placement estimate and its repair
ended at +4.8 ps on wrong figures; it is not used. A probe on the same
database showed it: the route's SPEF gave -353.5 ps, the clock SPEF read
after it -157.5 ps, the placement figure. ``flow/merge_spef.py`` now puts
the clock nets into the route's SPEF, with the name map resolved and the
units scaled, and the stage reads that one file.

With it, the route kept every clock wire and routed 183,055 signal nets in
6.6 minutes, with no overflow and 2.50 m of wire (2.61 m in run 28, clock
nets included). Before and after the repair on its wires::

    [flow] after global route
    worst slack max -292.48
    tns max -142603.64
    worst slack min -33.51
    ...
    [flow] after repair on global-route wires
    worst slack max -117.54
    tns max -34522.46
    worst slack min -9.61
    [clock] clk  ss  registers  30683  insertion min  740.2  max  973.2  mean  830.0  skew 232.9 ps

The electrical repair took 546 nets with 3,641 violator pins and added 398
cells; 45 pins on 6 nets of ``u_nms`` (up to 533 ps of slew) stay over,
and 310 pins are over a limit after the incremental route. Setup repair
ended at -42.7 ps on its own figures, hold repair at -9.6 ps (RSZ-0064,
endpoint ``beat_wake_q``). The table below sets run 29 against run 28's
route stage.

==============================================  ==================  ==================
Figure (global-route wires, after repair)       Run 28 (1eb28bb)    Run 29 (dfee5ff)
==============================================  ==================  ==================
Overflow                                        0                   0
Worst setup slack at SS                         -143.7 ps           -117.5 ps
Total negative setup slack                      -60.1 ns            -34.5 ns
Worst hold slack                                -111.0 ps           -9.6 ps
Clock skew at SS / FF                           303.8 / 257.3 ps    232.9 / 154.8 ps
Mean insertion at SS                            968.3 ps            830.0 ps
SRAM clocks early at FF                         39.8 to 132.6 ps    37.8 to 71.6 ps
==============================================  ==================  ==================

The worst slack is still 11.8% of the period, outside the bound of about
5% that a release detailed route needs.

4 Detailed route
================

Run 28's detailed route was started again at 09:55 on its own global route
and was stopped by the kernel's out-of-memory killer 22 minutes into
iteration 0 (21.2 GB resident), while the clock detailed route (16.6 GB)
and a bench run shared the machine. No two detailed routes of this design
can run side by side in 48 GB.

The detailed route of run 29's global route was started at 14:33 with 14
threads. Its first iteration took 36.0 minutes (peak 24.1 GB) after 4.9
of pin access and 1 of track assignment,
and left 2.4 times the violations of run 28's (113,637), most of them on
M2 to M4::

    [INFO DRT-0199]   Number of violations = 277028.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  58984   2632  17923    318  23902    244   3685     75   4724     14     38
    eolKeepOut           0  50539      0  16788      0  18727      0   4193      0   1136      0     99
    EOL                  0  11421      0   4682      0   2815      0    652      0    166      0     30
    Recheck             54  11749      0   6985      0   1648      0    359      0     79      0      6

The stage did not keep the clock wires to its end. Right after the global
route every routed clock net still had its wire (3,357), but in the
stage's ``global_routed.odb`` only 131 of the 3,384 clock nets do, while
3,357 have guides; after the repair the route's SPEF also held 1,288 clock
nets. So the detailed route routed almost the whole tree again from its
guides, over tracks that the signal route had left to the clock wires.
The first pass of section 3 counted them: 3,357 clock nets with wires
before the incremental mode started and 141 after it ended, so the wires
go between those points. A second run of the stage on the same database
(14 threads, with a count after each step) found the step: every clock
wire survives the electrical, setup and hold repairs and the legalization
(3,357), and ``global_route -end_incremental`` leaves 131. The end of the
incremental mode destroys the wires of the clock nets it routes again. Until
it is, the clock-first start is not a better start for the detailed
route. The detailed route was stopped at 15:23, in its second iteration
(261,534 violations at 20%).

5 Worst paths
=============

The worst paths on the final global-route parasitics (merged SPEF) fall in
two classes: the row guard's drop flags into the entries of ``nms`` queue 0
(``entry_q``), and the detector's column shift register (``column_q``). The
worst one::

    Startpoint: u_linebuf/u_row_guard/drop_cq[0]$_SDFF_PP0_
    Endpoint: u_nms/g_queue[0].u_queue.entry_q[148]$_DFFE_PP_
                          866.1  866.1   clock network delay (propagated)
         9   12.0   37.0   44.3  980.4 v u_nms/_14569_/Y (OR2x4_ASAP7_75t_SL)
        90   88.5   23.0   39.2 1019.5 v u_nms/wire3300/Y (BUFx16f_ASAP7_75t_SL)
         2    4.8  152.6  265.2 1284.7 ^ u_nms/_14571_/Y (NAND2x2_ASAP7_75t_SL)
        33   36.5   74.2   34.3 1485.9 ^ u_nms/wire1229/Y (BUFx6f_ASAP7_75t_SL)
        13   13.2   33.8   34.0 1749.0 ^ u_nms/load_slew1218/Y (BUFx6f_ASAP7_75t_L)
                          676.5 1676.5   clock network delay (propagated)
                          46.2 1692.7   clock reconvergence pessimism
                               -117.5   slack (VIOLATED)

The launch clock is 190 ps later than the capture clock, less 46 ps of
reconvergence, and the data runs through a 90-load buffer, a NAND whose
output wire takes 265 ps, and a chain of six repair buffers that fan the
enable out to the queue's entries. The skew between the ``linebuf`` and
``nms`` branches and that fan-out are the next fixes; neither is made here.

6 Open
======

* Slack on the global-route wires within about 5% of the period: the
  worst paths and the 45 slew pins of ``u_nms`` are not yet analysed.
* Banks 1 and 2 clocked less than 40 ps early at FF, and 50 port registers
  more than 50 ps off the mean at SS, on the extracted clock wires.
* The first detailed-route iteration of run 29 left 277,028 violations,
  against 113,637 for run 28: ``global_route -end_incremental`` in the
  global route stage destroys the wires of all but 131 clock nets, which
  the detailed route then routes again from their guides.
* Run 29's clock route and global route were made by hand. ``make route``
  with the committed stages (clock route, global route, detailed route,
  ECO) has not run.
* No layout picture was made: the GUI's image writer failed offscreen
  (GUI-0078).
