..
   ==========================================================================
   12_macro_block.rst : the macro pairs as one block
   ==========================================================================

====================================
Run 12: the macro pairs as one block
====================================

Run 12 places the frozen RTL (95f5d55) in the fixed outline with the five
macro pairs back to back, halo against halo, in one block of 448 um centred
on the south edge, as plan section 7 asks. The ends of the strip keep 89 um
of full-height room each, and the port regions are 15 um wide. The stages
ran at 8 threads.

Changes against run 10:

- floorplan: the pairs as one block (no gaps between their backs); port
  regions 15 um wide instead of 50 um;
- legalization moves a cell up to 40 um across and 90 um up or down (a
  repair buffer over the middle of the block stopped the stock limits with
  DPL-0036);
- scan enable and test mode trees: a load further than 60 um from its
  driver gets its own chain of repeaters (102 here), since repair leaves
  these constant nets alone and run 10 had 1.31 ns of slew on them;
- clock tree: the SRAM branch aims 20 ps past its 40 ps (10 ps in run 10);
- hold repair may use the HB delay cells.

Placement
=========

The stages reported (SS, estimated parasitics, ideal clocks)::

    [WARNING GPL-0999] Revert to iter:  421 overflow: 0.131 HPWL: 1605960652
    [flow] after electrical repair
    worst slack max -664.46
    tns max -268998.25
    worst slack max -1.16
    tns max -1.16
    PASS  utilization            54.0% of the core (limits 50 to 58%)
    PASS  floorplan              0 rules failed

Global placement reverted at 13.1% overflow, as in runs 07 to 11. Repair
inserted 9,536 buffers for slew and capacitance, and timing repair left one
endpoint 1.16 ps short (``u_nms/found_cand[37]``).

==========================  ==========  ==========
Figure                      Run 09      Run 12
==========================  ==========  ==========
Global placement HPWL       1.524 m     1.606 m
WNS after timing repair     -1.4 ps     -1.16 ps
TNS after timing repair     -4 ps       -1.16 ps
Placed utilization          53.9%       54.0%
==========================  ==========  ==========

.. image:: images/12_placed_units.png
