..
   ==========================================================================
   05_registered_guard.rst : placement after the guard and pyramid registers
   ==========================================================================

========================================
Run 05: registered stamp select and pick
========================================

Run 05 takes the two worst paths of run 04 out of the RTL (commit 83ee38b).
The row guard now selects the stamp of an item's last word in one cycle and
subtracts it from the time base in the next, and the pyramid registers its
choice of the next target row before it selects the row parameters. The
guard's drop reaches ``desc`` and ``xscale`` one cycle later, so both hold a
claimed queue head for five cycles instead of four. The bench passed all 12
runs at 516 px/kcycle (drain 8,285 cycles), and the mutant check caught 26 of
30 and 17 of 20.

Synthesis gave 161,583 cells. The placed design has 157,382 cells (10,558
buffers) with 24,212 um2 of standard-cell area in a core of 608.04 x 152.01
um, 56.8% used, and 16.7% SLVT cells. The floorplan check passed every rule.

The stages reported (SS, estimated parasitics, ideal clocks)::

    [flow] after electrical repair
    worst slack max -581.64
    ...
        final |  19 | 2336 | 16 | 6 | 20 | +0.0% | -56.469 | ... | 700 | u_desc/pick_u\[3\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -56.01
    tns max -13441.25

The two fixed paths left the top of the list, but WNS did not improve. The
table below compares the runs.

==========================  ==========  ==========
Figure                      Run 04      Run 05
==========================  ==========  ==========
WNS after timing repair     -55 ps      -56 ps
TNS after timing repair     -7.8 ns     -13.4 ns
Violating endpoints         not kept    700
Placed cells                not kept    157,382
Placed utilization          56.9%       56.8%
SLVT share                  15.9%       16.7%
==========================  ==========  ==========

The worst endpoints are listed below.

==============================================  ========
Endpoint                                        Slack ps
==============================================  ========
kp_out ``slot_enable_q[0]``                     -56
desc ``pick_u[3]``                              -55
nms ``ev_cand_overflow``                        -54
desc ``banks[*].bank[42]``                      -54
desc ``banks[*].bank[3]``                       -52
==============================================  ========

The paths now spread over many units, and most of them run through the
fanout buffers that electrical repair inserts for the SDC's fanout limit of
32 (BUFx2 cells driving 24 to 32 loads at 80 to 120 ps each). The worst
path has one INVx1 in ``kp_out`` driving a long net to 15 loads (577 ps).
Timing repair sized 2,336 cells and inserted only 16 buffers, and stalled at
-74 ps for about 2,000 iterations before the last pass. The next run tries
the repair without the fanout limit on data nets, since the scan enable and
test mode trees are now built by script.

.. image:: images/05_placed_units.png
