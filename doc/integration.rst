..
   ==========================================================================
   integration.rst : Mullion-FDE hand-off views and integration notes
   ==========================================================================

============================================
Mullion-FDE keypoint engine: integration
============================================

1 Block
=======

``mullion_fde`` is one flat ASAP7 macro of about 175,000 placed cells and ten
``fakeram7_256x256`` SRAMs. It runs its engine on ``clk`` at 1.0 GHz and its
register file on ``pclk``, and carries 16 scan chains. The chip places it as
a hard block: M1 to M7 belong to the block, and the chip's M8 and M9 grid
feeds it through the M7 supply straps. The ports and registers are those of
the interface specification.

Every figure below comes from run 19 (flow commit 2f101ce, RTL 95f5d55), the
first routed database, unless the row says otherwise. Run 19 is not signed
off: its one-iteration route leaves shorts, DRC markers and negative slack
(run 19 record), so its views serve floorplanning and the first top-level
runs, not a tape-out.

2 Views
=======

``make views`` builds the views from the final database of a flow run and
its extracted parasitics. The LEF abstract and both Liberty models are
committed in ``views/``, and the ``rebuilt`` check of the sign-off run
compares them with the ones just built. The other views stay in the build
folder. The table below lists them.

========================  ===========================================  ==========  =====================
View                      File                                         Committed   Written by
========================  ===========================================  ==========  =====================
Abstract                  ``mullion_fde.lef``                          yes         ``flow/views.tcl``
Timing model, slow        ``mullion_fde_SS.lib``                       yes         ``flow/timing_model.tcl``
Timing model, fast        ``mullion_fde_FF.lib``                       yes         ``flow/timing_model.tcl``
Layout                    ``mullion_fde.gds``                          no          ``flow/stream_gds.py``
Netlist                   ``mullion_fde.v``, ``mullion_fde.pg.v``      no          ``flow/views.tcl``
Parasitics                ``mullion_fde_SS.spef``, ``_TT``, ``_FF``    no          ``flow/views.tcl``
Constraints               ``mullion_fde_func.sdc``, ``_shift.sdc``     no          ``flow/views_sdc.tcl``
========================  ===========================================  ==========  =====================

The kit ships one set of extraction rules, so the three SPEF files hold the
same extraction under the name of each corner. The mode SDC files are the
project's constraints as OpenSTA reads them on the routed block, with every
variable resolved. Their port budgets count from a register clock pin near
the mean arrival of each clock (``-reference_pin``), which the top must keep
in its own timing of the block.

3 Outline and abutment
======================

The block is a 4:1 rectangle. Its outline is fixed at RTL freeze, and the
figures below are those of the LEF.

=========================  ==========================  ==============
Figure                     Value                       Area
=========================  ==========================  ==============
Die (block outline)        630.72 x 160.92 um          101,495 um2
Core                       626.40 x 156.60 um          98,094 um2
Margin, every edge         2.16 um
Macro band (south)         x 91.10 to 539.60 um,
                           y 2.16 to 86.16 um
=========================  ==========================  ==============

The north and south edges carry no pins, so the block can abut another block
or a blockage on either of them. Signal pins lie on the west and east edges
only, and nothing of the block lies outside its outline. The ten SRAMs sit
flush with the core's south edge, 2.16 um inside the outline.

4 Pins
======

Every signal pin is a single shape that reaches the west or east edge, on
M4 or M6. The table below is the output of ``scripts/pin_table.py`` on the
run 19 LEF (``build/flow/views/mullion_fde.lef``). A position is the pin's
centre along its edge, measured from the south-west corner. Pin places come
from the flow's pin placer, so a rebuild can move them: the LEF of the
delivered build is the reference, and the script gives this table from it.

====  =================================  ======  =====  ====  ==================
Edge  Port                               Dir     Layer  Pins  Position um
====  =================================  ======  =====  ====  ==================
west  rst_n                              input   M4     1     76.908
west  scan_out[15:0]                     output  M4     16    77.004 to 81.900
west  s_axis_tlast                       input   M4     1     77.196
west  s_axis_tdata[31:0]                 input   M4     32    77.292 to 82.092
west  s_axis_tready                      output  M4     1     77.484
west  s_axis_tuser                       input   M4     1     78.444
west  s_axis_tvalid                      input   M4     1     79.596
west  scan_en                            input   M4     1     81.036
west  clk                                input   M6     1     81.424
west  test_mode                          input   M4     1     81.996
west  scan_in[15:0]                      input   M4     16    157.452 to 158.892
east  apb_paddr[1:0]                     input   M4     2     2.028 to 2.124
east  apb_pprot[2:0]                     input   M4     3     2.220 to 2.412
east  apb_paddr[11:2]                    input   M4     10    78.828 to 79.692
east  m_axis_tready                      input   M6     1     79.504
east  m_axis_tdata[99:90, 9]             output  M6     11    79.632 to 81.424
east  pclk                               input   M6     1     79.760
east  apb_penable                        input   M4     1     79.788
east  apb_prdata[31:0]                   output  M4     32    79.884 to 82.860
east  presetn                            input   M6     1     80.912
east  m_axis_tvalid                      output  M6     1     81.168
east  m_axis_tlast                       output  M6     1     81.296
east  apb_pready                         output  M4     1     82.956
east  apb_psel                           input   M4     1     83.052
east  apb_pslverr                        output  M4     1     83.148
east  apb_pstrb[3:0]                     input   M4     4     83.244 to 83.532
east  apb_pwdata[31:0]                   input   M4     32    83.628 to 86.604
east  apb_pwrite                         input   M4     1     86.700
east  m_axis_tdata[127:100, 89:10, 8:0]  output  M4     117   86.796 to 97.932
====  =================================  ======  =====  ====  ==================

``apb_paddr[1:0]`` and ``apb_pprot`` are not read by the logic, so the pin
placer left them at the south-east corner. The scan inputs stand at the
north end of the west edge.

5 Supply
========

The block has one supply pair, VDD at 0.7 V and VSS. Its grid is M1 and M2
rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps that are the
block's supply pins. The table below gives the M7 pins as the LEF states
them.

====  ======  ======  ========  ========  ==================  =================
Net   Use     Shapes  Width um  Pitch um  x of the first, um  y, um
====  ======  ======  ========  ========  ==================  =================
VDD   power   58      0.544     10.8      4.976 to 5.520      2.151 to 158.769
VSS   ground  58      0.544     10.8      3.888 to 4.432      2.151 to 158.769
====  ======  ======  ========  ========  ==================  =================

The chip feeds the block from M8 straps that cross the M7 pins, with a V7
via at every crossing of a strap and a pin of its own net. The static drop
of the block was measured with the supply fed at those crossings and
nowhere else, for M8 straps laid as follows:

- one VDD and one VSS strap in each pair, 2 um apart centre to centre, VDD
  to the south
- pairs every 20 um, the first pair centred 10 um above the block's south
  edge, so eight pairs cross the block (VDD at y = 9 + 20 k um)
- 464 feed points a rail, one on each of the 58 pins under each of the
  eight straps

The feed points are written into the sign-off configuration by
``scripts/ir_sources.tcl`` (``make ir_sources``), and ``make ir`` runs the
static drop on them.

5.1 M8 strap pitch
------------------

The drop along an M7 pin between two feeds grows with the square of their
spacing. An M7 pin of 0.544 um at 0.401 ohm a square has 0.74 ohm/um, and
the run 19 workload draws about 2.2 mA from each pin on average, more over
the SRAMs. The pitch was chosen from an estimate: the V6 currents of each
pin were taken from the run 19 drop analysis with ideal M7 supplies, and the
drop along each pin between feeds was summed, with the sharing through M6
left out. The worst extra drop comes out as follows.

============  ====================  ==============
Feed pitch    Worst extra drop      Share of 0.7 V
============  ====================  ==============
20 um         1.8 mV                0.25%
40 um         7.0 mV                1.00%
54 um         12.6 mV               1.80%
80 um         25.8 mV               3.68%
============  ====================  ==============

The block's own drop below M7 was 3.39 mV (0.48%) in run 19. A 20 um pitch
keeps the whole block under 0.75% by this estimate, a quarter of the 3%
limit, and leaves the rest for the chip's M8 and M9 grid and its bumps. A 40 um pitch would
halve the M8 tracks spent on supply over the block, but the block would then
take about half of the limit. The chip may choose another pitch, but its
drop must then be measured again with feed points at its own crossings.

5.2 Static drop and its share
-----------------------------

The limit is a static drop of at most 3% of the supply on each rail at TT,
with 3 mW added to each SRAM's Liberty power. The drops of the block and of
the chip's grid above M7 add, so the chip must keep its own drop to the
crossings within what the block leaves. The table below gives the block's
drop on the run 19 database with the full-load workload.

==========  =====================  =====================  ==================
Rail        Ideal M7 pins          M8 pairs at 20 um      Left for the chip
==========  =====================  =====================  ==================
VDD         3.39 mV (0.48%)        3.89 mV (0.56%)        2.44%, 17.1 mV
VSS         3.26 mV (0.47%)        3.75 mV (0.54%)        2.46%, 17.2 mV
==========  =====================  =====================  ==================

The ideal figures come from the full sign-off run of run 19, the others from
``make ir`` on the same database (run 21). The worst point of both rails is
a clock buffer in the middle of the strip (x 345.7 um, y 117.2 um), above
the macro band. Within that run the VDD analysis was made twice, and the
first solve, which the sign-off run did not keep, printed 4.81 mV (0.69%).
Until the difference is understood, the chip should count 0.7% of the
supply for the block on each rail, which leaves 2.3% (16 mV) for the grid
above M7 and the bumps. Power on that workload was 90.63 mW, of it
58.27 mW in the SRAMs.

6 Clocks
========

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other, and
every crossing between them passes a two-flop synchronizer. The chip must
not balance one against the other. ``clk`` enters mid-height on the west
edge and ``pclk`` on the east edge, and the tree of each is inside the block.
The insertion delays below count from the clock port to the register and
SRAM clock pins on extracted wires. The spread is the clock-tree arcs of the
timing models, and the mean is the arrival that the port budgets and the
SDC's reference pins count from, as the full sign-off run of run 19 measured
it.

=======  ======  ==========  =================
Clock    Corner  Mean ps     Spread ps
=======  ======  ==========  =================
clk      SS      816         496 to 1,071
clk      FF      554         351 to 812
pclk     SS      244         196 to 240
pclk     FF      151         131 to 157
=======  ======  ==========  =================

The spread of ``clk`` (about 575 ps at SS) comes from the routed tree's
detours through the congested middle of the strip, which is one of the open
items of run 19.

The SRAM clock pins hang on an early branch of the ``clk`` tree, planned at
least 40 ps ahead of the flops that launch their inputs at FF. On run 19 the
flow's clock report puts five banks (4 to 7 and 9) 47 to 103 ps early at FF
and the other five (0 to 3 and 8) 9 to 48 ps late, and the own SRAM offset
check disagrees with it on the same database (run 19 record). The branch is
inside the block, and the chip sees it only through the Liberty arcs.

7 Resets
========

Both resets are active low and taken synchronously. ``rst_n`` belongs to
``clk`` and ``presetn`` to ``pclk``. Their latency, and the effect of a reset
of one domain alone, are given in sections 1 and 5 of the interface
specification. In test mode (``test_mode`` = 1) both synchronizers are
bypassed and the ports drive the resets directly.

At power-up both resets must be asserted with their clocks running.
``presetn`` must stay low for at least 4 ``pclk`` cycles, and ``rst_n`` for
at least 8 ``clk`` cycles after ``presetn`` has been low for 4 ``pclk``
cycles, so that the handshake state of the APB domain is defined before the
core leaves reset. The two may be released in either order. When the APB
domain leaves reset it sends its committed set to the core, and
``s_axis_tready`` rises only once the core has applied a set.

8 Scan
======

Full scan uses 16 chains of the ASAP7 scan flop, stitched by placement.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain mixes
clocks. ``scan_en`` = 1 selects the scan inputs and opens every clock gate.
``test_mode`` = 1 bypasses the reset synchronizers. Both must be held at 0
in functional use. Shift runs both clocks at 10 ns (100 MHz), the ``shift``
mode of the SDC. The table below gives the chains of run 19
(``build/flow/scan_chains.txt``).

========  =====  ======  ==========
Chains    Clock  Flops   Parity
========  =====  ======  ==========
0 to 2    clk    1,893   odd
3 to 14   clk    1,892   even
15        pclk   450     even
========  =====  ======  ==========

The scan flop has only an inverted output, so a chain of odd parity shifts
out the complement of what it was given. The chain of ``scan_in[k]`` ends
at ``scan_out[k]``. All 16 chains shifted in the own scan check on the run 19
final netlist (run 19 record).

9 Timing models
===============

The Liberty models describe the block at its ports, with the clock tree and
the extracted wires inside the arcs. They are written from the ``func``
constraints, one corner a session, as listed below.

======  ===================  ===================================  =========================
Corner  File                 Cell libraries                       SRAM
======  ===================  ===================================  =========================
SS      mullion_fde_SS.lib   ASAP7 SS, LVT, RVT and SLVT          typical view, derated 10%
FF      mullion_fde_FF.lib   ASAP7 FF, LVT, RVT and SLVT          typical view, derated 10%
======  ===================  ===================================  =========================

The clock ports have no driving cell in the constraints that the models are
written from, because ``write_timing_model`` would add that driver's delay
to every arc and the chip counts its own driver again. Each model is written
with only its own corner loaded, so the fast model has the fast
clock-to-output. The arcs include the block's 5% on-chip variation derate
(10% on the SRAMs), and the chip should not derate them again.

The table below gives a few arcs of the run 19 models, for a 2.88 fF load
on outputs. Setup and hold are those of the block's ports against its clock
port, so the insertion delay is inside them: an input to a register far down
the ``clk`` tree has a negative setup and a hold of several hundred ps. The
clock-tree arcs let the chip's tree builder drive the block's clock port
early by its insertion delay, which turns these figures into ordinary
register setup and hold.

================  ================  ===============  ===============
Port              Arc               SS ps            FF ps
================  ================  ===============  ===============
m_axis_tvalid     clk to output     944.5            632.9
s_axis_tready     clk to output     1,010.8          696.8
apb_pslverr       pclk to output    375.1            244.8
s_axis_tvalid     setup, hold       -321.8, 368.9    -218.9, 246.5
m_axis_tready     setup, hold       -315.7, 640.4    -261.1, 459.9
apb_psel          setup, hold       336.4, -13.3     186.0, 9.6
================  ================  ===============  ===============

Each model has 388 arcs and the same ones at both corners. Eight ports have
none: ``scan_en`` and ``test_mode``, which the ``func`` mode holds at 0,
``apb_pready``, which the run 19 netlist ties high, and ``apb_paddr[1:0]``
and ``apb_pprot``, which no logic reads. The Liberty area is the area of the
cells and macros (55,423 um2), not of the outline. ``write_timing_model``
lists VDD and VSS as signal inputs, and ``flow/timing_model.tcl`` takes them
out, so the models carry no supply pins, like the netlist without supplies.

The block's internal paths are not in the models and are signed off inside
the block. The ``shift`` mode has no model: the chip times its scan ports
from the ``shift`` SDC.

10 Routing over the block
=========================

The abstract obstructs M1 to M7 over the outline, because the block
routes signals on M2 to M7 and its grid uses M1, M2 and M5 to M7. The chip
can route over the block on M8 and M9 only, and must leave room on M8 for
the supply pairs of section 5. Vias from M8 down reach only the M7 supply
pins.

11 Estimates from the typical-only SRAM model
=============================================

The kit gives ``fakeram7_256x256`` one Liberty view, at TT (0.7 V, 25 C),
and no layout. The figures below rest on it and are estimates.

- SRAM timing at SS and FF is the typical view with a 10% derate, late
  and early. Both timing models carry that estimate in every arc that
  passes an SRAM.
- SRAM power is the typical view's energy plus 3 mW a macro. Of the
  90.63 mW of run 19 at full load, 58.27 mW is that estimate, which also
  sets most of the current under the macro band and so the static drop of
  section 5.
- The SRAM has no GDS. The GDS of the block leaves its ten cells empty, and
  the chip's DRC and LVS see only their LEF.
