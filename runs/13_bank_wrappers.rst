..
   ==========================================================================
   13_bank_wrappers.rst : bank registers moved to their macro pins
   ==========================================================================

======================================================
Runs 13 and 14: bank registers beside their macro pins
======================================================

Runs 13 and 14 started from the global placement of run 12 (commit
8985267) and moved cells before legalization, to clear what was left of the
band's overflow. Each was judged by a probe route (global route with three
extra iterations, 2 threads) of its placed database, the same probe as for
runs 10 and 12. Neither was kept, and their scripts are not in the flow.

Probe routes
============

=====================  =========  ==========  ===========  ===========  ==========
Probe                  Total      M4          M6           Horizontal   Vertical
                       overflow                            in report    in report
=====================  =========  ==========  ===========  ===========  ==========
Run 10 (spread pairs)  136,830    95,659      28,139       35,826       214
Run 12 (one block)     34,681     21,786      11,232       16,000       149
Run 13                 53,046     30,257      17,671       18,150       1,230
Run 14                 293,752    47,835      53,171       30,908       58,491
=====================  =========  ==========  ===========  ===========  ==========

Run 12
======

In run 12 the horizontal overflow stayed in the macro band, at x 140 to
400 um. Of the 9,386 overflowing cells below the band's top, 6,475 carried a
net from a macro's read data pin to its read data register: global
placement had drawn the read data registers of all ten banks toward the
centre of the strip, where their consumers are.

Run 13: registers at the pins
=============================

Each cell that a macro signal pin reaches directly (the read data register,
or the register or inverter that drives a write data, address or enable pin)
was put in the channel at the pin's height, nearest the macro: 5,220 cells.
Placement reached WNS -32 ps and TNS -36 ps (SS, ideal clocks). The macro
output nets left the report, but the overflow rose to 53,046. The 40 nets
named most often in the overflowing cells of the band all ran about 85 um
from one channel to the next over a macro pair: read select nets with their
OAI22 loads, or repeater chains between the channels, for example::

    u_linebuf/net11109: DRV wire11109/Y (BUFx12f @230,29)
        ld _38258_/B1 _36185_/B1 _34107_/B1 _31945_/B1 _29530_/B1 (OAI22x1 @318,37)

Each OAI22 combines the read data of two banks in neighbouring channels
(banks 3 and 4 here), for one of the five clients, so the select gates
placed in one channel pull the other channel's read data across the pair.

Run 14: other cells lifted out of the channels
==============================================

Run 14 also moved every other cell in a channel (14,741 cells) to the top of
the macro band, keeping its x. Legalization then spread them into mounds
above each channel (HPWL +21%), and timing repair brought the design back
to WNS -7.5 ps and TNS -11 ps. The probe found 58,491 vertical overflow at
y 60 to 100 um above the channels: the lifted cells were denser than the
layers above them could serve.

Where this leaves the floorplan
===============================

The block of run 12 is kept. The read select needs a placement that keeps
its gates out of the channels without piling them at the channel mouths;
a spread of the lifted cells by global placement, with the channels blocked
and the registers fixed, is the next trial.
