..
   ==========================================================================
   34_register_copies.rst : layout of the RTL with register copies
   ==========================================================================

=================================================
Run 34: layout of the RTL with register copies
=================================================

Run 34 lays out the RTL of commit 7bae3b4, which copies the wide select
registers of the failing setup paths of run 32, with the flow of commit
0cc4677 (port regions dropped after placement), from an empty build folder
at commit fbe9f90: ``make route THREADS=6 ROUTE_THREADS=8``. Figures are at
SS unless a line says otherwise.

1 Register copies
=================

Each copy is a one-bit ``always_ff`` with ``(* keep *)``, since synthesis
merges equal flops otherwise. The table below gives the copies and the flops
that synthesis kept. An assertion in the RTL holds each copy equal to its
original in every cycle out of reset.

================================================  ======================  ============
Register                                          Loads of a copy         Flops kept
================================================  ======================  ============
``linebuf`` ``c0_select_q`` of each bank          64-bit write slice      50
``pyramid`` ``tag6_q.b_row`` and ``.second``      4 pixels of sums        16
``detect`` ``capture_enable_q``                   one pixel column        32
``kp_out`` read slot, beat and skid registers     16-bit beat slice       45
================================================  ======================  ============

The ``fetch_index_q`` path of ``pyramid`` into bank 9's write data was left:
its wide net is the score write select of banks 7 to 9, which is logic on
this cycle's read requests, not a register. Cell area after synthesis is
22,582 um2 against 22,588 um2, and the clock reaches 31,059 registers
against 30,934.

2 Placement
===========

On placement estimates setup is -173.1 ps with -0.33 ns of TNS, against
-73.3 ps and -4.85 ns for the same flow on the RTL without copies (run 33).
The worst path is alone: ``u_xscale/scorer`` drives ``score[5]`` from a gate
at x = 75 um through a wire buffer with 70 fF of load, with 855 ps of slew
at the flop. The next path is at -30.1 ps.

3 Tree and repair
=================

The table below compares the tree stages of runs 33 and 34.

=======================================  ======================  ======================
Figure                                   Run 33                  Run 34
=======================================  ======================  ======================
Insertion and skew after the tree stage  784.2 ps, 186.7 ps      829.1 ps, 183.2 ps
Setup before the tree's repair           -327.8 ps, -29.7 ns     -301.9 ps, -55.6 ns
Hold at FF before the tree's repair      -187.1 ps               -159.4 ps
Functional hold pass                     1,013 buffers           33 buffers
Shift-mode hold pass                     505 buffers             809 buffers
Setup after the tree's repair            -190.4 ps, -12.9 ns     -229.1 ps, -33.1 ns
Skew after the tree's repair             215.7 ps                244.2 ps
=======================================  ======================  ======================

``make path_split`` on ``cts_repaired.odb`` (placement estimates) gives 667
failing endpoints, worst -238.6 ps::

    u_detect           u_linebuf            232  -229.1   907   -85
    u_detect           u_detect             147  -218.1  1011    -6
    (top)              u_kp_out             139  -238.6  1802   736
    u_nms              u_nms                 68   -66.0   962   -11

The worst paths carry hold buffers. The path from ``u_detect/window_q[192]``
to ``u_score/bright_pair_q[126]`` passes six ``HB4xp67`` cells, 620 ps at SS
of its 1,213 ps of data path, and the path from ``det_need_row[24]`` into
the row guard three. The functional hold pass found 12,368 endpoints and
added 33 buffers, because a buffer there would have broken setup. The shift
pass then added 809. In shift mode, with every scan flop's SE held at 1,
OpenSTA still times the D pins: on ``cts_split.odb`` at FF the hold slack of
``bright_pair_q[126]/D`` is -54.3 ps in shift mode, against -50.7 ps at its
SI pin. With a 10 ns period there, the shift pass buffers the functional
paths that the functional pass refused.

Those hold misses are real in the functional mode too. A script outside the
flow read, on ``cts_split.odb`` with estimated parasitics, the 3,014 worst
hold endpoints at FF (slack -142.6 ps at worst, -44.1 ps on average) and the
clock arrivals at their two registers at both corners:

===========================================  =========  =========  =========
Capture less launch                          Mean       Least      Most
===========================================  =========  =========  =========
FF, late capture and early launch (hold)     91.8 ps    33.4 ps    180.7 ps
SS, early capture and late launch (setup)    -90.3 ps   -157.5 ps  26.2 ps
===========================================  =========  =========  =========

The 5% derates on about 500 ps of insertion at FF and 830 ps at SS account
for about 50 and 80 ps of these, so the capture branch of a typical
endpoint is about 40 ps late at FF where it is about on time at SS. The
tree is balanced at SS only. 1,038 of the endpoints are ``kp_out`` slot
registers fed from ``desc``, 299 ``linebuf`` registers fed from
``pyramid`` and 210 fed from ``detect``.

On the extracted clock wires of the clock route stage, with the signal nets
still on placement estimates, setup is -179.8 ps with -3.80 ns of TNS and
hold at FF -105.0 ps, with 247.3 ps of skew at SS and 155.9 ps at FF
(run 33: -13.0 ps, -0.03 ns, -110.4 ps, 242.0 and 148.5 ps).

4 Global route
==============

The global route left no overflow. Before its repair setup is -281.4 ps
with -152.9 ns of TNS and hold at FF -27.3 ps (run 33: -292.7 ps,
-263.6 ns, -24.2 ps). After the repair on the route's wires::

    [flow] after repair on global-route wires
    worst slack max -118.46
    tns max -21199.58
    worst slack min 4.98

against -243.6 ps, -85.5 ns and 3.5 ps in run 33 and -211.5 ps, -91.7 ns
and -8.3 ps in run 32. The run was stopped as its detailed route began, so
that ``global_routed.odb`` is the start of the next detailed route.

5 Clock trials
==============

Two copies of the tree stage ran on this run's stitched database, three
threads each:

=====================================================  ====================  ========
Tree stage                                             Insertion min to max  Skew
=====================================================  ====================  ========
As in the flow                                         752.4 to 935.5 ps     183.2 ps
With ``-balance_levels``                               752.4 to 935.5 ps     183.2 ps
With ``-balance_levels`` and ``-no_insertion_delay``   382.9 to 908.1 ps     525.2 ps
=====================================================  ====================  ========

``-balance_levels`` changes nothing on this tree, and without the latency
balance the branches spread over 525 ps.

6 Detailed route
================

The detailed route started from ``global_routed.odb`` (``make route
THREADS=6 ROUTE_THREADS=12`` in the same build folder, so that the stages
before it were found unchanged). Its first iteration began at about 08:13,
and the route was still running when this record was written. The router's counts after each iteration:

=========  ============  ==========
Iteration  Violations    Minutes
=========  ============  ==========
0          103,305       50
1          33,944        48
2          30,762        37
3          6,196         20
4          3,121         11
5          2,457         6
6          2,018         7
7          1,684         8
8          1,591         9
9          1,355         9
10         810           11
11         642           14
12         437           13
13         352           15
14         273           15
20         84            not read
28         38            not read
=========  ============  ==========

From iteration 15 on the counts were 226, 128, 128, 114, 101, 84, 64, 55,
53, 50, 50, 43, 38 and 38, at 1 to 18 minutes an iteration. 34 of the 38
lie within x 315 to 345 um and y 90 to 120 um.

The kp_out band of run 32 no longer holds markers. Of the 273 after
iteration 14, 204 lie in one spot of about 15 by 10 um at x 320 to 335 um
and y 105 to 115 um, above the middle of the macro block, and most of the
rest beside it at x 230 um. After iteration 9 more than half of the net
references in the report were ``u_linebuf`` read return chain nets (``chain``, ``bank_rdata``
and the ``g_return`` stages). The cell area there is 40 to 66% of each
5 um square, no more than around it, so the spot is crowded by wires, not
by cells.

7 Checks on the global-routed database
======================================

With ``files.odb`` pointed at ``global_routed.odb`` and ``files.synth`` at
this run's ``synth.v`` (``-D build=`` a folder of links to them), two
``signoff run --only`` groups ran on the RTL of commit 7bae3b4:

- ``crossings``: PASS, 8 of 8 items, 271 s.
- ``gatesim``: PASS, 24 of 24 items on the synthesized netlist and on the
  global-routed one, 3,602 s at ``-j 2``.

The routed database will add the ECO's cells, so gatesim is due again on
the final netlist.
