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
Slack in ps at SS; the placed and routed columns are still to be added.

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

Detailed route
--------------

Started at 14:17 with eight threads. Violations after each of the router's
iterations, with the time each took:

.. list-table::
   :header-rows: 1

   * - iteration
     - this run
     - run 07 (first engine)
   * - 0
     - 89,878 (30 min)
     - 59,661 (19 min)
   * - 1
     - 39,256 (37 min)
     - 22,274 (24 min)
   * - 2
     - 37,377 (34 min)
     - 20,714 (22 min)
   * - 3
     - 4,702 (24 min)
     - 1,658 (16 min)
   * - 4
     - 1,130 (9 min)
     - 164 (6 min)
   * - 5
     - 363 (4 min)
     - 3 (1 min)
   * - 6, 7
     - 143, 84 (2 min each)
     - 2, 2
   * - 8 to 13
     - 52, 19, 17, 17, 3, 3
     - 0 at the 8th
   * - 14 on
     - 2, still 2 after the 17th (17:11)
     - —

Peak memory was 42.5 GB of the machine's 47 (run 07: 31.7 GB); nothing else
can run beside this router. When the session ended the router was still
iterating on its last 2 violations, so the stage had not yet written its
database. The fill, extraction, ECO and sign-off after it are not yet
measured.
