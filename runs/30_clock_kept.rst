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

DRSUMMARY

5 ECO
=====

ECOSUMMARY

6 Open
======

OPENSUMMARY
