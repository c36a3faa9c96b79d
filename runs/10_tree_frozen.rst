..
   ==========================================================================
   10_tree_frozen.rst : clock tree and repair of the run 09 placement
   ==========================================================================

============================================
Run 10: tree and repair of the frozen design
============================================

Run 10 took the run 09 placement (RTL 95f5d55, frozen outline) through scan
stitching, the clock tree and repair after the tree, with the stages of
commit 91024a0 at 8 threads. Branches are balanced only onto tree nets above
them, and the scan chains are regrouped by clock net after the tree, keeping
each chain's ends and length.

The table below gives the figures against their targets, with run 07 for
comparison.

==============================  ==================  ===============  ===============
Figure                          Target              Run 07           Run 10
==============================  ==================  ===============  ===============
clk skew at SS / FF             none set            212 / 154 ps     167 / 140 ps
clk insertion mean at SS        none set            641 ps           733 ps
SRAM clock early at FF          at least 40 ps      -4 to 88 ps      39 to 75 ps
Port registers off the mean     within 30 ps        13 of 404,       7 of 403,
                                                    up to 126 ps     up to 82 ps
WNS before repair (SS)          0                   -480 ps          -136 ps
Hold WNS before repair (FF)     0                   -165 ps          -187 ps
WNS after repair (SS)           0                   -349 ps          -11.7 ps
TNS after repair (SS)           0                   -1.4 ns          -0.12 ns
Hold after repair (FF)          0                   -136 ps (cut)    -110 ps, TNS
                                                                     -18.2 ns
==============================  ==================  ===============  ===============

Regrouping the chains by clock net cut the hold misses from 19,583 to 9,327
endpoints before repair, and the repair then ran to its end in about 50
minutes (5 GB), adding 2.5% of cell area. The worst hold miss left is a
read data register of bank 0. The ``rst_n`` bound is met with the reset
inputs timed from the clock edge. Slew misses remain at SS on the
``test_mode`` and ``scan_en`` trees (up to 1.31 ns) and on a few ``kp_out``
nets (about 365 ps).

A trial route of the older run 04 tree gave the routing figures known so
far. Global routing took 1 h 50 min and left 34,711 overflow, mostly on M6
and M4, at x 180 to 300 um in the SRAM band, where M4 is blocked over the
macros. Detailed routing peaked at 27.7 GB and ended its first iteration with
148,709 violations, and was stopped. This placement has not been routed.

.. image:: images/10_tree_units.png

Trial route of this database
============================

This database was later routed with the trial route stage
(``make trial_route``, commit 8985267, 6 threads): global routing with ten
extra iterations and overflow allowed, then the detailed router bounded to
four iterations. Global routing left 46,268 overflow (M4 27,649, M6
15,769). Pin access took 23 min. The detailed router's first iteration
took 1 h 23 min and ended with::

    [INFO DRT-0199]   Number of violations = 157015.
    [INFO DRT-0267] cpu time = 08:02:25, elapsed time = 01:22:49, memory = 28464.33 (MB), peak = 29430.02 (MB)

It was stopped 40% into the second iteration, with no database written.
The floorplan of runs 12 and 15 followed from this and the probe routes.
