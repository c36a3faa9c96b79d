..
   ==========================================================================
   08_frozen_rtl.rst : placement of the frozen RTL and its outline
   ==========================================================================

===============================
Run 08: placement at RTL freeze
===============================

Run 08 placed RTL 95f5d55, which adds a reset to the APB error response flop
(the reset-from-X check had found ``apb_pslverr`` unknown until the first
access), with the flow and SDC of run 06. It is the measurement behind the
outline fixed at RTL freeze (plan section 7).

The stages reported (SS, estimated parasitics, ideal clocks)::

    worst slack max -31.11
    tns max -1634.11

The table below compares it with run 06. One flop more in the netlist moved
global placement enough to change the worst paths, which are now the
descriptor's compare banks and the finest keypoint queue of ``xscale``.

==========================  ==========  ==========
Figure                      Run 06      Run 08
==========================  ==========  ==========
WNS after timing repair     -4 ps       -31 ps
TNS after timing repair     -7 ps       -1.6 ns
Placed cells                157,197     157,294
Standard-cell area          24,601 um2  24,601 um2
Tap area                    not read    324 um2
Placed utilization          57.2%       57.2%
SLVT share                  16.4%       15.2%
==========================  ==========  ==========

Cells, taps and macros take 52,854 um2. At 54% and 4:1 on the site grid
this gives a core of 626.40 x 156.60 um and a die of 630.72 x 160.92 um
(101,495 um2), which the floorplan now uses. The floorplan check passed
every rule.

.. image:: images/08_placed_units.png
