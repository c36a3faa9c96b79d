..
   ==========================================================================
   01_first_synthesis.rst : first synthesis of the full design
   ==========================================================================

=======================
Run 01: first synthesis
=======================

The first synthesis of the whole design (ORFS Yosys with the slang front end,
SS corner, LVT, RVT and SLVT, ``LANES`` = 256) gave 177,393 cells against a
plan of about 50,000. The per-unit report showed where the count went. The
table below gives the largest units.

==============  =======  =======
Unit            Cells    Flops
==============  =======  =======
linebuf         43,609   5,421
desc            28,145   3,362
xscale          17,004   2,464
nms             13,905   3,201
pyramid         11,396   1,741
fast_score x2   18,278   1,104
row_guard       8,467    1,862
detect          7,543    2,447
==============  =======  =======

Most of ``linebuf`` was the read return: eleven 256-bit selects of the ten
macro read registers, seven of them for the detector, which read the seven
rows of its window in one cycle. The detector now reads them one word at a
time through a single lane, which keeps its throughput (628 pixels per 1000
cycles in the ``throughput`` run before and after).

==============  ========  ========
Figure          Before    After
==============  ========  ========
linebuf cells   43,609    29,531
detect cells    7,543     8,918
design cells    177,393   164,244
buffers         17,900    15,300
==============  ========  ========

The design stays well above the plan's estimate of 50,000 cells. Without
buffers it holds about 149,000 logic cells, just under the size bar of
150,000 (1.5 times the locked 100,000). The count is the open item of the
review finding R6.
