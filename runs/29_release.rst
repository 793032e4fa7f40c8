29 Release run
==============

``make signoff`` from a clean clone of main, with a build folder of its own
that starts empty: every result from the committed files, through the
route, the ECO round, the views and the whole sign-off with the project's
own checks, at the flow's eight threads. The run is the candidate for
release 1.0 of the frozen RTL (commit 0501c66). It started at 05:31 on
commit 71eb049; the clone has the lock folder beside it, so sign-off's lock
comparison runs.

Flow changes since run 25's route, first taken through a full run here:

- placement repair folds the constant net behind a tie cell's inverter into
  tie cells (``fold_tie_gates``; 16 of run 25's 34 slew pins);
- the global-route stage repairs hold with 8 ps more uncertainty at the six
  SRAM clock pins (``macro_hold_guard``; run 25's only hold miss);
- the M2 to M5 via stacks of the supply grid land on M3 centred on a track
  (below);
- the detailed route keeps its first pass (13 iterations);
- the ECO round's Vt swaps keep every wire (run 28);
- the FF timing model's clock-to-output arcs carry each output's earliest
  arrival (run 28's views).

An earlier start
----------------

A first clone at commit 719ea53 started at 03:05 and was fast-forwarded to
95d6b0c at 03:56, during placement repair (the commits between changed only
the view writer and documents). It was stopped at 05:29 in its clock-tree
stage, after the cause of most of run 25's router violations was found in
the supply grid, so that the release route would take the fix. Its
placement, for comparison: placement repair folded 1 tie inverter into 15
tie cells (03:22 to 04:00), and detailed placement (04:00 to 04:48) ended at
122,570 cells, utilization 52.4 %, setup -44.1 ps on the placement estimate
and -24.3 ps after its second repair on a fresh global route.

Supply via landings on M3
-------------------------

Run 25's route left 31 violations. Read against the routed DEF, 16 of them
(3 shorts to VDD, 13 M3 spacings to VDD or VSS) are M3 signal wires at the
M3 landing of an M2 to M5 supply via stack, each at the pad's edge. M3
tracks stand every 36 nm from x = 9 nm, and the M5 straps every 1.8 um,
which is exactly 50 tracks, so every stack of a net lands at the same
offset from its track. Measured on the floorplan (all 62,997 stacks, pads
80 and 90 nm wide)::

    grid (M5)                         VDD pad offset   VSS pad offset
    spacing 0.072, offset 0.3         +15 nm           +3 nm
    spacing 0.096, offset 0.297        0 nm             0 nm

Off its track, a 90 nm pad blocks four M3 tracks instead of three and
leaves the track beside it 3 nm short of clearance, which matches every
one of the 16 violations. The straps keep their width and pitch, the
number of grid vias and pdngen's 109 warnings at the macros' edges are
unchanged, and the grid passes ``check_power_grid`` on both nets.

The other 15 violations are between signal nets, 12 of them in one spot of
the scalar file's read multiplexers (x = 152.5 to 157.5 um, y = 107.5 to
110 um). There the cell area is average (utilization 0.53 against a median
of 0.58 in 10 um windows), and the pin density high (20.7 pins per um2) but
no higher than in clean windows beside it with the same cells; what
differs is the number of nets that cross a 2.5 um tile without a pin in it
(103 against 67 in clean tiles of the same pin density). No change aims at
these yet.

Stages
------

Stage by stage, from the databases' times. The run goes on past this
session; a later ``make signoff`` in the same clone takes it on from its
last finished stage, the global route. The release commit still lists
the LVS shorts of run 28 as open, which sign-off flags once LVS is clean
(run 31); main has dropped that row since.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 05:39
     -
   * - floorplan, taps, grid, scan swap
     - 05:42
     - 8,373 scan flops
   * - global placement, scan stitch
     - 05:56
     -
   * - placement repair
     - 06:41
     - 1 tie inverter folded into 15 tie cells
   * - detailed placement
     - 07:33
     - 122,504 cells, utilization 52.4 %, SLVT 7.7 %; setup -55.7 ps on the
       placement estimate, -31.0 ps (TNS -4.7 ns) after the second repair on
       a fresh global route
   * - clock tree
     - 09:02
     - 124,918 cells; setup -54.8 ps, hold +6.6 ps at FF on the placement
       estimate; register clock arrivals 227.5 / 263.8 / 284.6 ps at SS
   * - global route
     - 09:41
     - overflow 0; setup -8.2 ps, TNS -45.7 ps on the global-route
       estimate (run 25: -7.2 ps), hold +10.0 ps; the SRAM hold guard
       (16 ps at the six SRAM clock pins) inserted 108 hold buffers;
       125,607 cells, 53.4 %
   * - detailed route
     - started 09:41 and stopped unfinished; the build folder with its
       databases did not survive, so the run has no routed result
     -

The first start's placement ended at -24.3 ps after its second repair. The
grid is the only input that differs between the two starts up to here; its
M5 straps are routing blockages for the global routes on which placement
repair times the design, and the two placements differ by 6.7 ps.

Run 32 replaces this run: it is a clean ``make signoff`` of the RTL with the
CORDIC's normalization (commit 648cbf7), which changed the RTL after the
freeze.
