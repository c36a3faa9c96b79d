..
   ==========================================================================
   26_reader_fence.rst : placement of the path fixes, congestion probes
   ==========================================================================

=======================================================
Run 26: the reader fence as the cause of the congestion
=======================================================

Run 26 is ``make route THREADS=8`` from an empty build folder at commit
53399a1, the RTL with the path fixes of run 24's worst classes. It was
stopped in the repair after the tree, once a probe route had shown that its
placement cannot be routed. Figures are at SS on placement estimates.

Placement
=========

Global placement ran at a density of 0.52 (36.3% of the free core), with
33,412 instances in the reader fence. After repair::

    [flow] after electrical repair
    worst slack max -723.51
    ...
    worst slack max -416.20
    tns max -7165.21

Total negative slack fell from run 24's -29.3 ns to -7.2 ns, but one class
held the worst slack. It runs from ``u_pix_in/c0_wr_word`` across the strip
into the row guard's layer 0 progress (``wr_row``): the word compare and
the row increment sat on the far side of 300 um of wire, since the
progress registers were drawn to their readers. The next classes were the
``xscale`` divider (-217.7 ps from ``cand`` into ``remainder``), the
``xscale`` fetch request (-106.0 ps) and the pyramid's ``source_words_q``
(-86.4 ps).

Two RTL changes answer the first two classes and leave the bench's cycle
figures unchanged (516 pixels per 1000 cycles, drain 8,285, held row
2,528):

* The row guard steps each layer's progress from its own registers. A
  granted word is always the next word of its layer, as the guard's
  assertion already checked, so the writers' row and word are no longer
  needed there.
* ``xscale`` registers the operands of each division the cycle before the
  divider starts, split into sign and size, so the first step is one add.

Congestion probes
=================

``make probe_route`` routes a saved database globally with three
congestion iterations and overflow allowed. On the repaired placement of
this run, and on two placements of the same netlist made without the
reader fence, it gave the following totals.

==================  ============  ============  ============  ============  ==========
Placement           M2            M4            M6            Total         WNS after
                                                                            repair (1)
==================  ============  ============  ============  ============  ==========
Run 26 (fenced)     59,863        128,355       43,042        231,864       -723.5 ps
Seeds, no fence     202           540           431           1,289         -1,080.8 ps
No seeds or fence   135           436           355           1,082         -1,290.3 ps
==================  ============  ============  ============  ============  ==========

(1) After electrical repair, before timing repair, on placement
parasitics.

The fence held detect, sched and nms in a 210 x 68 um box of the band
above the macro block, and every other unit was placed around it. The
probe's report lists at most 10,000 gcells, so the fenced picture shows
only part of the overflow. It lies over the macros, where M6 is the one
horizontal layer, and in the band west of the fence.

.. image:: images/26_probe_fenced.png

Without the fence the overflow that is left lies over the middle macro
pairs, and the detector drifts west, as it did before the fence existed.

.. image:: images/26_probe_unfenced.png

The probe of run 23 reported "10,122 congested cells". That count was the
report's limit, not a measure, so the fence's cost was not seen until now,
and it also explains why run 24's route stage did not end.

Change
======

Commit e16182c removes the fence and keeps the seeds, whose data-flow
order is the better start for timing. Run 27 takes it with the two RTL
changes through the route.

Not checked
===========

The timing of the unfenced placement after timing repair and after the
tree was not measured in this run. The repair after run 26's tree read
-335.4 ps (-37.8 ns) when the run was stopped.
