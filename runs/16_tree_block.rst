..
   ==========================================================================
   16_tree_block.rst : clock tree and repair of the run 15 placement
   ==========================================================================

===============================================
Run 16: tree and repair of the run 15 placement
===============================================

Run 16 took the run 15 placement (commit 8320546) through scan stitching,
the clock tree and repair after it, at 8 threads, with the stages of that
commit: the SRAM branch aims 20 ps past its 40 ps, and hold repair may use
the HB delay cells. The database is ``build/flow/cts_repaired.odb``.

==============================  ==================  ===============  ===============
Figure                          Target              Run 10           Run 16
==============================  ==================  ===============  ===============
clk skew at SS / FF             none set            167 / 140 ps     110 / 83 ps
clk insertion mean at SS / FF   none set            733 / 481 ps     646 / 425 ps
SRAM clock early at FF          at least 40 ps      39 to 75 ps      28 to 70 ps,
                                                                     two below 40
Port registers off the mean     within 30 ps        7 of 403,        0 of 404,
                                                    up to 82 ps      at most 25 ps
WNS before repair (SS)          0                   -136 ps          -111 ps
Hold WNS before repair (FF)     0                   -187 ps          -119 ps
Hold endpoints before repair    0                   9,899            9,563
WNS after setup repair (SS)     0                   not read         -10.7 ps,
                                                                     TNS -0.06 ns
Hold after repair (FF)          0                   -110 ps, TNS     -15.6 ps, TNS
                                                    -18.2 ns         -0.018 ns
Hold buffers                                        775              362
WNS after repair (SS)           0                   -11.7 ps         -44.6 ps,
                                                                     TNS -2.07 ns
==============================  ==================  ===============  ===============

The tree is shorter and tighter than run 10's, since the logic now sits in
one band above the macros. Hold repair with the delay cells left -15.6 ps
(a scan input of the row guard) where BUFx2 alone had left -110 ps, but the
stage's last steps cost setup: WNS went from -10.7 ps to -44.6 ps. The
worst paths then run from ``u_xscale/cq_pop[4]`` into the entries of
``u_nms`` queue 4: the pop fans out through five buffer levels to an
inverter with 74 loads and a BUFx24 with 96, and the next step, across
that 96-load net into an OR3, takes 162 ps (report of this database at SS
with estimated parasitics). Two
SRAM clocks are short of their 40 ps at FF: bank 9 at 28.3 ps and bank 4 at
32.9 ps; the branch finder found no earlier tap near them.

Slew misses left at SS, from the stage's report::

    clone_1_u_xscale/main_gate.u_icg/SE   320.00  649.17 -329.17 (VIOLATED)
    u_linebuf/_38589_/B1                  320.00  416.71  -96.71 (VIOLATED)
    u_nms/g_queue[0].u_queue.valid_q[3]$_SDFF_PP0_/SE  320.00  341.91  -21.91 (VIOLATED)
    scan_en_l0_502/Y                      320.00  340.25  -20.25 (VIOLATED)

The scan enable leaves (32 loads on a BUFx4) sit about 20 ps over the
limit, and a clock gate that setup repair cloned hangs on a leaf far from
it. The test mode tree and the upper scan enable levels, which reached
1.31 ns in run 10, no longer appear.

Probe route of the repaired tree
================================

A global route of ``cts_repaired.odb`` with ten extra iterations (2 threads,
38 min of routing) gave::

    Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      1578316    705659   44.71%     4 / 0 / 244
    M4      1957277    816873   41.74%     5 / 1 / 762
    M6      1657046    678180   40.93%     4 / 0 / 492
    Total  11564702   4015959   34.73%    15 / 15 / 1618

The overflow left lies above the middle pairs, at x 220 to 340 um and y 60
to 140 um, where the read select meets the rest of the logic; 1,428 of the
overflow in the report is horizontal. The route stage (50 extra iterations,
stopping on any overflow) was started on the same database and was in its
fifteenth extra iteration, 70 minutes after its first, when this record was written;
its result is not read.
