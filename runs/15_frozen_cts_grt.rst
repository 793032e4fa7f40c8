15 Clock tree and global route of run 14's placement
====================================================

Run 14's detailed-placement database (commit 0501c66, placement estimate at
a factor of 1.10) was taken through the clock tree and the global-route stage
with the flow of that commit, at eight threads, to see what the tree and the
router add to the placed figures.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (4_1_cts)
   * - cells
     - 122,766 (52.5% of the core, SLVT 5.9% of cells, hold buffers 1.1% of cell area)
   * - setup WNS at SS, placement estimate
     - -83.9 ps (TNS -97.2 ns); the repair began at -95.1 ps with 3,534 endpoints and did not move the worst path in 2,700 iterations
   * - hold at FF
     - +10.0 ps
   * - clock latency at SS
     - 215.9 / 276.6 / 328.6 ps (min / mean / max), spread 112.7 ps
   * - worst clock pin slew at SS
     - 49.3 ps
   * - worst slew at a tree buffer's input at SS
     - 172.3 ps, a leaf buffer of the CORDIC's gated tree

The worst path runs from lane 1's round-stage select copy into the chase's
d, and 3,023 of the failing endpoints start at those copies. The launch clock
reaches them at 310.7 ps through the lane's gated tree (three main-tree
levels, a balancing delay buffer, the gate, three levels of the gated tree),
the capture clock reaches the chase register at 254.9 ps: 56 ps of the path
is the clock. Mean arrivals by unit at SS: register file 263.0, lanes 272.8,
chase 280.6, scalar file 285.3, ALUs 287.0 ps.

The same database timed on the fitted global-route estimate, routed without
the stage's layer adjustments, reads -72.2 ps (TNS -91.4 ns), every family of
the first nine starting at a lane's round stage or at the chase's issue
select into a lane operand.

Useful skew for the round stage
-------------------------------

On a copy of the tree's database, the round-stage registers of each lane
were moved from the leaves of the lane's gated tree onto buffers fed from its
root net (``flow/scripts/lane_skew.tcl``), then legalized and timed on the
placement estimate:

.. list-table::
   :header-rows: 1

   * - registers moved
     - setup WNS (ps)
     - TNS (ns)
   * - none
     - -83.9
     - -97.3
   * - the 8 select copies, one buffer a lane at their centroid
     - -64.9
     - -52.0
   * - 20 a lane (the select copies and both shift amounts), one buffer for each 20 um square
     - -58.1
     - -36.6
   * - all 60 round-stage registers a lane
     - -81.0
     - -87.8

Moving all 60 so loaded the root net of each gated tree that the whole lane
came later. The 20-register form is now part of the clock-tree stage, ahead
of its timing repair. It has not yet run through the stage.

Global route
------------

The stage routed with overflow 0 (usage 37.6%; M2 58.7%, M3 45.1%). After
its design repair (144 buffers on 83 nets for slew) setup read -140.8 ps (TNS
-164.6 ns, 3,774 endpoints), worst at a register-file word of bank 1. The
timing repair had reached -109.7 ps (TNS -122.7 ns) after 1,841 iterations
when the incremental router stopped it::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (290, 121) usage=65535 limit=3400
   Error: 5_1_global_route.tcl, 44 GRT-0229

The usage of 65,535 on one edge is the counter wrapping, as in an earlier
incremental route (GRT-0115 at the stage's end, which the stage catches by
routing afresh). This time it came inside ``repair_timing``, where the stage
has no such fallback. No database was written.

Outcome
-------

- The placement gate first read this placement at -26.4 ps, routing without
  the stage's layer adjustments; with them it reads -56.0 ps (run 14). The
  gate and the placement estimate now follow the stage's router settings.
- After the tree, the lanes' round stage launches most failing paths 50 ps
  late; the useful-skew step cuts the worst by 26 ps on the same database.
- The global-route stage now catches an error inside its setup repair, routes
  afresh and repairs again outside the incremental mode; that branch has not
  yet run.

Not checked: no detailed route; the useful-skew step was timed on a copy of
the tree's database after its repair, not in the stage.
