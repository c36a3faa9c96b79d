..
   ==========================================================================
   25_unit_enables.rst : unit enables and the new tree stage through repair
   ==========================================================================

=====================================================
Run 25: unit clock enables and the upsized-gate tree
=====================================================

Run 25 is ``make route THREADS=8`` from a clean build folder at commit
c4675f4: run 24's RTL with the coarse enables that follow each unit's work
(finding A2), the ``idle_gap`` bench run, and the tree stage of commit
57827ec (gates upsized ahead of the tree, branch balance by unit and then
by gate). Figures are at SS on placement estimates unless a line says
otherwise, and SRAM figures rest on the macro's typical-only view.

Placement
=========

Global placement ran at the same density (0.52, 36.4% of the free core)
with 33,923 cells in the reader fence, and ``check_floorplan`` passed every
rule. The netlist differs from run 24 only in the enable logic at the top
and the activity outputs of seven units, yet the placement came out worse::

    [flow] after electrical repair
    worst slack max -765.84
    ...
    worst slack max -308.04
    tns max -171649.47

The worst path before timing repair runs from the pyramid's
``fetch_index_q`` through the pyramid's write request, the line buffer's
write select and 21- to 31-fanout buffer trees into a bank's ``wdata_q``
(1,637 ps of arrival against 920). Repair ended on the row guard's
``c0_ok`` at -312 ps. The same netlist change moved the placement of whole
units, so one seeded placement does not predict the next; the cause was not
found in this run.

Clock tree
==========

The tree stage resized 244 gates (10 of them at a macro)::

    [INFO CTS-0036]  inserted 327 delay buffers
    [clock] clk  ss  registers  30176  insertion min  878.2  max 1100.6  mean  988.6  skew 222.4 ps
    [clock] clk  ff  registers  30176  insertion min  566.5  max  725.1  mean  633.8  skew 158.6 ps
    [clock] clock pin slew, worst of 30636 pins over the loaded corners 202.1 ps (u_desc/rec_keypoint[21]$_DFFE_PP_/CLK)
    [clock] port registers ss    404, 95 beyond 50 ps, worst off the mean  111.9 ps (u_kp_out/m_axis_tdata\[12\]$_SDFFE_PP0P_)

The table below compares it with run 24's tree and with the same stage on
run 24's placement.

==========================  ==================  ==================  ==================
Figure (estimated)          Run 24 tree         Run 24 placement,   Run 25
                                                new stage
==========================  ==================  ==================  ==================
Delay buffers               438                 347                 327
clk insertion SS, mean      1,031.7 ps          889.2 ps            988.6 ps
clk skew SS / FF            320.3 / 162.7 ps    173.0 / 117.5 ps    222.4 / 158.6 ps
Port registers over 50 ps   131, +213.3 ps      131, +88.0 ps       95, +111.9 ps
Clock pin slew, worst       290.7 ps            223.4 ps            202.1 ps
SRAM clock early at FF      56.3 to 70.6 ps     58.5 to 71.4 ps     59.1 to 65.8 ps
==========================  ==================  ==================  ==================

Every SRAM stays at least 40 ps early at FF. The late port registers are
the ``kp_out`` output registers at the east end, whose unit gate feeds two
levels of gates below it.

Repair after the tree
=====================

Before repair the design read -590.9 ps (-288.3 ns) of setup and -209.6 ps
of hold. The repair had not ended when this record was written.

Power estimate
==============

Estimated as in run 24: OpenSTA on ``cts.odb`` of this run with placement
parasitics at the typical corner, and the activity that each ``signoff``
power run simulated on this netlist. The table below sets it against run 24, whose coarse gates
follow only the frame.

============  =================  =================  ==========
Workload      Run 24, cells      Run 25, cells      Run 25 ratio
============  =================  =================  ==========
full load     38.38 mW           36.21 mW           100%
camera        17.68 mW (46.1%)   10.05 mW           27.8%
no frame      4.56 mW (11.9%)    3.75 mW            10.3%
============  =================  =================  ==========

With the unit enables the camera ratio falls from an estimated 46.1% to
27.8%, under the 40% limit, and the clock network at one camera's rate from
11.6 to 6.2 mW. The no-frame ratio stays under 15%. Both are estimates on
placement parasitics of an unrepaired tree; the requirement is measured by
``make power_check`` on a routed database, which has not been built.

Open
====

* Repair after the tree, global route and everything after it.
* The placement spread between runs 24 and 25 on nearly the same netlist.
* The tree: port registers at the east end, clock pin slew, insertion.
