..
   ==========================================================================
   02_first_placement.rst : first placement of the full design
   ==========================================================================

=======================
Run 02: first placement
=======================

The first placement ran the flow of ``flow/`` on the synthesis of run 01
after the detector read change (164,244 cells, ``LANES`` = 256): floorplan at
54% (core 608.0 x 152.0 um), scan swap, port buffers, timing-driven global
placement, electrical repair and timing repair, with estimated parasitics and
ideal clocks at SS. Electrical repair first stalled on the scan enable
(28,410 pins) for over 15 minutes; the run was stopped and restarted with the
scan enable tree of ``flow/scan_enable_tree.tcl`` (888 and 28 buffers, built
in 23 s).

After electrical repair the report gave::

    worst slack max -648.97
    tns max -545596.31
    [INFO RSZ-0094] Found 3138 endpoints with setup violations.

The failing endpoints fall into a few groups, listed below by worst slack.

=================================================  ========  =========
Start and end                                      Slack ps  Endpoints
=================================================  ========  =========
desc compare phase to descriptor banks             -649      512
row guard to macro write enables                   -602      10
pix_in TREADY flop to ``s_axis_tready``            -444      1
``s_axis_tuser`` to pix_in lane enables            -432      4
frame_ctrl dims to xscale candidate capture        -431      40
pyramid state to macro address registers           -403      70
keypoint-queue heads to desc selection             -397      26
pix_in write request to macro write data           -346      30
``m_axis_tready`` to kp_out slot enables           -343      2
``s_axis_tdata`` to pix_in lane registers          -250      153
kp_out data flops to ``m_axis_tdata``              -242      128
candidate-queue valid to xscale fetch and queues   -230      1,500
=================================================  ========  =========

Two causes stand out. The worst path is a chain of sixteen BUFx2, each
driving ten loads, that synthesis left on the compare-phase select; repair
does not rebuild such chains. The layout picture shows the other: the
placer put ``pix_in`` in the east half and ``xscale`` at the west end, so the
port paths cross the strip.

.. image:: images/02_place_repaired_units.png

Colours: ``pix_in`` red, ``pyramid`` orange, ``linebuf`` yellow, ``detect``
green, ``nms`` teal, ``xscale`` blue, ``desc`` purple, ``kp_out`` magenta,
``regs`` brown, ``frame_ctrl`` dark red, macros black.

Fixes for the next run: the floorplan strips synthesis buffers before
placement and keeps ``pix_in`` in a 40 um region at the west edge and
``kp_out`` and ``regs`` in one at the east edge. The RTL registers the pixel
and keypoint port inputs before any decision, registers the pyramid and
pix_in write fields, splits the row guard's write check from the arbiter,
and pipelines the desc head selection, the compare lanes and the xscale
readiness test.

Timing repair on this database reached -415 ps WNS and -110 ns of endpoint
TNS after 2,200 moves, and was stopped once the causes above were known.
