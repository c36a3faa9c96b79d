..
   ==========================================================================
   27_unfenced.rst : unfenced placement, tree and route of the new RTL
   ==========================================================================

=================================================
Run 27: unfenced placement through the clock tree
=================================================

Run 27 is ``make route THREADS=8`` from an empty build folder at commit
e16182c: run 26's RTL with the row guard's own progress registers and the
registered divider operands, placed without the reader fence. Figures are
at SS on placement estimates unless a line says otherwise, and SRAM figures
rest on the macro's typical-only view.

Placement
=========

Synthesis took 5 minutes and placement 16. Global placement ran at a
density of 0.52 (36.4% of the free core), and ``check_floorplan`` passed
every rule. After repair::

    [flow] after electrical repair
    worst slack max -474.55
    ...
    worst slack max -52.38
    tns max -2643.14

This is the best placement of the project so far. The table below sets it
against runs 24 and 26.

===============================  ==============  ==============  ==============
Figure                           Run 24          Run 26          Run 27
===============================  ==============  ==============  ==============
WNS after electrical repair      -509 ps         -723.5 ps       -474.6 ps
WNS after timing repair          -166.9 ps       -416.2 ps       -52.4 ps
TNS after timing repair          -29.32 ns       -7.17 ns        -2.64 ns
Probe overflow (3 iterations)    not read        231,864 (1)     964
===============================  ==============  ==============  ==============

(1) On the repaired placement before timing repair.

The worst classes left are the ``xscale`` scorer's ``score`` (-52.4 ps),
``xscale`` ``ready_q`` from the frame dimensions (-39.8 ps) and the ``desc``
bank registers from the phase copies' reset (-39.2 ps, 64 endpoints). The
probe's overflow is 155 on M2, 326 on M4 and 354 on M6.

Clock tree
==========

The tree stage resized 245 gates (10 at a macro) and inserted 366 delay
buffers::

    [clock] clk  ss  registers  30451  insertion min  792.1  max  962.4  mean  865.9  skew 170.3 ps
    [clock] clk  ff  registers  30451  insertion min  504.9  max  629.0  mean  558.1  skew 124.1 ps
    [clock] clock pin slew, worst of 30911 pins over the loaded corners 271.1 ps (u_desc/weight_y[0][10]$_DFFE_PP_/CLK)
    [clock] port registers ss    406, 3 beyond 50 ps, worst off the mean   61.6 ps (u_kp_out/m_axis_tdata\[34\]$_SDFFE_PP0P_)

Every SRAM is 55.4 to 68.0 ps early at FF. At TT, the corner of the clock
slew limit, 108 register clock pins on 14 nets were over 60 ps. The worst
net is the gated ``desc`` main clock below its first buffer, one BUFx16f
driving 13 loads over 226 x 75 um. Another leaf buffer of ``desc`` had
been legalized 80 um from its 15 loads.

Commit 6a588c0 splits such nets in the tree stage and again in the ECO:
every clock net with a pin over 55 ps is cut into groups of at most 40 um
and 16 loads under a buffer each, and a driver far from its loads gets a
buffer beside them. On a copy of this tree it added 84 buffers, and a fresh
session read no register clock pin over 60 ps at TT (worst 53.5 ps). The
timing graph does not see buffers inserted that way until
``sta::network_changed`` is called, which the script does.

Repair after the tree
=====================

Before repair the design read -451.7 ps (-69.6 ns) of setup and -173.4 ps
of hold. After repair::

    [flow] after repair
    worst slack max -228.85
    tns max -13605.54
    worst slack min -5.99

Hold repair in func mode inserted 133 buffers and stopped short of its
margin (RSZ-0064); shift mode took 2,788 and ended at +5.2 ps. The classes
left after repair start at the unit reset copies and inside the row guard.

=============================================  ==========  =========
Class (endpoint from start)                    WNS ps      Endpoints
=============================================  ==========  =========
row guard ``stamp_high_q`` from ``guard_q``    -228.9      7
pyramid target slots from the pyramid reset    -191.0      75
bank macro gate enable from the line buffer    -185.1      9
reset
row guard stamps and time base from reset      -123.3      16
``xscale`` ``ready_q`` from ``wr_word``        -110.9      2
=============================================  ==========  =========

The RTL of commits cce4e5b and 8f52644 answers the first four: parallel
reset copies of the same latency for each bank, the row guard and each
pyramid target, and the stamp select in two register stages. They have not
been placed.

Global route
============

The route stage's global route (30 congestion iterations, no overflow
allowed) took 6.5 minutes of pin access and was at its eighteenth extra
iteration after 50 minutes, when it was stopped. The router was restarting
its overflow iterations each time it dropped the clock rule of one
congested clock net (GRT-0273), and 1,893 nets carried the rule. This also
explains run 24's route stage, which did not end.

The route stage was run again on the same repaired tree, from commit
f0e252c with ``ROUTE_OVERFLOW=1``: the clock rule stays on the trunk only
(taken off 1,842 nets), and the overflow left after ten iterations passes to
the detailed route. This is a measurement, not the release flow. The global
route then took 19.5 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1566622        758341           48.41%             2 /  0 / 89
    M3             2534429       1225757           48.36%             1 /  5 / 60
    M4             1957277        837241           42.78%             3 /  1 / 174
    M5             2171175        687595           31.67%             1 /  4 / 50
    M6             1657046        584471           35.27%             3 /  1 / 108
    M7             1666459        182042           10.92%             0 /  2 / 31
    Total         11553008       4275447           37.01%            10 / 13 / 512

On the global-route wires the design read -633.5 ps (-693.0 ns) of setup
and -198.6 ps of hold, before repair. The clock is the cause::

    [clock] clk  ss  registers  30451  insertion min  941.2  max 1321.2  mean 1077.4  skew 380.0 ps
    [clock] clk  ff  registers  30451  insertion min  619.2  max  939.1  mean  728.3  skew 320.0 ps

``make clock_probe`` routes the clock nets alone on an empty grid. On this
tree it gave 174.0 ps of skew and 800.9 ps of mean insertion at SS, close
to the estimate (169.8 and 861.2 ps). The clock loses 200 ps of skew only
when it shares the route with the signal nets. Even alone, 75% of the clock
guide length lies on M1 to M3, although the stage settings give the clock
M4 to M7.

The scan enable leaves read up to 2,548 ps of slew on the global-route
wires, which the repair in the stage addresses. Its electrical repair
(``repair_design``) ran at about 1,000 nets a minute on these wires and had
covered 165,000 of 187,000 nets after 70 minutes, with 1,870 buffers
inserted, when this record was written. No detailed route of this RTL
exists.

Open
====

* Clock routes kept through the signal route, on M4 to M7, so that the
  routed skew stays near the tree's 170 ps.
* The repair and the detailed route of this run.
* Placement and tree of the RTL of commits cce4e5b and 8f52644, with the
  clock split stage.
