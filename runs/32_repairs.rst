..
   ==========================================================================
   32_repairs.rst : layout of the repaired RTL
   ==========================================================================

=================================
Run 32: layout of the repaired RTL
=================================

Run 32 lays out the RTL of commit ee78dd5, which holds the repairs of the
core reset crossing, the APB reset tail, the adjacent-layer writer hold,
the line error of a frame's first beat and the BRISK long pairs, from an
empty build folder on a new machine: ``make cts THREADS=6`` at commit
ee78dd5, then ``make route THREADS=6`` at commit 429d939, whose changes
after ee78dd5 touch only the route stages and test cases, so that every
stage up to the tree's repair was found unchanged and skipped. Figures are
at SS unless a line says otherwise. SRAM figures rest on the macro's
typical-only view and are estimates.

1 Synthesis to the tree
=======================

Synthesis, macros and taps take 52.0% of the core (run 31: 51.8%), with
22,588 um2 of cells against 22,422. The row guard's hold for the adjacent
layers accounts for most of the growth. The table below compares the
stages with run 31, the RTL before the repairs.

========================================  ==================  ==================
Figure                                    Run 31 (d7a79f8)    Run 32 (ee78dd5)
========================================  ==================  ==================
Setup after placement                     -40.5 ps, -2.93 ns  -73.3 ps, -4.85 ns
Setup after the tree, before repair       not read            -593.3 ps, -72.9 ns
Setup after the tree's repair             -162.6 ps, -1.97 ns -137.6 ps, -11.2 ns
Hold after the tree's repair (FF)         -16.3 ps            -6.6 ps
Clock skew after the repair, SS and FF    211.7 and 157.2 ps  222.8 and 146.9 ps
SRAMs early at FF after the repair        52.4 to 70.1 ps     51.0 to 66.5 ps
Port registers over 50 ps at SS           57 of 406           131 of 407
========================================  ==================  ==================

In both runs the worst port registers are the ``kp_out`` output registers
(``m_axis_tdata``), in run 32 up to 129.9 ps late of the mean at SS and
95.7 ps at FF, against 97.2 and 71.6 ps in run 31. Their cause has not
been read.

The picture below shows the repaired tree by unit (``make unit_map`` on
``cts_repaired.odb``), macros black.

.. image:: images/32_tree_units.png

2 Clock route
=============

The clock route stage removed 35 load-less buffers, took the rule off
1,866 nets and routed the 3,303 clock nets clean in six iterations (23.5
minutes at 6 threads, peak 16.7 GB). On the extracted clock wires, with the
signal nets on placement estimates::

    [clock] clk  ss  registers  30934  insertion min  636.2  max  846.3  mean  722.1  skew 210.1 ps
    [clock] clk  ff  registers  30934  insertion min  406.8  max  539.6  mean  457.5  skew 132.8 ps
    [clock] port registers ss    407, 16 beyond 50 ps, worst off the mean   85.2 ps (u_kp_out/m_axis_tdata\[14\]$_SDFFE_PP0P_)
    worst slack max -25.17
    tns max -74.98
    worst slack min -117.01

The SRAMs are 33.5 to 67.3 ps early at FF. Banks 0 (36.2 ps) and 5
(33.5 ps) fall short of the 40 ps that the plan asks.

3 Global route
==============

The global route stage held all 3,303 clock nets on their own guides and
routed the signal nets around them with no overflow after six extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1973322        798896           40.48%             0 /  0 /  0
    M3             2977581        965462           32.42%             0 /  0 /  0
    M4             2201063        739338           33.59%             0 /  0 /  0
    M5             2481461        451776           18.21%             0 /  0 /  0
    M6             2145733        626054           29.18%             0 /  0 /  0
    M7             2169438        145125            6.69%             0 /  0 /  0
    Total         13948598       3726651           26.72%             0 /  0 /  0

Run 31's signal route with the clock nets among its own nets used the
layers within a point of these figures (M2 40.63%, total 27.39%). Before
any repair, on the route's parasitics and the extracted clock wires, setup
is -291.9 ps with -211.6 ns of TNS, and hold -30.0 ps at FF (run 31:
-258.2 ps, -113.7 ns, -32.6 ps).

4 Not done
==========

The repair on the global-route wires was running when this record was
written (4,126 pins on 463 nets over a limit), and the detailed route had
not started. So the guide-only clock has not yet been through a detailed
route, and its violation count against runs 28 and 30 is not known.
