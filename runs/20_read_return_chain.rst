..
   ==========================================================================
   20_read_return_chain.rst : chained read return against the middle overflow
   ==========================================================================

==================================================
Run 20: read return chained along the macros
==================================================

Cause
=====

Run 19's global route left 2,445 overflow, and its full sign-off run failed
routing, drc, lvs, slack, clocks and electrical, all in the middle of the
strip. The congestion report of run 19 (``build/flow/congestion.rpt``)
names ``u_linebuf`` nets in 18,938 of its net entries, against 4,526 for the
top level and about 1,000 for each other unit, and sums the overflow by
50 x 20 um bins to x 200 to 350 um, over the whole height of the strip.

Tracing the fan-in of ``det_rd_data[249]`` and ``det_rd_data[3]`` in the
run 19 final database shows why. Each reader's word was an AND-OR select
over the read registers of all ten macros, and synthesis built each bit as
one tree of OAI22 and OR3 gates. The placer put each tree in the middle
(x 303 um for bit 249, x 390 um for bit 3), and the read registers of
macros 0 and 9, at x 130 and 500 um, reached it through two or three wire
buffers each. Every read register fed five such trees, one for each reader,
so the read data of all ten macros, 2,560 wires, crossed the middle of the
strip, and the five selected words left it again toward their readers.

Change (RTL, with the congestion report as its reason)
======================================================

``rtl/linebuf.sv`` and the new ``rtl/linebuf_return.sv`` pass each reader's
word from macro to macro (plan section 4.2). A stage adds its macro's read
register to the word from its neighbour when it is the selected one. The
image readers' chains meet between macros 4 and 5; score reads use macros
7 to 9 only, and their chain ends at macro 7. Each stage is kept as a module
(``keep_hierarchy``), so that synthesis cannot rebalance a chain into a
tree. One 256-bit bus of each reader then crosses any point of the strip.
The read latency and the order of grants are unchanged.

``make bench`` (design, bench, coverage, mutants) passed on the change, and
synthesis area stayed the same (48,909 um2 against 48,887 um2; ``linebuf``
2,689 um2 plus 43 stages of about 30.5 um2, against 4,001 um2).

Placements
==========

Each variant was synthesized and placed by ``make place THREADS=8`` (D at
``THREADS=4``) in a build folder of its own, timed by ``make timing`` (SS, estimated
parasitics) and probed by a global route of ``placed.odb`` with the route
stage's layer adjustments and three congestion iterations at 4 threads
(``global_route -congestion_iterations 3 -allow_congestion``). Run 19's
placed database, probed the same way, is the reference.

============================  ==========  ===========  ===========  ==============
Placement                     WNS ps      TNS ns       Overflow     Wire length um
============================  ==========  ===========  ===========  ==============
run 19, central select        -103.9      -9.15        2,694        2,428,612
A: chains, stages free        -220.0      -37.9        520          2,288,802
B: stages held in channels    -143.0      -8.06        292,116      2,434,435
C: stages start above         -196.9      -21.7        512          2,295,370
channel mouths, free
D: as C, 64-bit slices, one   -167.7      -5.96        637          2,303,660
select register each
============================  ==========  ===========  ===========  ==============

The probe's overflow by layer, run 19 against C::

    Layer   run 19   C
    M2      488      134
    M3      30       27
    M4      1,186    233
    M5      32       28
    M6      935      76
    M7      23       14

A first placement with each reader's tap at its unit (detector at macro
0, ``desc`` beyond macro 9, the pyramid between 1 and 2) was stopped in its
timing repair at -455 ps: its chains spanned the whole strip. The taps
were moved to the middle before A.

In A, the global placer drew the stages where the first placement had
left them: the detector chain's stage of macro 9 stood between x 295 and
628 um, with its select register at x 296 um, and the worst path spent
520 ps from that register through its fan-out tree to the first AND gate::

    u_linebuf/g_return[1].g_stage[9]...u_stage/select_q$_DFF_P_/QN     71.3    71.3
    .../wire4587/Y (BUFx24_ASAP7_75t_SL)                              211.5   306.6
    .../wire4584/Y (BUFx16f_ASAP7_75t_SL)                              70.0   519.9
    .../_306_/Y (AND2x4_ASAP7_75t_SL)                                 120.7   640.7
    u_linebuf/g_return[1].g_stage[8]...u_stage/_306_/Y (AO21x2)        25.0   665.7
    ...
    u_detect/g_stage[5].word_q[6]$_DFF_P_/D                                  1159.1
    slack (VIOLATED)                                                          -220.0

B put every stage gate beside its read register in the channel
(``flow/bank_wrappers.tcl``) and held it there through the second global
placement. Timing came back to -143 ps, but the read data pins of the macro
lie in the lowest 37 um of its edge (``rd_out[0]`` at y 0.05 um,
``rd_out[255]`` at 36.8 um), and 1,100 more cells in each channel's lower
part jammed its pin access: 292,116 overflow, most of it on M2 and M4.

C starts each stage gate above the mouth of its macro's channel and leaves
it free. Overflow stays at A's level, timing lies between A and B. The
worst paths still start at the stages' select registers: each drives the
256 gates of its stage, which the placer spreads over 100 um and more, and
the fan-out tree takes over 500 ps::

    u_linebuf/g_return[0].g_stage[6]...u_stage/select_q$_DFF_P_/QN     71.4    71.4
    .../load_slew4676/Y (BUFx16f_ASAP7_75t_SL)                        121.7   225.6
    .../wire4673/Y (BUFx16f_ASAP7_75t_SL)                             125.4   492.2
    .../_305_/Y (AO21x2_ASAP7_75t_SL)                                  40.3   603.1
    u_linebuf/g_return[0].g_stage[5]...wire1522/Y (BUFx16f)           156.2   790.6
    ...
    u_pyramid/read_q[7]$_DFF_P_/D                                            1130.2
    slack (VIOLATED)                                                          -196.9

The layout picture of C (cells by unit; ``make unit_map``) shows
``linebuf`` (yellow) in a band along the macro tops, where the stages stay,
and its bank registers in the channels:

.. image:: images/20_placed_units.png

D splits each stage into four slices of 64 bits, each a kept module with a
select register of its own (the committed RTL). Synthesis keeps the 172
select registers apart, since no two lie in one module. Timing after
placement improves on C by 29 ps and TNS falls to a quarter, below run
19's; overflow rises from 512 to 637. The worst path still starts at a
select register (368 ps to its first gate), and a 51 fF wire between two
chain stages that repair left behind one buffer takes 302 ps::

    u_linebuf/g_return[0].g_stage[8]...g_slice[0].u_stage/select_q$_DFF_P_/QN   58.5    58.5
    .../wire4662/Y (BUFx16f_ASAP7_75t_SL)                                      157.3   264.8
    .../_66_/Y (AO21x2_ASAP7_75t_SL)                                            57.6   426.0
    u_linebuf/g_return[0].g_stage[5]...wire1403/Y (BUFx16f_ASAP7_75t_SL)        37.7   555.9
    u_linebuf/g_return[0].g_stage[5]...g_slice[0].u_stage/_67_/Y (AO21x2)      302.5   858.4
    u_pyramid/read_q[9]$_DFF_P_/D                                                     1103.2
    slack (VIOLATED)                                                                   -167.7

``signoff run --early`` on D's ``place_global.odb`` passed (4 checks), and
``make bench`` passed on D's RTL (design, bench, coverage, mutants). Commit
cba7eb5 then folds the four copies of the stage instance into one; only
instance names change, and ``make bench`` passed again on it. D was placed
from commit 7117283, before that change.

Tree and global route of C
==========================

C was taken on through the tree (``make cts THREADS=8``). After the tree
and its repair, at SS and FF with estimated parasitics, against run 19:

================================  ==================  ===================
Figure                            Run 19              Run 20 C
================================  ==================  ===================
WNS / TNS after tree repair       -68.24 / -3,635.74  -182.00 / -26,107.74
Hold WNS at FF after repair       -52.73 ps           -28.51 ps
clk skew at SS / FF (estimated)   142.9 / 117.6 ps    106.2 / 79.9 ps
SRAM clock early at FF            50.7 to 80.5 ps     4.6 (bank 4) to 80.2 ps
================================  ==================  ===================

The route stage's global route of C (``make route THREADS=8
DROUTE_END_ITER=0``, ten extra iterations, 28 minutes) left 280 overflow,
against 2,445 for run 19::

    Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      1577130    697787   44.24%     2 / 0 / 40
    M3      2534429   1046318   41.28%     0 / 4 / 22
    M4      1957277    798737   40.81%     3 / 1 / 123
    M5      2171175    535043   24.64%     1 / 3 / 23
    M6      1657046    579899   35.00%     3 / 0 / 48
    M7      1666459    130563    7.83%     0 / 3 / 24
    Total  11563516   3788347   32.76%     9 / 11 / 280
    [flow] after global route
    worst slack max -753.34
    tns max -440582.19
    worst slack min -133.45
    [clock] clk  ss  registers  28376  insertion min  622.9  max  915.1  mean  737.3  skew 292.2 ps
    [clock] clk  ff  registers  28376  insertion min  412.4  max  632.1  mean  503.5  skew 219.8 ps

The overflow is nearly gone, but setup on the global-route wires is worse
than run 19's (-451.8 ps, -188.1 ns), while clock skew and hold improve
(run 19: 318.5 and 299.7 ps, hold -194.4 ps). The worst path, read from
``global_routed.odb`` with ``estimate_parasitics -global_routing`` at SS::

    u_linebuf/g_return[4].g_stage[4]...u_stage/select_q$_DFF_P_/CLK              735.5
    .../select_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)                          91.1   826.6
    .../load_slew4472/Y (BUFx16f_ASAP7_75t_SL)                            244.5  1090.8
    .../wire4470/Y (BUFx16f_ASAP7_75t_SL)                                 307.0  1397.7
    .../wire4468/Y (BUFx16f_ASAP7_75t_SL)                                 119.6  1578.4
    .../_264_/Y (AO21x2_ASAP7_75t_SL)                                     103.5  1682.0
    u_linebuf/wire948/Y (BUFx16f_ASAP7_75t_R), 73.4 fF                     47.4  1729.4
    u_linebuf/wire946/Y (BUFx16f_ASAP7_75t_SL)                            556.1  2285.5
    u_linebuf/_29579_/Y (OR2x2_ASAP7_75t_SL)                               80.3  2365.8
    u_desc/fetch/data[44]$_DFF_P_/D                                             2369.3
    clock network delay at the capture register                                  611.4
    slack (VIOLATED)                                                             -753.3

The select register's fan-out tree takes 856 ps, the single select of a
256-bit stage that D splits into four; a 73 fF wire from the ``desc`` tap
toward its fetch register takes 556 ps behind one buffer, since the flow
repairs nothing after the global route; and the capture clock arrives
124 ps before the launch clock. Of the 40 worst endpoints, 17 are read
return captures (``xscale`` and ``desc`` fetch, pyramid ``read_q``,
detector ``word_q``), and the rest lie inside ``u_detect`` (``circle``,
``window_q``), the group that run 19's routed timing also named. The
detailed route of C was started after this record and is not part of it.

Open
====

* Setup on the global-route wires: D's sliced selects through the tree
  and the global route, and a repair of slew and long wires between the
  global route and the detailed route that does not stall as in runs 17
  and 18.
* D through the tree and the global route (its tree was started from D's
  placement at 4 threads).
* The detailed route of a design with no overflow.
