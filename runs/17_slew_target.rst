17 Placement repair with a 150 ps slew target (rejected)
========================================================

Run 16 missed the gate on one path family whose ROM nets stayed on small
cells with slews of 123 to 226 ps on the gate's estimate. This trial repeated
run 16's placement repair and detailed placement from its stitched database,
with one change in a scratch copy of the repair stage: a maximum transition
of 150 ps on the design ahead of the design repair, so that long nets are
buffered or upsized before timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this trial
   * - design repair
     - as the flow's stage
     - 3,304 buffers on 1,763 nets, 657 resized, +3.2% area
   * - setup repair, first and second pass (placement estimate)
     - -104.9, -40.4 ps
     - -92.9, -69.1 ps
   * - detailed placement, placement estimate
     - -38.2 ps (TNS -23.0 ns), 122,111 cells
     - -70.5 ps (TNS -101.8 ns), 125,007 cells, 53.6% of the core
   * - gate
     - -91.4 ps (TNS -14.8 ns)
     - -166.2 ps (TNS -104.2 ns)

The buffers that the slew target added lengthened every path they sat on.
The capture-to-microword family went from -91.4 to -166.2 ps, and the lanes'
result paths into the register file from -30.1 to -116.7 ps. The target is
not taken into the flow. A fix for the ROM's decode nets has to act on those
nets alone.

Not checked: no clock tree or route.
