..
   ==========================================================================
   11_band_gaps.rst : placements without cells between the macro pairs
   ==========================================================================

==============================================
Run 11: placements with empty gaps in the band
==============================================

Run 11 tried to clear the horizontal overflow of the macro band by keeping
cells out of the gaps between the backs of the macro pairs, with the pairs
still spread over the whole strip as in runs 05 to 10. It used the frozen
RTL (95f5d55) and the outline of run 09, at 8 threads unless stated. None of
its placements was kept. It led to the floorplan of run 12.

Congestion of the run 10 database
=================================

A global route of the run 10 tree with three extra iterations (4 threads,
6 min 46 s) gave::

    Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M4      1957773    903120   46.13%     8 / 1 / 95659
    M6      1657046    853233   51.49%     7 / 0 / 28139
    M7      1666459    136057    8.16%     1 / 4 / 83
    Total  11564031   4024256   34.80%    22 / 16 / 136830

Of the overflow in its congestion report, 35,826 was horizontal and 214
vertical. All of the horizontal part lay below y = 100 um, over the right
macro of the second pair, the gap behind it and the middle pairs (x 200 to
440 um). M7 was 8% used. Over a macro only M5 to M7 are free, so M6 is the
one horizontal layer there.

Attempts
========

==  =========================================  ===================================================
#   Change                                     Result
==  =========================================  ===================================================
a   hard placement blockages over the six      global placement stopped (GPL-0307, divergence):
    gaps, 50 um port regions                   it counted the whole blockage area (14,999 um2)
                                               as fixed area of each port region, whose
                                               utilization read -2.25%
b   rows, taps and end caps removed in the     placement reverted to iteration 421 at 13.3%
    gaps, 50 um port regions                   overflow; three repair buffers in a gap stopped
                                               legalization (DPL-0036); with a wider move limit,
                                               WNS -228 ps and TNS -74 ns after repair
c   as b, port regions 15 um wide above the    reverted to iteration 419 at 13.3% overflow
    band
d   as b, no port regions (4 threads, then 8)  converged at iteration 481, 9.9% overflow, HPWL
                                               1.569 m against 1.747 m; after repair_design WNS
                                               -1,145 ps, and repair_timing stalled at -468 ps
                                               on ``s_axis_tready`` (TNS -136 ns); stopped
e   as c, with ``-timing_driven`` off, or      the same placement as c, to the digit; a third
    without the last net reweight at 21%       variant, ``-disable_routability_driven``, was
    overflow (4 threads each)                  stopped unfinished
==  =========================================  ===================================================

In b, the worst path ran from a ``pyramid`` fetch index through the
``linebuf`` write arbitration to the write data register of bank 8, with
355 ps on one wire of the write select, which is spread over three score
banks. In d, ``pix_in`` sat about 250 um from its pins. Runs 07 to 09 also
reverted at 13.3% overflow, so the divergence with port regions predates
this run; it reached -1.4 ps there after repair.

Conclusion
==========

Emptying the gaps took about 15,000 um2 of placeable area out of the band
and pushed the logic up. The plan (section 7) asks for the pairs as one
block of about 440 um along the south edge, which removes the gaps instead
of emptying them and leaves full-height room at both ends. Run 12 does that.
