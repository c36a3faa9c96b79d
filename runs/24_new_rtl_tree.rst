..
   ==========================================================================
   24_new_rtl_tree.rst : tap-register RTL placed, clock gates in the tree
   ==========================================================================

=========================================================
Run 24: the tap-register RTL placed, and its clock tree
=========================================================

Run 24 is the first flow run of the RTL with the tap registers, the
registered selects and the coarse clock gates (commit 15dbcef, with the
branch-domain fix of commit 8523a10 in the tree stage). It ran ``make route
THREADS=8`` in a build folder of its own. Synthesis gave the same netlist
as the earlier synthesis of this RTL, so floorplan and global placement were
reused by their stamps. Figures are at SS on placement estimates unless a
line says otherwise; SRAM figures rest on the macro's typical-only view and
are estimates.

Placement
=========

Global placement ran at a density of 0.52 (36.4% of the free core) with
33,976 cells in the reader fence, and ``check_floorplan`` passed every rule.
Detailed placement and repair::

    [flow] after electrical repair
    worst slack max -509.06
    tns max -701998.12
    ...
    worst slack max -166.86
    tns max -29315.00

This is the best placement so far: run 23 variant 5 ended at -306.9 ps and
-12.0 ns on the older netlist, and none of the worst classes below is a
read return or a detector window path. The worst classes (start to end,
worst slack, endpoints) are:

=============================================================  ==========  =========
Path class                                                     Worst (ps)  Endpoints
=============================================================  ==========  =========
``u_pyramid/pyr_wr_layer`` to ``u_row_guard/pyr_ok``           -166.9      1
``u_xscale/cand`` to ``u_xscale/divide_start``                 -145.5      1
``u_desc/fetch/row_pixels`` to ``u_desc/column_sum``           -92.0       22
``u_xscale/center`` to ``scorer/dark_pair_q``, ``bright_pair_q``  -92.0    106
``u_pyramid/pick_q`` to ``u_pyramid/last_word_q``              -91.5       4
``u_desc/gx`` to ``u_desc/orientation/major``                  -89.7       19
``u_pix_in/c0_wr_word`` to ``u_row_guard/c0_ok``               -82.3       1
``u_detect/u_score/dark_pair_q`` to ``arc_min_q``              -82.3       44
=============================================================  ==========  =========

Both worst paths end in a long wire into the capturing flop (38 fF and
41 fF, 90 and 146 ps) behind a compare chain of 12 to 18 cell levels, and
repair did not move them in 1,000 iterations. The picture shows the
repaired tree's cells by unit. ``xscale`` (blue) is split between the top
of the west end and the middle, beside ``nms`` (teal).

.. image:: images/24_tree_units.png

Clock tree
==========

With the coarse gates in the netlist the tree builder treats each gate as
a sink of the register tree, builds a tree under every gate, and then pads
every subtree to the latency of the deepest with chains of delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 438 delay buffers
    [clock] clk  ss  registers  30149  insertion min  924.8  max 1245.1  mean 1031.7  skew 320.3 ps
    [clock] clock pin slew, worst of 30609 pins over the loaded corners 290.7 ps (u_linebuf/g_bank[3].u_bank.u_sram/u_ram/clk)

A register of ``u_linebuf`` reached its clock through the trunk, the unit's
gate (ICGx1, 96 ps of output slew) and then 14 delay buffers in a row
(250 ps) before its own tree. Run 22 had 724 ps of mean insertion on the
netlist without gates. Each ICGx1 level cost 60 to 80 ps, and the SRAM
gates, which drive the 25 fF macro pin directly, gave the 290.7 ps slew.

The branch balance of the tree stage moved any branch onto any free tree
net. With the gates in the netlist that would have put fine gates outside
their unit's gate, clocking their registers while the unit is stopped.
Commit 8523a10 limits each move to the subtree of the gate above the branch
(finding A3 of the design review).

The table below compares three trees on the same placed database: the
run's own, and two stage variants run from its ``scan_stitched.odb`` at
6 threads in separate folders.

==========================  =====================  =====================  =====================
Figure (estimated)          Run 24 tree            Gates upsized, unit    Delay chains taken
                                                   then gate balance      out
==========================  =====================  =====================  =====================
Delay buffers               438                    347                    0
clk insertion SS, mean      1,031.7 ps             889.2 ps               745.9 ps
clk skew SS / FF            320.3 / 162.7 ps       173.0 / 117.5 ps       515.9 / 367.2 ps
Port registers over 50 ps   131 (SS), worst        131 (SS), worst        not reported
                            +213.3 ps              +88.0 ps
Clock pin slew, worst       290.7 ps (SRAM pin)    223.4 ps (register)    not reported
SRAM clock early at FF      56.3 to 70.6 ps        58.5 to 71.4 ps        not reported
==========================  =====================  =====================  =====================

The middle variant (commit 57827ec) resizes every ICGx1 ahead of the tree,
ICGx5 at a macro and ICGx3 elsewhere, both LVT, and balances in two levels:
whole gated units on the free tree, then the gates inside each unit. It is
the flow's tree stage from run 25 on. The last variant removed every delay
chain under ``clk`` and left the balance to branch moves; the deepest
subtree still reached 954 ps, the moves within 80 um could not bring the
rest up to it, and the stage was stopped after its balance passes.

Repair after the tree (run's own tree)::

    [flow] before repair
    worst slack max -392.72
    tns max -101440.80
    worst slack min -258.89
    [flow] shift mode before hold repair
    worst slack min -110.03
    [flow] shift mode after hold repair
    worst slack min 9.81
    [flow] after repair
    worst slack max -404.07
    tns max -151862.17
    worst slack min 4.17

Hold closes in both modes. Setup is lost to the tree: 320 ps of skew and
about 830 ps of insertion below the last common buffer, over which the 5%
derates take about 80 ps from every path between units.

Power estimate
==============

``signoff``'s power check needs routed nets (``extraction found no routed
net``), so the ratios were estimated on the repaired tree with OpenSTA: the
activity that each power run of ``signoff`` simulated on this netlist
(``activity/activity.tcl``), placement parasitics, the typical corner.
Standard-cell power is the total less the macro group.

============  =============  ==========  ===========  =======
Workload      Standard cell  Clock       Sequential   Ratio
============  =============  ==========  ===========  =======
full load     38.36 mW       17.0 mW     13.4 mW      100%
camera        17.71 mW       11.6 mW     4.90 mW      46.1%
no frame      4.56 mW        3.33 mW     0.54 mW      11.9%
============  =============  ==========  ===========  =======

With no frame the coarse gates bring the ratio from run 19's 30.9% to an
estimated 11.9%, under the 15% limit. At one camera's rate every coarse gate
stays open (finding A2) and the ratio rises to an estimated 46.1%. These are
estimates on placement parasitics, not the measurement of the requirement.

Global route
============

The route stage's global route (30 congestion iterations, no overflow
allowed) was still in its maze routing after 90 minutes when this record
was written.

Open
====

* Path classes of the table above, fixed in the RTL or by placement.
* Tree: port registers (``kp_out`` output registers up to 88 ps late),
  clock pin slew, and about 890 ps of insertion set by the deepest gated
  subtree.
* Camera ratio (finding A2, run 25).
* Global route, detailed route and sign-off of this RTL.
