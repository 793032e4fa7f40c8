21 The frozen RTL through the clock tree and routing
====================================================

Run 20's detailed-placement database (RTL of commit 0501c66, the freeze)
taken through the flow's clock-tree, global-route, detailed-route, fill and
final stages, at eight threads, with the scripts of commit a6ae5b9. The
stages were run one after the other from a checkout of that commit, with
run 20's database in its build folder.

Clock tree
----------

Two attempts before this one were stopped by hand, and are recorded here
because they decided the stage's settings:

- Run 19's placement, with the stage's setup repair of every failing
  endpoint (2,761): WNS went from -66.1 to -53.6 ps in the first minutes and
  stayed there; TNS was still falling after 90 minutes (-57.5 to -25.3 ns on
  the repair's count). A run 20 copy at six threads behaved alike. Both were
  stopped, and the stage now repairs the worst fifth of the failing
  endpoints (commit a6ae5b9). The global-route stage repairs again on its
  own estimate.
- Run 15's tree, with that run's round-stage skew trial applied, through
  the global-route stage, whose repairs now run
  outside the router's incremental mode (commit ff6417c): the design repair,
  the legalization and the incremental route passed; the setup repair ran 75
  minutes without a router error (WNS from -115.4 ps to about -73 ps early,
  then held there), and
  was at its 1,130th iteration over 3,427 failing endpoints when it was
  stopped. That stage now also repairs the worst fifth.

.. list-table:: Clock-tree stage (``build/cbf/reports/4_1_cts.txt``)
   :header-rows: 1

   * - figure
     - run 15 (run 14's placement)
     - this run
   * - setup WNS at SS, placement estimate, before the repair
     - —
     - -63.9 ps (2,721 failing endpoints)
   * - setup WNS at SS after the repair
     - -83.9 ps, TNS -97.2 ns
     - -54.5 ps, TNS -23.9 ns
   * - hold WNS at FF
     - +10.0 ps
     - +9.1 ps (1,824 hold buffers, 1.0% of cell area)
   * - clock spread at the registers, SS
     - 112.7 ps
     - 61.6 ps (latency 227.7 to 289.4 ps)
   * - worst clock pin slew, SS
     - 49.3 ps
     - 44.5 ps
   * - worst slew inside the tree, SS
     - 172.3 ps (CORDIC's gated tree)
     - 87.5 ps (CORDIC's gated tree)
   * - cells, utilization
     - —
     - 124,985, 53.1% of the core, SLVT 8.0%

The round-stage skew step (flow/scripts/lane_skew.tcl) ran inside the stage
for the first time: 40 registers of the two lanes' round stages on seven
early buffers, no leaf buffer left empty. The SRAM clock pins arrive within
-5.3 to +10.5 ps of the registers' mean.

Global route
------------

.. list-table:: Global-route stage (``build/cbf/reports/5_1_global_route.txt``)
   :header-rows: 1

   * - figure
     - value
   * - overflow, usage
     - 0, 37.8% (after the repairs' incremental route as well)
   * - setup WNS at SS before the repair (global-route estimate, propagated clock)
     - -70.8 ps, 742 failing endpoints
   * - after the setup repair (148 endpoints, 792 cells resized, 739 of them by Vt)
     - **-39.2 ps, TNS -2.49 ns**, 358 endpoints
   * - hold WNS at FF
     - +5.7 ps (7 hold buffers here; 1.4% of cell area in all)
   * - clock spread at the registers, SS
     - 81.2 ps (latency 252.4 to 333.6 ps); 61.6 ps on the clock-tree stage's estimate
   * - worst slew inside the tree, SS
     - 122.0 ps, at a leaf buffer of the CORDIC's gated tree
   * - cells, utilization
     - 125,884, 53.4% of the core, SLVT 8.5%

The stage's repairs ran outside the router's incremental mode, and no
router error came (run 15 had stopped on GRT-0229 inside its repair). The
whole stage took 40 minutes.

Path table at the clock tree and global route
---------------------------------------------

The 20 worst endpoints of a fresh global route of the global-route stage's
database (``flow/scripts/path_table.tcl``, mode ``global_route``; it reads
-39.0 ps where the stage's own route read -39.2 ps), with their slack on the
clock-tree stage's database and placement estimate (mode ``placement``).
Slack in ps at SS; the placed and routed columns are in the next section.

.. list-table::
   :header-rows: 1

   * - start, end
     - clock tree
     - global route
   * - lane 1 round context copy, scalar file context 0 word 476
     - -41.4
     - -39.0
   * - lane 1 round context copy, scalar file context 0 word 248
     - -36.9
     - -37.4
   * - lane 1 round context copy, scalar file context 1 word 234
     - -42.2
     - -37.3
   * - lane 1 round context copy, scalar file context 1 word 176
     - -37.1
     - -36.8
   * - lane 1 round context copy, scalar file context 0 word 234
     - -41.5
     - -36.5
   * - lane 0 round context copy, register-file bank 1 word 494
     - +4.4
     - -33.9
   * - lane 0 round context copy, register-file bank 1 word 590
     - +4.0
     - -31.8
   * - lane 0 round context copy, register-file bank 1 word 718
     - +7.4
     - -31.5
   * - lane 0 round context copy, register-file bank 1 word 654
     - +4.4
     - -30.8
   * - register-address copy 3, lane 1 operand_b_q[1]
     - +53.7
     - -30.7
   * - lane 0 round context copy, register-file bank 1 word 622
     - +11.3
     - -30.2

Every one of the 20 starts at a lane's round-stage context copy, but one (the
sequencer's register-address copy into lane 1's operand). Into the scalar
file the clock-tree estimate already saw them; lane 0's paths into the
register file and the address copy into the operand gained 35 to 84 ps of
delay from the placement estimate to the global route; which of their nets
take that delay has not yet been read.

Path table from placement to extraction
---------------------------------------

Added after run 23 with ``flow/scripts/path_table.tcl`` in four modes, one
database each: ``placed`` on run 20's detailed placement (ideal clock, the
flow's placement estimate), ``placement`` on this run's clock-tree database,
``global_route`` on its global-route database (a fresh global route with
the stage's layer adjustments) and ``extracted`` on its final database with
its SPEF. Each column carries the repairs of its stage, so a path's column
to column change is the estimate's and the repairs' together.

.. list-table:: The 20 worst endpoints of the extraction (slack in ps at SS)
   :header-rows: 1

   * - start, end
     - placed
     - clock tree
     - global route
     - extracted

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[5]``
     - 30.4
     - 8.8
     - -20.1
     - -51.6

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[28]``
     - 43.7
     - 23.5
     - 16.9
     - -48.4

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[22]``
     - 58.3
     - 30.1
     - 35.0
     - -44.1

   * - ``u_capture/phase``, ``u_sequencer/microword[106]``
     - 67.0
     - 36.5
     - 23.0
     - -34.8

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[7]``
     - 54.0
     - 31.3
     - -10.4
     - -30.1

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[4]``
     - 53.0
     - 31.7
     - 40.4
     - -29.0

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[18]``
     - 22.6
     - -13.5
     - -3.5
     - -28.5

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[11]``
     - 45.1
     - 25.5
     - 11.5
     - -27.4

   * - ``u_sequencer/owner``, ``g_lane[0].u_lane/operand_a_q[16]``
     - 19.1
     - -7.8
     - 51.0
     - -26.9

   * - ``u_sequencer/owner``, ``g_lane[0].u_lane/operand_a_q[0]``
     - 16.3
     - -10.3
     - 73.7
     - -25.5

   * - ``u_sequencer/g_register_address[0].u_copy/q[2]``, ``g_lane[0].u_lane/operand_a_q[18]``
     - 91.4
     - 65.3
     - 29.1
     - -22.9

   * - ``u_sequencer/g_register_address[0].u_copy/q[3]``, ``g_lane[0].u_lane/operand_a_q[10]``
     - 88.4
     - 65.8
     - 14.1
     - -22.8

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[10]``
     - 56.2
     - 29.8
     - 39.4
     - -21.5

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[14]``
     - 55.4
     - 29.0
     - -12.8
     - -19.6

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[234]``
     - -22.6
     - -42.2
     - -37.3
     - -17.0

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[234]``
     - -21.8
     - -41.5
     - -36.5
     - -16.7

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[424]``
     - -11.6
     - -27.2
     - -28.5
     - -16.7

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[1]``
     - 78.9
     - 53.7
     - -30.7
     - -15.0

   * - ``u_sequencer/owner``, ``g_lane[1].u_lane/operand_a_q[21]``
     - 29.8
     - 2.0
     - 56.2
     - -13.8

   * - ``u_capture/phase``, ``u_sequencer/microword[61]``
     - 85.2
     - 56.8
     - -4.4
     - -12.9


.. list-table:: The 20 worst endpoints of the global-route stage (slack in ps at SS)
   :header-rows: 1

   * - start, end
     - placed
     - clock tree
     - global route
     - extracted

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[476]``
     - -32.8
     - -41.4
     - -39.0
     - -8.4

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[248]``
     - -13.0
     - -36.9
     - -37.4
     - -5.2

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[234]``
     - -22.6
     - -42.2
     - -37.3
     - -17.0

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[176]``
     - -13.0
     - -37.1
     - -36.8
     - 0.5

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[234]``
     - -21.8
     - -41.5
     - -36.5
     - -16.7

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[170]``
     - -19.1
     - -38.8
     - -35.7
     - -10.6

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[176]``
     - -11.9
     - -36.2
     - -34.7
     - 0.7

   * - ``g_lane[0].u_lane/g_round_single[1].u_context_copy/q``, ``u_regfile/g_bank[1].words[494]``
     - 11.0
     - 4.4
     - -33.9
     - 36.4

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[48]``
     - -9.0
     - -34.5
     - -32.5
     - 3.0

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[48]``
     - -9.2
     - -34.8
     - -31.9
     - 2.9

   * - ``g_lane[0].u_lane/g_round_single[1].u_context_copy/q``, ``u_regfile/g_bank[1].words[590]``
     - 10.6
     - 4.0
     - -31.8
     - 36.1

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[476]``
     - -26.1
     - -33.5
     - -31.6
     - -0.8

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[170]``
     - -16.0
     - -35.7
     - -31.6
     - -7.2

   * - ``g_lane[0].u_lane/g_round_single[1].u_context_copy/q``, ``u_regfile/g_bank[1].words[718]``
     - 16.0
     - 7.4
     - -31.5
     - 40.9

   * - ``g_lane[0].u_lane/g_round_single[1].u_context_copy/q``, ``u_regfile/g_bank[1].words[654]``
     - 9.9
     - 4.4
     - -30.8
     - 36.5

   * - ``u_sequencer/g_register_address[3].u_copy/q[0]``, ``g_lane[1].u_lane/operand_b_q[1]``
     - 78.9
     - 53.7
     - -30.7
     - -15.0

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[186]``
     - -21.4
     - -40.3
     - -30.4
     - -6.8

   * - ``g_lane[0].u_lane/g_round_single[1].u_context_copy/q``, ``u_regfile/g_bank[1].words[622]``
     - 20.1
     - 11.3
     - -30.2
     - 43.1

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[1].words[187]``
     - -34.4
     - -43.2
     - -29.4
     - -1.1

   * - ``g_lane[1].u_lane/g_round_single[1].u_context_copy/q``, ``u_scalar_file/g_context[0].words[424]``
     - -11.6
     - -27.2
     - -28.5
     - -16.7


The two classes move in opposite directions. Into the scalar file, from
lane 1's rounding context copy, the estimates before the route are 25 to 40
ps too harsh. Into the lanes' operand registers, from the sequencer's
register-address copies and its owner bit, the global-route estimate is 30
to 78 ps too kind, and the placement estimate 50 to 110 ps. The extraction's
worst 14 endpoints are all of that class, and the global-route stage saw
only two of them below zero.

One of them, owner into lane 0's ``operand_a_q[16]``, read in two sessions
(``extracted`` against ``global_route``): the clock arrives about 32 ps
earlier at both registers on the extraction, which cancels out. The data
path takes 79 ps more: 990.4 ps against 911.0. The gain is in the long nets
of the chase's select tree, each 10 to 28 fF with the same capacitance on
both: the stages behind ``u_chase/place30403`` (75.8 against 56.6 ps),
``place30401`` (74.9 against 59.6 ps), ``place34931`` (58.0 against 34.2 ps
at the AOI21 behind it) and ``place28769`` (69.3 against 40.4 ps at the
OR2 behind it). With equal capacitance, the extra delay is resistance. The
routed DEF shows these nets hopping between layers all along their length:
``net34931`` (3 pins) has 108 um of wire, mostly on M4 and M5, with some
60 vias, and ``net28769`` (3 pins, 101 um on M3 to M7) some 75, read from
the DEF's via names along each route; the global-route estimate counts
the wire on its layers but not such via stacks.

A uniform correction does not fit. The global-route mode of the path table
was run again on the global-route database with the estimate's via
resistance (the platform's 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7) scaled by 3 and by 6 (an experiment outside the flow; scale 1
gave the column above exactly). Against the extraction, the mean error over
the extraction's 20 worst paths went from +36.6 ps (too kind) to +10.5 ps at
3 and -76.9 ps at 6, but over the global-route stage's 20 worst it went from
-37.8 ps (too harsh) to -40.8 and -84.3 ps: the scalar-file class, already
read too harshly, gets harsher, and the clock nets' vias move the tree's
arrivals too. The fix has to be aimed at the nets that the router takes
through many layer changes, not at every via. Fixing that estimate, or holding these nets to the upper layers, is
still to be done; the global-route stage's useful skew (run 24) aims at 20
ps, which does not cover this class's 30 to 78 ps.

Detailed route
--------------

The first attempt started at 14:17 with eight threads and was still
iterating on its last 2 violations, at its 19th iteration, when the
session ended, so it wrote no database. It was run again from the
global-route stage's database, again at eight threads, with the router now
stopping after its 30th iteration (commit 68413cb; the
counts of the two attempts were equal up to the 19th iteration). Violations
after each iteration, with the time each took in the second attempt:

.. list-table::
   :header-rows: 1

   * - iteration
     - this run
     - run 07 (first engine)
   * - 0
     - 89,878 (24 min)
     - 59,661 (19 min)
   * - 1
     - 39,256 (33 min)
     - 22,274 (24 min)
   * - 2
     - 37,377 (29 min)
     - 20,714 (22 min)
   * - 3
     - 4,702 (21 min)
     - 1,658 (16 min)
   * - 4
     - 1,130 (8 min)
     - 164 (6 min)
   * - 5
     - 363 (3 min)
     - 3 (1 min)
   * - 6, 7
     - 143, 84 (2 min each)
     - 2, 2
   * - 8 to 13
     - 52, 19, 17, 17, 3, 3
     - 0 at the 8th
   * - 14 to 20
     - 2
     - —
   * - 21 to 28
     - 1
     - —

The stage took 2 h 33 min, with a peak of 43.1 GB of the machine's 47
(run 07: 31.7 GB); nothing else can run beside this router. The one
violation left is a metal spacing on M3 between VSS and the root net of the
CORDIC's gated clock tree (``clknet_0_u_engine/u_cordic/cordic_clk``), which
carries the tree's double-spacing rule. Wire: 1.05 m, 1,762,786 vias, no
signal wire on M8 or M9.

Fill and extraction
-------------------

Fill took one minute and the final stage (extraction, files, reports)
four.

.. list-table:: Final stage (``build/cbf/reports/6_2_final.txt``)
   :header-rows: 1

   * - figure
     - global route
     - extracted (``6_2_final``)
   * - setup WNS at SS
     - -39.2 ps
     - **-51.6 ps**, 68 failing endpoints, TNS -0.754 ns
   * - hold WNS at FF
     - +5.7 ps
     - **-0.3 ps**, one endpoint (an SRAM write-data input)
   * - clock latency at SS, min / mean / max
     - 252.4 / — / 333.6 ps
     - 221.8 / 264.3 / 297.6 ps, spread 75.8 ps
   * - worst slew inside the tree, SS
     - 122.0 ps
     - 101.1 ps, at a leaf buffer of the CORDIC's gated tree
   * - SRAM clock pins against the registers' mean, SS
     - —
     - -9.5 to +5.0 ps

The worst path after extraction is run 07's first class, which the global
route did not show as the worst: the sequencer's register-address copy
``g_register_address[0].u_copy/q[3]`` into lane 0's ``operand_a_q[5]``. Its
inverter in the register file (``u_regfile/_21909_``, INVx2) takes 188 ps
and three placement buffers behind it another 248 ps to the read mux;
the lane's round stage, the worst class at global route, is no longer in
front.

Path table
----------

The 20 worst endpoints of a fresh global route of the global-route stage's
database, on each stage's database and estimate (``flow/scripts/path_table.tcl``):
placed and gate on run 20's detailed-placement database (ideal clock, the
flow's placement estimate and the placement gate's fitted global route),
clock tree on the clock-tree stage's database (placement estimate,
propagated clock), global route on the global-route stage's database (fresh
route), and extracted on ``6_2_final`` with its SPEF. Slack in ps at SS.

.. list-table::
   :header-rows: 1

   * - start, end
     - placed
     - gate
     - clock tree
     - global route
     - extracted
   * - lane 1 round context copy, scalar file context 0 word 476
     - -32.8
     - -36.4
     - -41.4
     - -39.0
     - -8.4
   * - lane 1 round context copy, scalar file context 0 word 248
     - -13.0
     - -13.5
     - -36.9
     - -37.4
     - -5.2
   * - lane 1 round context copy, scalar file context 1 word 234
     - -22.6
     - +1.8
     - -42.2
     - -37.3
     - -17.0
   * - lane 1 round context copy, scalar file context 1 word 176
     - -13.0
     - -24.2
     - -37.1
     - -36.8
     - +0.5
   * - lane 1 round context copy, scalar file context 0 word 234
     - -21.8
     - +2.7
     - -41.5
     - -36.5
     - -16.7
   * - lane 1 round context copy, scalar file context 1 word 170
     - -19.1
     - +4.1
     - -38.8
     - -35.7
     - -10.6
   * - lane 1 round context copy, scalar file context 0 word 176
     - -11.9
     - -22.2
     - -36.2
     - -34.7
     - +0.7
   * - lane 0 round context copy, register-file bank 1 word 494
     - +11.0
     - -2.2
     - +4.4
     - -33.9
     - +36.4
   * - lane 1 round context copy, scalar file context 1 word 48
     - -9.0
     - -19.4
     - -34.5
     - -32.5
     - +3.0
   * - lane 1 round context copy, scalar file context 0 word 48
     - -9.2
     - -19.2
     - -34.8
     - -31.9
     - +2.9
   * - lane 0 round context copy, register-file bank 1 word 590
     - +10.6
     - +0.1
     - +4.0
     - -31.8
     - +36.1
   * - lane 1 round context copy, scalar file context 1 word 476
     - -26.1
     - -28.9
     - -33.5
     - -31.6
     - -0.8
   * - lane 1 round context copy, scalar file context 0 word 170
     - -16.0
     - +8.1
     - -35.7
     - -31.6
     - -7.2
   * - lane 0 round context copy, register-file bank 1 word 718
     - +16.0
     - +1.6
     - +7.4
     - -31.5
     - +40.9
   * - lane 0 round context copy, register-file bank 1 word 654
     - +9.9
     - -0.6
     - +4.4
     - -30.8
     - +36.5
   * - register-address copy 3, lane 1 operand_b_q[1]
     - +78.9
     - +39.4
     - +53.7
     - -30.7
     - -15.0
   * - lane 1 round context copy, scalar file context 1 word 186
     - -21.4
     - -16.4
     - -40.3
     - -30.4
     - -6.8
   * - lane 0 round context copy, register-file bank 1 word 622
     - +20.1
     - +7.0
     - +11.3
     - -30.2
     - +43.1
   * - lane 1 round context copy, scalar file context 1 word 187
     - -34.4
     - +6.6
     - -43.2
     - -29.4
     - -1.1
   * - lane 1 round context copy, scalar file context 0 word 424
     - -11.6
     - -25.0
     - -27.2
     - -28.5
     - -16.7

What the table shows:

- On these paths the global route is the most pessimistic estimate: the
  extraction reads 12 to 73 ps better, 38 ps on average. Lane 0's paths into
  the register file swing most: +4 to +11 ps on the clock tree, -31 to -34
  on the global route, +36 to +43 extracted.
- The placed and clock-tree columns take the same placement estimate; the
  clock tree, with the stage's repairs, reads 6 to 26 ps worse on every
  one of these paths.
- Where the route went wrong is the register-address copy into a lane
  operand: +78.9 ps placed, +39.4 ps at the gate, -15.0 ps extracted. The
  worst extracted path is of the same class (-51.6 ps), and the estimates
  before the route saw neither. So the placement still judges this class
  too kindly, by 94 ps on this path; the lanes' round stage, by contrast,
  was judged too harshly.

Routed picture by unit
----------------------

.. image:: units.png

``make picture-units ROUTED_ODB=build/cbf/6_2_final.odb``: register file
green, lanes yellow, reciprocal square root cyan, CORDIC magenta, sequencer
with the scalar file, ALUs and context memories red, capture and normalizer
dark green, output and packer dark magenta. The lanes lie along the south
and south-east edge, the register file on the west side, and the scalar
file and sequencer fill the middle and the north, so the lanes' buses to
the register file and the scalar file run across the core.

Sign-off of the routed database
-------------------------------

``signoff run signoff/cbf.toml -D final=6_2_final -j 6`` on the routed
database before the ECO, with the synthesis netlist of commit 0501c66,
ran 39 minutes beside the ECO stage::

   SIGNOFF FAIL cbf (not signed off): 23 passed; failed: rtl, record; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rtl
     - every compare point of the routed netlist matched (7 of 8 items); the
       eighth item fails only because the pending row for this check
       (3,130 unproved registers in run 07) no longer has a miss under it.
       54 of 26,026 compare points rest on 20,000 random cycles. The row
       is removed.
   * - slack
     - setup at SS -51.6 ps, 68 of 25,585 endpoints, TNS -0.754 ns; hold at
       FF -0.25 ps on one endpoint in both modes (an SRAM's write data)
   * - electrical
     - 30 pins over the 320 ps slew limit at SS, 24 at TT, 13 at FF; worst
       520 ps at the 15 loads of one INVx1 (``u_engine/_2533_``, the
       inverted predicate bit 0); the register file's repair buffers at up to
       342 ps
   * - drc, lvs, routing
     - pass
   * - ir
     - pass, 1.06% (7.41 mV) on VDD, 7.61 mV on VSS
   * - power
     - 83.8 mW at the sign-off corner (run 07: 62.1 mW)
   * - goals
     - interval 914 and latency 1,830 cycles (pending rows)
   * - record
     - fails: this run's figures differ from those recorded for run 07
       (cells, area, power, slack, interval); the release run records its
       own
   * - gatesim, equiv, bench, coverage, mutants, clocks, sdc, constrained, exceptions, corners, parasitics, macros, grid, crossings, structure, design, placement, size
     - pass

ECO
---

The ECO stage (7_1_eco) on this database stopped four times with GRT-0703
inside its setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: 7_1_eco.tcl, 134 GRT-0703

- first at the 51st move (-18.4 ps on the repair's estimate), with the
  global router in its incremental mode from the routed database's guides;
- then at the 30th move with buffering left out, and at the 14th with
  only sizing and Vt swap: the repair's own moves were not the cause;
- then at the 51st move again after a fresh global route ahead of the
  incremental mode: the router's update of a changed net fails whatever
  its routes came from.

The stage now repairs without the router's incremental mode, routes every
net afresh after the repairs for the guides of the nets whose wires go, and
keeps every other net's wires. The net of the detailed route's one
violation is routed again too.

That fifth attempt repaired to -29.3 ps on its own estimate (8 buffers
removed, 22 inserted, 217 cells resized, 204 of them by Vt, 25 pin swaps;
hold to its 10 ps margin with 2 hold buffers), and its detailed route
stopped after its 3rd iteration (1,231 violations) with::

   [ERROR DRT-0206] checkConnectivity error.

on ``u_engine/u_scalar_file/_09456_``, a net none of whose cells had
changed but whose pins had: the repair had removed a buffer and moved its
loads onto it, so its wire no longer reached them. The stage now also
routes again every net whose pins differ from the routed database's (43
nets in the sixth attempt). The sixth attempt's detailed route went
12,607, 1,943, 1,255, … 104, 41, 41, 26 violations over its first
iterations (about 1 h 15 min to there, peak 44.6 GB).

The sixth attempt was stopped by hand at 23:19 after its 10th iteration
(26 violations for three iterations, about 5 minutes each), so that the
machine was free for CI. No ECO database was written.

A seventh attempt was meant to test whether the fresh global route after
the repairs was the cause, from a checkout with two changes to the stage
that are not committed: ``grt::add_net_to_route`` for each changed net, and
the route capped at 30 iterations. Its first passes read 12,381 and then
1,947 violations, against 12,607 and 1,943, and the conclusion drawn then
was that the guides are not the cause. That test did not test it: the
full ``global_route`` that followed still wrote new guides for every net,
since the router rewrites the guides of each net that it routes. The
seventh attempt died with the session, in its second pass.

Cause of the slow ECO route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on run 21's routed database (6_2_final) destroyed the wires of 61
signal nets (every 2,000th), kept the guides that the database holds from
the detailed route (1,432,898 on 122,478 nets), ran no global route, and
ran the detailed router for two passes at eight threads::

    probe: 1432898 guides on 122478 nets, 121823 routed signal nets
    probe: wires of 61 nets destroyed
    [INFO DRT-0199]   Number of violations = 297.
    [INFO DRT-0267] cpu time = 01:45:23, elapsed time = 00:14:24, memory = 38967.55 (MB), peak = 41506.86 (MB)
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0267] cpu time = 01:35:55, elapsed time = 00:13:03, memory = 39517.78 (MB), peak = 42134.88 (MB)

Each of the router's first passes on a routed block visits the whole block
(13 to 15 minutes, about 40 GB), however few nets it has to route.

An eighth attempt then wrote the detailed route's guides back on every
untouched net after the global route (1,407,904 guides on 121,653 nets),
so that only the changed nets took new guides. Its first pass gave exactly
12,607 violations again, as with fresh guides everywhere, so the guides of
nets whose wires are kept make no difference, and the stage no longer
writes them back. Two further findings from that attempt:

- Its repair session, with the timer and both corners' extraction still
  loaded, reached 46.9 GB of the machine's 47 GB in the router's first
  pass, and was stopped. The detailed route now runs in a session of its
  own, which started its first pass at 4.2 GB.
- The stage routed 1,015 nets again, not the 44 that its log named: the
  log counted only the nets with changed pins and the net of the route's
  violation, while every net on a cell whose master had changed was routed
  again too. 204 of the repair's 217 resized cells were swapped to another
  Vt. The kit's flavours of a cell have the same outline, pins and routing
  obstructions (only their implant layers differ; compared shape by shape
  for INVx2, OA222x2 and SDFHx1 in L, R and SL, while INVx2 against INVx3
  and BUFx2 against BUFx3 differ), so those cells keep their place and
  their nets their wires. The stage now counts them, and routes again only
  the nets of new, moved and resized cells, of changed pins and of the
  route's violations.

Views of the routed database
----------------------------

``make views VIEW_SOURCE=6_2_final`` and ``make check-views
VIEWS_REPORT=build/cbf/reports/6_2_final.txt``:

- views_layout, views_func (setup -51.6 ps at SS, hold -0.3 ps at FF, as
  the layout) and views_shift pass;
- views_model fails: ``scan_out[0]`` output hold, 115.6 ps through the FF
  model against 99.5 ps in the netlist without variation, 16.1 ps apart
  (tolerance 15). Other ports agree within 11.0 ps without variation; with
  it the models are up to 38.2 ps optimistic (``rst_n`` input setup).
- The view session at FF reports hold -7.8 ps on its own timer where
  sign-off reads -0.25 ps at FF. Cause, read in a session loaded as the
  view session is (FF alone, the routed database and its SPEF, the
  function-mode constraints without their input drivers): the -7.8 ps is
  the input ``in_valid`` into ``u_capture/valid`` (then ``data[29]`` at
  -1.9 ps and ``data[39]`` at -1.7 ps), whose hold depends on the
  transition that the port's driving cell gives. The same session with the
  drivers read back reports -0.25 ps at the SRAM write-data input, as
  sign-off does. The view session leaves the drivers out on purpose (the
  timing model would count them into every arc), so its own hold figure is
  not the block's; the model's input hold arcs carry the ports' timing to
  the top, where the top's own drivers apply.
