..
   ==========================================================================
   18_route_repair_stall.rst : route stage stalled in repair after routing
   ==========================================================================

===============================================
Runs 17 and 18: repair stalls after global route
===============================================

Run 17 took the run 16 database (``cts_repaired.odb``) into the route stage
of commit ba4e426 at 8 threads. Its global route finished, and the machine
was restarted while the stage was in ``repair_design``. Run 18 rebuilt the
whole flow from the committed files of commit 90be07e on a new machine, at
8 threads, and stopped in the same place.

Rebuild from committed files
============================

Run 18 repeated the earlier figures of the same scripts, so the stages are
reproducible at a fixed thread count. Synthesis to the repaired tree took
80 minutes (08:22 to 09:42). The figures at SS with estimated parasitics:

=============================  ==================  ==================
Figure                         Runs 15 and 16      Run 18
=============================  ==================  ==================
WNS / TNS after placement      -34.13 / -1,269.87  -34.13 / -1,269.87
WNS / TNS after tree repair    -44.63 / -2,068.68  -44.63 / -2,068.68
Hold WNS at FF after repair    -15.6 ps            -16.2 ps
clk skew at SS / FF            110.0 / 83.3 ps     110.0 / 83.3 ps
Overflow after ten iterations  1,618 (probe)       1,561 (route stage)
=============================  ==================  ==================

Timing on global-route wires
============================

After the global route the stage estimates parasitics from the routes.
Both runs gave nearly the same figures (run 18)::

    Total  11564702  4014401  34.71%  15 / 12 / 1561
    [INFO GRT-0303] Global routing runtime = 00:33:02
    worst slack max -458.39
    tns max -378749.97
    worst slack min -210.82

In run 17 the clock report on these wires gave a clk skew of 311 ps at SS
and 295 ps at FF, and a largest insertion delay of 1,020 ps at SS, against
110 ps, 83 ps and 700 ps with placement estimates. The leaves in x 130 to
460 um and y 95 to 155 um (``nms``, ``detect``, ``xscale``) arrived 200 to
330 ps later than estimated. The worst setup path ran from the core reset
register through four BUFx16f into the write enable register of bank 0,
whose net grew from 25 fF to 60 fF.

A read of the global-route guides of the 2,715 clock nets in run 18 shows
the cause of the clock figures:

========================================  ===================
Clock net figure (run 18)                 Value
========================================  ===================
Pin bounding boxes, summed                64.5 mm
Guide length, summed                      95.6 mm
Guide length on M2 / M3                   23.7% / 29.8%
Guide length on M4 / M5 / M6 / M7         24.0 / 16.7 / 4.0 / 1.7%
Level-0 nets of the gated clocks          2.4 to 3.2 times their bounding box
========================================  ===================

The placement estimate prices every clock wire at M5 resistance
(``set_wire_rc -clock -layer M5``), but in the guides the leaf nets use M2
and M3 as well, and more than half of the clock wire lies on M2 and M3, whose
resistance is 1.9 to 2.4 times that of M5. The level-0 nets of the gated
clocks, which cross the congested middle, take long detours. The tree is
therefore built on figures that the routed design does not keep.

Stall in repair
===============

The stage then ran ``repair_design`` under ``global_route
-start_incremental``. In run 18 it printed its first progress line at
11:20 and no other until it was stopped at 14:22::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    177095

A stack of the process at 14:19 shows where the time goes: each repeater
that ``repairNetWire`` inserts asks for its wire parasitics, which makes the
global router reroute the dirty nets by maze routing through the congestion
that is left::

    grt::FastRouteCore::mazeRouteMSMD
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater
    rsz::RepairDesign::repairNetWire

Fix
===

The route stage no longer repairs after the global route; it writes
``global_routed.odb`` straight after the route and its reports. Slew,
setup and hold are repaired on extracted wires in the ECO stage. The
detailed router runs at 12 threads and stops after 20 iterations. The ECO
stage also repairs under ``-start_incremental``, with far fewer changes,
and whether it stalls the same way is not yet known.

The clock tree needs its own next step: an estimate for the leaf nets at the
resistance of the layers they are routed on, and a tree that keeps its
level-0 gated-clock nets out of the congested middle. Neither is made yet.

Own checks on the repaired tree
===============================

The own checks ran on the run 18 ``cts_repaired.odb`` (not a final
database):

=========================  ======  ===================================================
Check                      Result  Figure
=========================  ======  ===================================================
Scan shift                 pass    16 chains, 28,834 flops, 2,149 shifts
Reset from X               pass    no control output unknown after reset
SLVT share                 pass    14.6% of 174,423 cells
Gated flops                pass    92.3% of 28,834
SRAM offset at FF          fail    bank 4 at 32.9 ps, bank 9 at 28.3 ps (at least 40)
=========================  ======  ===================================================

RTL check of the synthesized netlist
====================================

The ``rtl`` check had failed on the run 16 tree with 286 of 29,037
registers differing from the RTL. Run on the run 18 synthesized netlist
alone (``--only rtl``), it failed the same way, so synthesis is the
source::

    FAIL  rtl  5 of 6 items passed, 1613 s
      fail registers: 286 of 29037 registers' next states differ from the RTL

Yosys recoded the ``u_nms`` handshake state one-hot under its RTL name, and
``memory_share`` merged the shift writes of the ``xscale`` keypoint queues
into wide words, so that ``entry[1]`` came out as bits of ``entry[0]``.
``flow/synth_canonicalize.tcl`` now keeps the state encoding and maps each
queue entry to its own register. With it the same check passed on the new
synthesized netlist::

    PASS  rtl  7 of 7 items passed, 905 s

That synthesis has not yet been placed or routed.

Not done
========

No detailed route, GDS, final timing or full sign-off run came out of
either run, and no layout picture was made beyond the placement.
