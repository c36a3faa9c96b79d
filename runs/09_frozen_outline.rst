..
   ==========================================================================
   09_frozen_outline.rst : placement in the outline fixed at RTL freeze
   ==========================================================================

================================
Run 09: placement in the outline
================================

Run 09 placed the frozen RTL (95f5d55) in the outline fixed from run 08, a
core of 626.40 x 156.60 um (commit 94e89f9). Nothing else changed.

The stages reported (SS, estimated parasitics, ideal clocks)::

    Floorplan: core 626.400 x 156.600 um, die 630.720 x 160.920 um
    worst slack max -1.41
    tns max -4.22
    PASS  utilization            53.9% of the core (limits 50 to 58%)

The table below compares it with run 08.

==========================  ==========  ==========
Figure                      Run 08      Run 09
==========================  ==========  ==========
Core                        608 x 152   626 x 157
WNS after timing repair     -31 ps      -1.4 ps
TNS after timing repair     -1.6 ns     -4 ps
Violating endpoints         44          5
Placed cells                157,294     157,507
Standard-cell area          24,601 um2  24,650 um2
Placed utilization          57.2%       53.9%
SLVT share                  15.2%       15.1%
==========================  ==========  ==========

The five endpoints left are four write data registers of bank 9 and one
output register of ``kp_out``, all within 1.5 ps. The floorplan check passed
every rule. The clock tree and routing of this placement are the next run.

.. image:: images/09_placed_units.png
