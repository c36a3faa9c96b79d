..
   ==========================================================================
   06_no_fanout_limit.rst : placement without the SDC fanout limit
   ==========================================================================

==================================
Run 06: no fanout limit in the SDC
==================================

Run 06 repeated run 05 on the same netlist with one change, the SDC's
``set_max_fanout 32`` removed (commit bf33b74). Under that limit electrical
repair had built BUFx2 trees of 24 to 32 loads per level on data paths, at
80 to 120 ps a level, and timing repair could not take them apart again.
Without it, repair buffers the large nets for slew and capacitance only,
with BUFx6f to BUFx24 cells. The scan enable and test mode trees are built
by the flow's own script before repair, as in run 05.

The stages reported (SS, estimated parasitics, ideal clocks)::

    [flow] after electrical repair
    worst slack max -620.17
    tns max -229453.92
    ...
        final |  55 | 1238 | 77 | 27 | 52 | +0.0% | 0.120 | ... | 0 | u_desc/banks\[2\].bank\[109\]$_DFF_P_/D
    worst slack max -3.91
    tns max -6.64

Timing repair closed every endpoint in its own view, and legalization then
left six endpoints between -4 ps and 0 ps. The table below compares the runs.

==========================  ==========  ==========
Figure                      Run 05      Run 06
==========================  ==========  ==========
WNS after timing repair     -56 ps      -4 ps
TNS after timing repair     -13.4 ns    -7 ps
Violating endpoints         700         6
Placed cells                157,382     157,197
Buffers                     10,558      10,370
Standard-cell area          24,212 um2  24,601 um2
Placed utilization          56.8%       57.2%
SLVT share                  16.7%       16.4%
==========================  ==========  ==========

The worst endpoints are listed below.

==============================================  ========
Endpoint                                        Slack ps
==============================================  ========
kp_out ``m_axis_tdata[5]``                      -3.9
linebuf bank 9 ``wdata_q[16]``                  -1.6
nms layer 2 queue ``entry_q[171]``              -0.8
linebuf bank 9 ``wdata_q[22]``                  -0.3
nms layer 2 queue ``entry_q[172]``              -0.05
==============================================  ========

The worst path starts at the record FIFO's read slot flop in ``kp_out``,
which selects all 640 bits of the output register through a buffer tree
of nine levels (600 ps) before the last gates. A replicated select flop
would shorten it if it stays critical after the clock tree. The floorplan
check passed every rule. Hold, skew and routing are judged after the clock
tree.

.. image:: images/06_placed_units.png
