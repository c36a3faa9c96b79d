..
   ==========================================================================
   15_channels_cleared.rst : channels cleared by a second global placement
   ==========================================================================

====================================================
Run 15: bank registers at the pins, channels cleared
====================================================

Run 15 starts from the global placement of run 12 (the macro block) and
adds one step before repair (``flow/bank_wrappers.tcl``):

1. the port regions are released;
2. each cell that a macro signal pin reaches directly (5,220 cells: read
   data registers, and the registers and inverters that drive the write
   data, address and enable pins) is put in its pair channel at the pin's
   height and held (FIRM);
3. a placement blockage covers each channel between the halos;
4. global placement runs again from the current positions
   (``-skip_initial_place``), which moves every other cell out of the
   channels;
5. the blockages are removed and the registers released, so that repair
   buffers may still use the channels.

It ran first as an experiment at 7 threads, whose figures are below, then
as the flow's place stage at 8 threads, whose global placement matched it
iteration for iteration.

The stages reported (SS, estimated parasitics, ideal clocks)::

    [flow] bank wrappers: 5220 cells moved beside their macro pins
        391 |   0.0998 |  1.545283e+06 |          |  6.57e-05 |
    [flow] after electrical repair
    worst slack max -553.31
    tns max -261030.86
    worst slack max -34.13
    tns max -1269.87

The second placement converged at 9.98% overflow without a revert, with a
shorter wire length than run 12 (1.545 m against 1.606 m). It put nearly
all logic above the macro band: at the target density of 0.60 the band
above the macros holds all the cells, so the full-height room at the ends
stays mostly empty. Timing repair reached -13.4 ps on 17 endpoints, the
worst an address register of bank 8; the last legalization left -34.1 ps
and TNS -1.27 ns.

The probe route (three extra iterations, 4 threads)::

    Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      1578269    623654   39.52%     4 / 1 / 255
    M4      1957277    736695   37.64%     3 / 0 / 913
    M6      1657046    680919   41.09%     4 / 1 / 878
    Total  11564655   3606523   31.19%    13 / 14 / 2148

==========================  ==========  ==========
Figure                      Run 12      Run 15
==========================  ==========  ==========
Probe overflow              34,681      2,148
Horizontal in the report    16,000      2,047
WNS after placement         -1.16 ps    -34.1 ps
TNS after placement         -0.001 ns   -1.27 ns
Buffers from repair_design  9,536       13,365
==========================  ==========  ==========

The overflow left lies above the middle pairs (x 220 to 340 um), where the
read select meets the rest of the logic. The price is 33 ps of setup and
wire across the empty ends for the port units, which the tree and repair
stages are next to judge.

.. image:: images/15_placed_units.png
