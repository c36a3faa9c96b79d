..
   ==========================================================================
   04_sized_core.rst : placement with the core sized before buffer removal
   ==========================================================================

========================================
Run 04: core sized before buffer removal
========================================

Run 04 repeated run 03 (synthesis now 161,555 cells, 15,128 of them
buffers) with four changes: the APB read data registered in
the setup phase, the core sized from the synthesized area before the
synthesis buffers are removed, a scan enable trunk of small groups under a
root buffer at the port (904, 151, 26, 5 and 1 buffers), ``test_mode``
buffered the same way, and one tie cell per load (154 TIELO cells added).

The stages reported (SS, estimated parasitics, ideal clocks)::

    [flow] after electrical repair
    worst slack max -526.62
    tns max -839384.00
    ...
    worst slack max -54.86
    tns max -7825.97

The placed check passed every rule, with utilization at 56.9% of a core of
606.96 x 151.74 um. The table below compares the two runs.

==========================  ==========  ==========
Figure                      Run 03      Run 04
==========================  ==========  ==========
WNS after timing repair     -59 ps      -55 ps
TNS after timing repair     -5.1 ns     -7.8 ns
Core                        600 x 150   607 x 152
Placed utilization          58.3%       56.9%
SLVT share                  15.2%       15.9%
Worst slew (constant nets)  5.5 ns      1.3 ns
==========================  ==========  ==========

The worst endpoints are listed below.

==============================================  ========
Endpoint                                        Slack ps
==============================================  ========
row guard ``patch_age_q[9]``                    -55
row guard ``patch_age_q[19]``                   -51
pyramid ``width_q[9]``                          -47
desc ``banks[*].bank[42]``                      -45
desc ``product_x[0][37]``                       -44
==============================================  ========

WNS is 5 ps short of the goal of -50 ps (5% of the period). The row guard
path is unchanged from run 03: a 40-way select of the word timestamps and a
subtraction in one cycle, which needs its own register stage. The pyramid
path runs through three fanout buffers (BUFx2 driving 32 loads each, about
120 ps apiece) on its write enables, which a replicated enable flop would
remove. Three electrical faults remain in the report: the ``test_mode``
trunk still has a 1.3 ns slew at its middle buffer, two ``nms`` nets have
960 ps, and a few repair buffers drive 34 or 35 loads against the limit of
32. Hold and clock skew were not judged, since the clock tree is not built.

.. image:: images/04_placed_units.png
