..
   ==========================================================================
   30_clock_kept.rst : clock wires kept through the repair at global route
   ==========================================================================

=================================================
Run 30: clock wires kept through the global route
=================================================

Run 30 is ``make route THREADS=8`` from run 28's repaired tree
(``cts_repaired.odb``, RTL 9b23bef), with the route and ECO stages of
commit eae8e3a. Every stage up to the tree's
repair was found unchanged and skipped. Figures are at SS unless a line
says otherwise. SRAM figures rest on the macro's typical-only view and are
estimates.

1 Cause
=======

In run 29 the detailed route's first iteration left 277,028 violations,
2.4 times run 28's. The global route stage's database held wires on only
131 of its 3,357 routed clock nets, against 3,357 right after the signal
global route: the end of the router's incremental mode, after the repairs,
had destroyed them, and the detailed route laid the tree again over tracks
that the signal route had left to it.

Two trials of the stage on run 29's database (scripts outside the
repository, with 30 setup iterations in place of 300):

* Locking every cell on a clock net for the repair, and barring the
  resizing of flops, kept no cell from moving or changing (0 of 35,286),
  yet 2,660 of the 3,357 clock nets lost their wires. The new check at the
  end of the stage stopped it::

      [flow] 697 clock nets with wires after the repair, 2660 lost
      FLOW ERROR: global route after repair: 2660 clock nets lost their wires, first net8676 ...

  The nets that kept their wires are the trunk and root nets (5.5 pins on
  average); the lost ones are mostly leaf nets (13.0 pins). The router
  sets its incremental mode up afresh when the block holds detailed
  routes; that is the likely cause, and it was not traced further.
* The stage now detaches the clock wires from their nets while the
  incremental mode ends and attaches them again after it. The cells on
  clock nets stay locked and the flops may not be resized, so that each
  wire still reaches its pins; the stage stops if any such cell moved or
  changed, or if a routed clock net has no wire after it.

The first two passes of the stage (commits a04b183, with the wires
detached for the whole incremental mode, and eeaeb2c) stopped in the setup
repair at the same point::

    1314* |  24 |  179 |  53 |  18 |  17 | +0.0% |  -50.215 |  -28553.7 | ...
    [ERROR GRT-0013] Net u_kp_out/net23102 is not present in FastRouteCore structures when trying to merge with net u_nms/net1510

The repair removed a buffer between a net that the electrical repair had
made in the same incremental mode and an older one, and the router, which
routes new nets only when the mode ends, did not hold the new one. The
setup repair now runs without buffer removal, in the ECO stage as well.

The ECO stage ends the same incremental mode on a fully routed database,
so it now detaches the wires of every net that keeps its pins in the same
way (commit 50f8586).

2 Clock route
=============

The clock route stage removed 40 tree buffers with no load and took the
clock rule off 1,946 nets. The tree has 3,344 clock nets. The clock global
route had no overflow, and the clock detailed route ended clean after four
iterations (2,981, 36, 4, 0 violations; 4.8 minutes for the first)::

    [flow] clock detailed route: 0 markers
    [flow] clock nets without wires: 0 of 3344 ()

On the extracted clock wires, with the signal nets on placement estimates::

    [clock] clk  ss  registers  30683  insertion min  738.3  max  973.1  mean  829.0  skew 234.8 ps
    [clock] clk  ff  registers  30683  insertion min  471.1  max  627.2  mean  520.7  skew 156.1 ps
    [clock] pclk ss  registers    450  insertion min  307.2  max  318.1  mean  312.4  skew  10.9 ps
    [clock] port registers ss    406, 47 beyond 50 ps, worst off the mean   97.8 ps (beat_wake_q$_DFF_P_), spread  -59.9 to   97.8 ps
    [clock] port registers ff    406, 4 beyond 50 ps, worst off the mean   62.6 ps (beat_wake_q$_DFF_P_), spread  -31.2 to   62.6 ps

The flow's report gives SRAM clocks 38.5 ps (bank 1) to 70.3 ps early at
FF, with banks 1 and 2 under 40. The own check (``make sram_offset_bad``
on ``clock_routed.odb``) gives 48.3 to 70.1 ps and passes every bank; it
reads the database as unrouted, since it looks for wires on signal nets
only, and so times the clock on placement estimates. Its failure on the
bad input was seen::

    FAIL  SRAM u_linebuf/g_bank\[0\].u_bank.u_sram/u_ram: -128.7 ps early at FF (clock 617.9, first launch 489.2, at least 40)
    PASS  sram_offset_bad: failed as it must

3 Global route of the signal nets
=================================

The third pass (commit eae8e3a) ran through. The signal global route had
no overflow, with 2.51 m of wire and 27.4% of the derated capacity in use
(M2 40.6%, M3 34.3%, M4 33.9%), in 8.2 minutes. The repair locked 35,246
of the 35,256 cells on clock nets, and every routed clock net kept its
wires::

    [flow] locked 35246 of 35256 cells on clock nets for the repair
    [flow] 3344 clock nets with wires before the repair
    [flow] 3344 clock nets with wires after the repair, 0 lost

The electrical repair found 3,709 pins over a limit on 567 nets and added
480 cells; 45 pins on 5 nets were left. The setup repair ended at
-47.2 ps on its own parasitics (68 buffers, 616 cells resized, 540 of them
by Vt), and the hold repair added 186 buffers. The slack on the rerouted
wires is worse than the repair's own figure, since the nets it changed
were timed on placement estimates. The table compares the figures on the
global-route wires (merged SPEF).

=========================  ===============  ===============  ===============
Figure                     run 28           run 29           run 30
=========================  ===============  ===============  ===============
setup before repair        n/a              -292.5 ps        -292.5 ps
setup after repair         -143.7 ps        -117.5 ps        -156.9 ps
TNS after repair           -60.1 ns         -34.5 ns         -40.9 ns
hold after repair          -111.0 ps        -9.6 ps          -8.7 ps
clock skew at SS           303.8 ps         232.9 ps         234.8 ps
clock wires kept           n/a              131 of 3,357     3,344 of 3,344
=========================  ===============  ===============  ===============

Run 30's setup after repair is 39 ps worse than run 29's. Its repair could
not remove buffers, move or resize flops, and the clock cells' lock kept
the legalizer from moving the flops aside for the hold buffers. The clock
figures are those of the extracted clock wires, which the repair did not
change. Ten clock nets that the end of the incremental mode routed again
took their extracted parasitics back from the merge. The nets of one
cloned clock gate (``clone_1_u_xscale/main_gate.u_icg``) are not found by
name in the merged SPEF (STA-1648 and STA-1650, 20 warnings for each
corner), so they keep their estimate.

4 Detailed route
================

The detailed route (8 threads) started at 19:15 with every clock net
routed. Pin access took 7.8 minutes and the first iteration 53.7 minutes
(peak 23.3 GB), and it left 258,496 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4448      0   3251      0    574      0    100      0
    EOL                  0  10842      0   4273      0   2842      0    575      0    151      0     16
    Metal Spacing      274   6638      0   8722      0   4582      0    551      0    282      0     35
    Recheck             65  10895      0   6714      0   2111      0    478      0    127      0      9
    Short                0  54117   2169  15480    251  24579    278   2156     90   4580     12     21
    eolKeepOut           0  47725      0  15311      0  18571      0   3524      0   1015      0     54

This is within 7% of run 29's 277,028, layer by layer, although run 29
had lost almost every clock wire and this run kept all of them. The lost
wires were therefore not the cause of run 29's count. Against run 28's
113,637, where the clock nets were routed together with the signal nets,
shorts rise 4.2 times on M2, 6.3 times on M4 and 4.6 times on M6, the
layers that hold the clock's wires and its pin connections. Whether the
signal global route counts the clock wires' tracks correctly has not been
measured. The stage now writes a marker report after every iteration, so
that the next run shows where the violations lie.

The second iteration took 49.6 minutes (peak 24.1 GB) and left 158,942
violations, 38% fewer, still mostly shorts and end-of-line keep-out on M2
and M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  41115   1331   8458    155  17129    100   1213     54   3671     13     50
    eolKeepOut           0  27006      0   9294      0  10602      0   2702      0   1916      0    138

At that rate the route would need a dozen more iterations of about 45
minutes each. The route was left running when this record was written,
and a stop of the session ends it, so run 30 has no routed database.

5 Checks beside the route
=========================

``make sram_gate_trial`` (run 28's stitched database, 4 threads) first
stopped in the tree stage::

    Error: cts.tcl, 530 can't use empty string as operand of "-"

Banks 6 and 7 had each taken the other's SRAM branch as their tap in the
same pass. Behind a macro clock gate the branch net drives the gate, so it
is a tap, and the two branches formed a loop with no clock arrival. Run
28's ungated tree had also hung banks 6 and 8 on the branches of banks 5
and 7. The tree stage now feeds no branch from another SRAM's branch
(commit 551950d), and the trial passes, with every gated bank 40.8 to
63.4 ps early at FF on placement estimates::

    [flow] 10 SRAM clock sinks taken off the tree, 10 behind a clock gate of their own
    PASS  sram_gate_trial

The change moves banks 6 and 8 off their chains in the next tree; run 30's
tree is run 28's and does not have it.

The bench gained the ``drop_window`` case (finding A9), run as an extra
entry of the ``stalls`` test. A probe outside the repository saw it reach
the window twice and the ``claim_lost`` branch of ``desc`` once; the run
passes, and the aborted candidates do not show at the ports. ``.ci/run``
with an empty HOME passed on commit f58760e in 24.1 minutes, beside the
detailed route.

6 Open
======

* The detailed route to no violations, the ECO stage (never run) and every
  sign-off class. At 54 minutes for the first iteration with 8 threads, a
  full detailed route does not fit in one working session beside the
  other stages and a sign-off run.
* The cause of the doubled violation count of the clock-first route.
* Setup on the global-route wires, -156.9 ps against the bound of about
  50 ps. The worst endpoints are again the entries of the ``nms`` queues
  (``u_nms/g_queue[2].u_queue.entry_q[211]``), whose causes run 29 names:
  skew between the ``linebuf`` and ``nms`` branches, and the drop-flag
  fan-out.
* The clock figures: 234.8 ps of skew at SS, 47 port registers more than
  50 ps off the mean at SS (4 at FF), and banks 1 and 2 38.5 and 39.2 ps
  early at FF in the flow's report, under the 40 ps of the plan.
* One cloned clock gate's nets keep their estimate in the merged SPEF.

The picture (``images/30_global_routed.png``) shows the cell outlines of
the global-route stage's database.
