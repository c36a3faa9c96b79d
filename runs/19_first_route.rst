..
   ==========================================================================
   19_first_route.rst : first route to GDS and first full sign-off run
   ==========================================================================

=======================================================
Run 19: first route to GDS, with the new synthesis
=======================================================

Run 19 rebuilt the whole flow from the committed files on a new machine at
8 threads, with the synthesis that keeps the handshake state encoding and
one register per keypoint queue entry (commit 5a364a3). It is the first run
to pass the detailed router and reach a GDS. Commits 58c2035, d26aec0 and
e84d93c changed only the route stage while it ran: the ECO stage's repair
is off by default (``ECO_REPAIR=0``), and the detailed router stops after
two iterations. The run was made by ``make gds final_timing THREADS=8``.

Placement and tree
==================

Synthesis took 11 minutes, and the flow reached the repaired tree in 98
minutes (17:07 to 18:45). The figures at SS with estimated parasitics,
against run 18 (the same scripts on the earlier netlist):

================================  ==================  ===================
Figure                            Run 18              Run 19
================================  ==================  ===================
Synthesized cells                 161,573             161,650
WNS / TNS after placement         -34.13 / -1,269.87  -103.93 / -9,146.13
WNS / TNS after tree repair       -44.63 / -2,068.68  -68.24 / -3,635.74
Hold WNS at FF after repair       -16.2 ps            -52.73 ps
clk skew at SS / FF (estimated)   110.0 / 83.3 ps     142.9 / 117.6 ps
SRAM clock early at FF            28.3 to 70 ps       50.7 to 80.5 ps
Port registers beyond 30 ps       0                   1 (31.0 ps at FF)
================================  ==================  ===================

Placement lost 70 ps. The worst paths now start at the head registers of
the ``xscale`` keypoint queues, which synthesis no longer merges into
188-bit words, and end in the control of ``desc`` (``settle_count``,
``idle``, ``main_enable``). From ``build/flow/timing.rpt`` of this run
(placed, SS, estimated parasitics, ideal clocks)::

    u_xscale/queues[3].queue.head_valid$_SDFF_PP0_/QN  73.6   73.6
    u_desc/_28097_/Y (AND3x1_ASAP7_75t_SL)            130.3  288.0
    u_desc/wire717/Y (BUFx12f_ASAP7_75t_SL)            47.2  448.0
    u_desc/wire711/Y (BUFx12f_ASAP7_75t_SL)           251.1  699.1
    ...
    u_desc/settle_count[0]$_SDFFE_PP0P_/D                   1037.5
    slack (VIOLATED)                                        -103.9

Two wire buffers carry the signal 250 ps across the strip: the queue
heads sit in the ``xscale`` region and the settle logic in ``desc``. The
next worst group runs from the ``u_nms`` queue 4 valid register into the
``xscale`` item column registers (-55 ps), the path that run 16 gave too.
The hold repair after the tree stopped at -50.4 ps on a scan input of
``u_desc/desc_item_layer[1]`` (RSZ-0064) with 4.3 ns of hold TNS left at
FF; before repair 10,445 endpoints missed hold, most of them the read
data registers behind the early SRAM clocks.

Global route
============

Pin access and the global route took 58 minutes (GR runtime 37:47)::

    Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      1578202    711913   45.11%     4 / 1 / 465
    M3      2534429   1094355   43.18%     1 / 5 / 31
    M4      1957277    819671   41.88%     5 / 0 / 1045
    M5      2171175    594412   27.38%     1 / 5 / 49
    M6      1657046    665233   40.15%     6 / 0 / 809
    M7      1666459    128710    7.72%     1 / 4 / 46
    Total  11564588   4014294   34.71%    18 / 15 / 2445
    worst slack max -451.83
    tns max -188124.84
    worst slack min -194.44

The overflow rose from 1,561 to 2,445, almost all on M4 and M6. On the
global-route wires the clock figures were::

    [clock] clk  ss  registers  28383  insertion min  760.7  max 1079.2  mean  865.6  skew 318.5 ps
    [clock] clk  ff  registers  28383  insertion min  498.7  max  798.4  mean  583.0  skew 299.7 ps

and four SRAM clocks were late rather than early at FF (banks 0, 1, 2 and
8, by 18 to 43 ps), against 50 to 80 ps early with placement estimates.

Tree trial: clock wires at their routed layer mix
=================================================

Run 18 found that 53% of the clock guide length lies on M2 and M3, while
the tree is built with every clock wire priced at M5. A trial built the
tree of the same run 19 placement with ``set_wire_rc -clock -resistance
3.05E-02 -capacitance 1.73E-01`` in place of ``-layer M5`` (in
``flow/cts.tcl`` and ``stage_settings``), the run 18 layer shares weighted
by the platform's layer figures, at 4 threads, and took it through the
global route of the route stage:

================================  ===================  ===================
Figure                            M5 estimate          Layer-mix estimate
================================  ===================  ===================
clk skew SS / FF after repair     142.9 / 117.6 ps     181.5 / 145.1 ps
clk skew SS / FF on GR wires      318.5 / 299.7 ps     253.3 / 237.2 ps
Skew growth at SS, estimate->GR   176 ps               72 ps
SRAM clocks early at FF on GR     -43 to 96 ps         32 to 97 ps
WNS / TNS after tree repair       -68.2 / -3,636       -122.2 / -13,548
WNS / TNS on GR wires             -451.8 / -188,125    -480.3 / -233,091
Hold WNS on GR wires              -194.4 ps            -181.8 ps
Overflow                          2,445                2,425
================================  ===================  ===================

With the layer mix the tree's estimate follows the routed clock much more
closely (72 ps of growth against 176), and every SRAM clock stays early at
FF, but setup after the tree is worse, since the tree is 100 ps deeper
and the repair sees a larger skew. The skew left on the route, 253 ps,
comes from the detours of the gated-clock leaf nets through the congested
middle of the strip, which no wire setting removes. The trial is not
taken into the flow yet: the route's overflow has to come down first.

Detailed route
==============

The detailed route was made three times.

1. The committed stage (twenty iterations at 12 threads). Its first
   iteration took 39 minutes and left 103,933 violations::

       [INFO DRT-0199]   Number of violations = 103933.
       [INFO DRT-0267] cpu time = 07:16:43, elapsed time = 00:39:26, memory = 22521.51 (MB), peak = 25023.03 (MB)

   The second ran at the same pace (10% in 3:37), so twenty would have
   taken over ten hours, and the stage was stopped.

2. ``-droute_end_iter 2`` at 14 threads (commit e84d93c). The router counts
   from iteration 0, so this ran three iterations in 80 minutes::

       [INFO DRT-0199]   Number of violations = 103933.
       [INFO DRT-0199]   Number of violations = 24439.
       [INFO DRT-0199]   Number of violations = 20973.
       Total wire length = 2321304 um.
       Total number of vias = 2464818.
       [INFO DRT-0267] cpu time = 16:44:07, elapsed time = 01:19:57, memory = 20586.42 (MB), peak = 26013.97 (MB)

   Fill then stopped the stage before it wrote its database::

       [ERROR DPL-0050] No fillers found for RVTN.

   The fill offered only the LVT fillers, and the placer fills a gap only
   with fillers of its neighbours' implant. ``flow/fill.tcl`` now offers
   the fillers of all three flavors (1,323,274 placed on this run's
   repaired tree, with ``check_placement`` clean), and the stage saves
   ``routed_unfilled.odb`` before fill (commit 2f101ce).

3. ``DROUTE_END_ITER=0`` (one iteration) at 14 threads, so that the full
   sign-off run could be made in the same session.

The third route, with one iteration, took 30 minutes (peak 25.2 GB), left
the same 103,933 violations as the first iteration of the other two, and
its DRC report holds 50,384 markers (``[flow] detailed route``). Fill
placed, and ``check_placement`` passed. The ECO stage with
``ECO_REPAIR=0`` wrote it as ``final.odb`` and timed it on wires extracted
from the route (``build/flow/logs/eco.log``)::

    worst slack max -529.81
    tns max -462442.31
    worst slack min -176.33
    [clock] clk  ss  registers  28383  insertion min  757.3  max 1078.4  mean  873.3  skew 321.0 ps
    [clock] clk  ff  registers  28383  insertion min  498.8  max  796.5  mean  592.1  skew 297.8 ps

At FF five SRAM clocks arrive after the first register that launches into
them (banks 0, 1, 2, 3 and 8, by 9.4 to 47.7 ps), against at least 50 ps
early on the tree's estimate. The worst slews are 1,075 ps on the
``xscale`` fetch and 1,033 ps on long ``linebuf`` wires, against the
Liberty limit of 320 ps. KLayout streamed the GDS (416 MB) in about a
minute.

Routed timing
=============

``make final_timing`` on ``final.odb`` (extracted, SPEF read for each
corner) gave the same worst figures as the ECO stage. The worst setup path
at SS runs inside ``detect``, from ``t2_column[0]`` through six buffer
levels into ``circle[40]``; its last wire, 63.4 fF behind a BUFx16f,
arrives with 779 ps of slew and 259 ps of wire delay. The worst hold
endpoint at FF is the read enable register of bank 0 (-176.3 ps), whose
SRAM clock is one of those that arrive late on the routed tree. The
``rst_n`` input misses its 1 ns budget by 17.2 ps through four BUFx16f
wire buffers across the strip.

The layout picture of the final database, cells coloured by unit
(``runs/images/19_final_units.png``, ``make unit_map
MAP_DB=build/flow/final.odb``), shows ``xscale`` (blue) in two groups,
one at the west end below ``detect`` and one in the middle, with ``desc``
(purple) at the east end: the queue paths of the placement report cross
most of the strip.

.. image:: images/19_final_units.png

Own checks on the final database
================================

``make cells_clocks_check``, ``make reset_check`` and ``make scan_check``
on ``build/flow/final.odb``:

* SLVT share 16.4% (28,549 of 174,375 cells): pass.
* Gated flops 92.3% (2,208 of 28,833 on the free clock): pass.
* SRAM offset at FF: bank 4 fails at 16.1 ps early (at least 40 ps); the
  other nine are 40.7 to 96.0 ps early.
* Reset from X: no control output unknown after reset: pass.
* Scan shift: all 16 chains shift (15 of 1,892 or 1,893 flops, one of 450),
  0 failures in 2,149 shifts: pass.

The own SRAM offset check and the flow's clock report disagree on the same
routed database: the check puts bank 0 40.7 ps early, the clock report
37.9 ps late. The check extracts the wires and times with 5% OCV against
its own set of launch registers; the report reads the SPEF for each corner
and takes the first launching register. The cause is not yet found, and
until it is, neither figure is taken as the SRAM offset.

``make power_check`` (three ``signoff run --only power`` workloads on
this database, TT) first stopped in its own script, which read each figure
of the power check as a bare number where signoff 1.6d writes an object
with a ``value``; commit ea4cfb1 mends the script and its test cases. The
ratios then fail::

    PASS  full               32.37 mW of cells (90.63 mW total, 58.27 mW macros)
    PASS  camera             13.50 mW of cells (71.69 mW total, 58.19 mW macros)
    PASS  idle               9.99 mW of cells (68.18 mW total, 58.19 mW macros)
    FAIL  camera / full      41.7% of full-load cell power (at most 40%)
    FAIL  idle / full        30.9% of full-load cell power (at most 15%)

With no frame the cells still draw 6.38 mW of clock power and 3.09 mW in
the flops (sequential), against 11.58 and 10.25 mW at full load: the tree
above the clock gates and the 2,208 flops on the free clock keep toggling.
Both ratios stand as misses of the own checks.

Full sign-off run
=================

A first full run (``signoff run signoff/mullion_fde.toml -j 12 --out
build/signoff/full --record``) started on the run 19 GDS at 23:18 and had
not ended when that session closed. It was made again from the start on
the same files at 01:21 the next day, and ended after 13,470 s (3 h 45
min) with ``SIGNOFF FAIL``: 22 checks passed, six failed, and six had
nothing to judge. Its figures are in ``runs/signoff.csv``, and every failed
item stands in ``signoff/pending``. Both modes (``func``, ``shift``) were
timed at SS, TT and FF. From its log:

=============  ======  ============================================================
Check          Result  Figure
=============  ======  ============================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
bench          PASS    16 of 16; the runs took 53 s in all
coverage       PASS    3 of 3
equiv          PASS    6 of 6
mutants        PASS    2 of 2 (7 survivors listed as notes)
crossings      PASS    8 of 8
gatesim        PASS    24 of 24, synthesized and final netlists
rtl            PASS    7 of 7
placement      PASS    4 of 4
grid           PASS    7 of 7
parasitics     PASS    3 of 3
macros         PASS    7 of 7
corners        PASS    11 of 11
power          PASS    4 of 4; 90.634 mW on the full-load workload at TT
exceptions     PASS    3 of 3
constrained    PASS    19 of 19
sdc            PASS    21 of 21
ir             PASS    2 of 2, static, with ideal supplies on the 58 M7
                       pin shapes of each rail
goals          PASS    2 of 2; frame_cycles 1,992,780
drc            FAIL    3 of 22 rules clean on 218 of 1,088 windows
lvs            FAIL    6 of 7: 4,161 shorts, VDD to VSS among them
routing        FAIL    4 of 45: 12,625 shorts; 24,345 M2 end-of-line
                       keep-out markers; 41 rule items over
slack          FAIL    24 of 36 (below)
clocks         FAIL    11 of 16 (below)
electrical     FAIL    1 of 13: 6,180 pins over their slew limit at SS,
                       worst 1,075 ps; 14 over their capacitance limit
antenna        N/A     the kit has no antenna rules
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
levels         N/A     no macro is a hardened block
faults         N/A     no fault run is listed
record         N/A     22 figures written to ``runs/signoff.csv``
=============  ======  ============================================================

The slack and clock items that failed::

    fail setup/func/SS: -0.52981 ns, u_detect/t2_column[0]$_DFFE_PN_/QN to u_detect/circle[40]$_DFF_P_/D; 4710 of 60541 endpoints miss, by 462.5 ns in all
    fail setup/func/TT: -0.36748 ns, same path; 342 endpoints miss, by 20.52 ns
    fail setup/func/FF: -0.30285 ns, same path; 57 endpoints miss, by 3.748 ns
    fail hold/func/FF: -0.17633 ns, u_linebuf/g_bank[0].u_bank.ce_q$_SDFF_PP0_/QN to u_linebuf/g_bank[0].u_bank.read_en_q$_DFF_P_/D; 2788 of 60532 endpoints miss, by 94.47 ns in all
    fail hold/func/SS: -0.15674 ns, u_pyramid/pyr_rd_word[5]$_SDFFE_PP0P_/QN to u_xscale/fetch/data[100]$_DFF_P_/SI; 1516 endpoints miss
    fail pulse_width/func/SS: -0.12694 ns, u_linebuf/g_bank[1].u_bank.read_en_q$_DFF_P_/CLK; 5 of 28833 endpoints miss
    fail port_skew/func/SS/clk: 0.094028 ns (at most 0.05), u_pix_in/port_data_q[28]$_DFF_P_/CLK; 38 of 197 port registers over
    fail slew/func/TT: 540.64 ps (at most 60), u_linebuf/g_bank[1].u_bank.read_en_q$_DFF_P_/CLK; 429 of 28833 pins over

The shift mode fails the same hold items; its setup items pass. Sign-off's
setup and hold figures equal those of the flow's own routed timing
(``make final_timing``: -529.81 ps and -176.33 ps), so the flow's
extraction and corner handling match sign-off's on this database.

The DRC markers of the judged rules::

    fail rule/M4.AUX.3: 1436 of 'M4 may not bend' at (267.20, 94.78) ...
    fail rule/M4.S.1: 1162 of 'Min. vertical spacing between M4 : 24nm' at (267.30, 94.78) ...
    fail rule/M4.S.2: 971 of 'Min. horizontal spacing between M4 : 40nm' at (275.29, 102.16) ...
    fail rule/V4.S.1-2-3: 156 of 'Min. spacing between V4 : 33nm' at (268.67, 95.94) ...
    note: 121107 markers lie in 18 rules that stock blocks break too, and are not judged

The markers that the log names lie between x 265 and 375 um and y 85 and
150 um, the middle of the strip above the macro block, where the global
route left its overflow. Every miss has one cause in common: the route is
one iteration of a congested design, so its shorts, slews and clock
detours were never repaired. Run 20 takes on the congestion.

While this run was in progress, ``rtl/linebuf.sv`` and ``design.json`` in
the working copy were edited for about two minutes (01:28 to 01:30) and
restored. From the times of their files, the checks that read the RTL
(design, bench, coverage, mutants, equiv, rtl) had started their last RTL
build by 01:27:11, before the edit, and the power activity simulated the
final netlist. No check was rerun for it.
