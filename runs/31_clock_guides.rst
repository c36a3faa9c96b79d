..
   ==========================================================================
   31_clock_guides.rst : clock nets on their own guides into the route
   ==========================================================================

=============================================
Run 31: clock nets on their own guides
=============================================

Run 31 is the flow of commit d7a79f8 (RTL d7a79f8) from an empty build
folder, ``make cts THREADS=8`` and then ``make route THREADS=8``, on a new
machine. It was a measurement of the clock route ahead of run 32 and was
stopped in the global route stage. Figures are at SS unless a line says
otherwise. SRAM figures rest on the macro's typical-only view and are
estimates.

1 Placement and tree
====================

Placement repeated run 28's figures exactly (-40.51 ps, -2.93 ns on
placement estimates). With the tree stage of commit 551950d, which lets no
SRAM branch feed from another SRAM's branch, the repair after the tree ended
at -162.6 ps and -1.97 ns of setup and -16.3 ps of hold, against run 28's
-235.9 ps, -21.7 ns and -12.3 ps.

2 Clock route
=============

The clock route stage removed 40 load-less buffers, took the rule off
1,946 nets and routed the 3,344 clock nets clean in four iterations (19
minutes, peak 17.0 GB). On the extracted clock wires::

    [clock] clk  ss  registers  30683  insertion min  738.8  max  973.1  mean  829.2  skew 234.3 ps
    [clock] clk  ff  registers  30683  insertion min  471.4  max  627.2  mean  520.8  skew 155.7 ps

The clock wires come to 90.7 mm: 29.9 on M4, 28.6 on M5, 19.3 on M6, 9.9
on M3, 2.9 on M2 and 0.01 on M7, in 102,040 segments, against 2.51 m of
signal wire in run 30. They take 3.6% of the wire, with a pin stack from M1
at each of the 30,683 registers.

3 Cause of run 30's count
=========================

Run 30 fixed these wires ahead of the signal route and kept them through
the repair. Its first detailed-route iteration left 258,496 violations,
against 113,637 in run 28, whose clock went through the signal route; the
extra shorts lay on M2, M4 and M6. The wires are too short to have
crowded the signal route as a whole. The likely cause, not measured here,
is that the signal route sees the clock nets only as nets of its own to
route, not as the fixed wires and pin stacks that the detailed route then
finds in place. The global route stage of commit
9004231 therefore drops the clock wires once they have been extracted,
holds the clock nets special through the signal route and the repair so
that their own guides on M4 to M7 stay as they are, and lets the detailed
route take clock and signal nets together. The repair is timed on the
extracted clock wires, since the detailed route follows the same guides.

4 Failure
=========

The first pass of that stage stopped in the pin access, with the clock
nets already special::

    Stack trace:
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
     5# drt::TritonRoute::pinAccess(...)

Commit 429d939 makes the nets special only after the pin access. The
second pass was stopped before its end to free the machine for run 32,
which takes the same stage on the new RTL.

5 Not done
==========

No detailed route of run 31 was run. The guide-only clock has not yet
been through a detailed route in this run.
