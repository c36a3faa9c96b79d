..
   ==========================================================================
   07_first_tree.rst : first clock tree, repair and global route trial
   ==========================================================================

===================================
Run 07: first clock tree and repair
===================================

Run 07 took the run 06 placement (RTL 83ee38b) through the first working
versions of the scan stitch, clock tree, repair and global route stages, in
a separate build folder with 6 threads. The scan and repair stages are those
of commit b0fa849, and the clock tree stage an earlier form of the one
committed there. The run was stopped in global routing, because hold repair
and the router's overflow passes would not have finished within the session.

Scan stitching made 16 chains: 15 of 1,892 flops on ``clk`` and one of 450
on ``pclk``. Every one of the 220 clock gates has its test enable on
``scan_en``. The tree report after the SRAM branch reads as follows::

    [clock] clk  ss  registers  28384  insertion min  557.4  max  769.6  mean  641.0  skew 212.2 ps
    [clock] clk  ff  registers  28384  insertion min  374.4  max  527.9  mean  423.2  skew 153.5 ps
    [clock] pclk ss  registers    450  insertion min  269.6  max  293.1  mean  285.6  skew  23.5 ps
    [clock] port registers ss    404, 13 beyond 30 ps, worst off the mean  125.9 ps
    [clock] port registers ff    404, 8 beyond 30 ps, worst off the mean   99.7 ps

The table below gives the figures against their targets.

==============================  ==================  ==========================
Figure                          Target              Run 07
==============================  ==================  ==========================
clk skew at SS / FF             none set            212 / 154 ps
SRAM clock early at FF          at least 40 ps      -4 to 88 ps, 3 of 10 short
SRAM clock early at SS          none set            38 to 142 ps
Port registers off the mean     within 30 ps        up to 126 ps, 13 of 404
WNS / TNS before repair (SS)    0                   -480 ps / -81.7 ns
Hold WNS before repair (FF)     0                   -165 ps, 17,821 endpoints
Setup after repair (SS)         0                   -349 ps, 67 endpoints, -1.4 ns
Hold after 40 min of repair     0                   -136 ps, TNS -134 ns
==============================  ==================  ==========================

Setup repair took 40 minutes and left 67 endpoints. The worst is the
``rst_n`` input into the first stage of its synchronizer, which met its
one-period bound by 153 ps at placement and misses it by 349 ps with the tree
built. Hold repair worked through the scan paths one buffer at a time: the
tree's 154 ps of skew at FF is larger than the clock-to-output and wire
delay between neighbours in a chain, so nearly every chain link needed
buffers. It was stopped after 7,000 buffers. Global routing spent 24 minutes
on pin access and then about 100 s per overflow pass, and was stopped after
three passes.

Three causes follow for the next run. The tree's skew must come down, since
it drives both the hold repair and the port register spread. The chains
should be reordered after the tree so that neighbours share a clock leaf.
The ``rst_n`` bound must be read again with the tree built, with the
synchronizer placed at its pin. Nothing was routed, so no DRC count exists.

.. image:: images/07_cts_units.png
