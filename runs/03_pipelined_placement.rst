..
   ==========================================================================
   03_pipelined_placement.rst : placement after the first timing fixes
   ==========================================================================

====================================
Run 03: placement after timing fixes
====================================

Run 03 took the fixes of run 02 into the RTL and the flow: the pixel and
keypoint port inputs are registered before any decision, the row guard's
write check is a flop ahead of the arbiter, pyramid and pix_in drive the
macro input registers from flops, the desc compare phase is replicated per
group of eight lanes and its head selection compares all pairs at once, the
xscale readiness test is registered, and ``LANES`` is 128. The floorplan
strips the synthesis buffers (14,628 removed) and keeps ``pix_in`` and
``kp_out`` in 50 um regions at their edges during global placement. The
regions are released before legalization, because legalization inside them
stopped on ``DPL-0017``. Synthesis gave 161,716 cells.

The stages reported (SS, estimated parasitics, ideal clocks)::

    [flow] after electrical repair
    worst slack max -539.60
    tns max -668171.62
    ...
    worst slack max -59.06
    tns max -5074.03

The table below compares the two runs.

========================  ==========  ==========
Figure                    Run 02      Run 03
========================  ==========  ==========
WNS after electrical      -649 ps     -540 ps
WNS after timing repair   -415 ps     -59 ps
TNS after timing repair   -110 ns     -5.1 ns
Core                      608 x 152   600 x 150
Placed utilization        not run     58.3%
Cells by Vt (L, R, SL)    not run     49,720, 93,491, 25,653
========================  ==========  ==========

The worst endpoints after timing repair are listed below.

==============================================  ========
Endpoint                                        Slack ps
==============================================  ========
row guard ``patch_age_q[9]``                    -59
row guard ``patch_age_q[19]``                   -49
``apb_prdata[14]``                              -41
xscale fetch ``row_pixels[6]``                  -40
desc ``product_x[0][37]``                       -40
desc ``banks[*].bank[38]``                      -38
nms ``found_cand[42]``                          -37
==============================================  ========

The worst path runs from the row guard's oldest-item word index through a
40-way select of the word timestamps and the subtraction from the current
time, 24 levels in one cycle. The APB read path is registered in the RTL
since this run. The picture shows the port regions at work: ``pix_in`` (red)
sits at the west edge, ``kp_out`` (magenta) at the east edge, and ``desc``
(purple) beside it.

.. image:: images/03_place_repaired_units.png

The check of the placed database failed on one rule: utilization came to
58.3% against a limit of 58%, because the core was sized after the synthesis
buffers were removed and repair then added 9,055 buffers back. The report
also showed slews of up to 5.5 ns on the scan enable trunk and 1.5 ns on
``test_mode`` and on configuration bits tied to one TIELO cell with 122
loads, all constant nets that repair leaves alone. The flow now sizes the
core before removing buffers, gives the scan enable a trunk of small groups
under a root buffer at the port, buffers ``test_mode`` the same way, and
gives every tie load its own cell. Hold was not judged: the clocks are
ideal until the tree is built.
