24 Useful skew in the global-route stage
========================================

The global-route stage (``flow/scripts/5_1_global_route.tcl``) with the
useful skew of run 23 moved into it, between its setup and hold repairs, and
its design repair's slew margin raised from 20 to 35 %, on run 21's clock
tree database (``4_1_cts``, the frozen RTL of commit 0501c66), at eight
threads. The stage was run by ``make`` from a checkout of commit 744a141,
with run 21's build folder. It was judged at global route and not routed
(below). The stage now runs the skew step only when ``CAPTURE_SKEW_MARGIN``
gives its margin (20 here); the slew margin of 35 % stays.

What the stage does now
-----------------------

After the setup repair, ``capture_skew 20.0`` takes every endpoint still
below 20 ps on the global-route estimate, leaves alone registers on the
ports' paths (sign-off holds them to the mean clock arrival) and registers
whose own output paths lack one stage of room, and moves the rest, leaf by
leaf, onto short buffer chains of their own, as in run 23. A stage may not
give more than 60 ps of slew at its clock pins at SS. The hold repair that
follows buffers the scan inputs that the later clocks expose.

The margin of 20 ps was set from run 21, where this stage read -39.2 ps and
the extraction -51.6 ps. Run 21's path table (its record) shows that this
does not cover the lane operand class, which the extraction reads 30 to 78
ps worse than this stage's estimate.

Attempts
--------

- The first run took 40 minutes to list the 1,683 endpoints below the
  margin (a search for each endpoint's port paths) and then about 16 seconds
  a leaf over 288 leaves; it moved whole leaves of 10 to 16 registers onto
  BUFx2 stages, with no bound on the clock pins' slew. It was stopped at its
  64th leaf.
- The second, with the port-path registers found in two searches (217
  registers), a group's output slack in one search and the slew bound,
  listed the endpoints in 7 minutes and stopped at its first leaf with
  STA-2201 (the slew was read from pin names).
- The third is the run recorded here.

The stage
---------

The third run took 69 minutes. The setup repair ended as in run 21's
stage (the same database and settings up to there). The skew step::

    capture skew: 217 registers on port paths keep their clock
    capture skew: 1683 endpoints below 20.0 ps, 126 left alone, 288 leaves
    capture skew: leaf clknet_leaf_157_clk_regs, 14 registers, 3 stages: input slack -38.1 -> 29.7 ps, output slack 372.4 -> 293.6 ps
    capture skew: leaf clknet_leaf_4_u_engine/g_lane[0].u_lane/lane_clk, 6 registers, 2 stages: input slack -5.7 -> 29.5 ps, output slack 68.9 -> 28.3 ps

It moved 1,557 registers on 288 leaves onto 327 buffers (156 BUFx2 in R,
102 in L, 52 BUFx4f in L, 17 in SL), in about 40 minutes. The hold repair
then found 1,333 endpoints below its 10 ps margin, nearly all scan inputs,
and stopped with RSZ-0064 at -4.1 ps.

.. list-table:: Global-route stage (``build/cbf/reports/5_1_global_route.txt``)
   :header-rows: 1

   * - figure
     - run 21
     - this run
   * - setup WNS / TNS at SS, global-route estimate
     - -39.2 ps / -2.49 ns
     - -29.8 ps / -0.202 ns
   * - hold WNS at FF
     - +5.7 ps
     - -3.5 ps
   * - cells, cell area
     - 125,884
     - 127,293, 15,366.1 um2
   * - hold-buffer share of cell area
     - 1.4%
     - 1.8%
   * - clock spread at the registers, SS
     - 81.2 ps
     - 110.8 ps (latency 252.4 to 363.1 ps)
   * - worst clock pin slew, SS / TT (estimate)
     - —
     - 60.5 / 40.8 ps (sign-off allows 60 ps at TT)
   * - overflow, usage
     - 0, 37.8%
     - 0, 37.9%

Path table at global route
--------------------------

``flow/scripts/path_table.tcl`` in its global-route mode (a fresh global
route with the stage's layer adjustments) on this run's database, for run
21's path sets (run 21 record), slack in ps at SS:

- the global-route stage's 20 worst of run 21 (lane 1's rounding context
  copy into the scalar file, lane 0's into register-file bank 1): from -28.5
  to -39.0 in run 21 to +12.1 to +60.4 here;
- the extraction's 20 worst of run 21 (the register-address copies and
  owner into the lane operands): 16 of 20 between +12.3 and +194.9, but
  lane 1's ``operand_b_q[22]`` at -13.6 and ``operand_b_q[18]`` at -5.7,
  which run 21 extracted at -44.1 and -28.5.

The fresh route's own 10 worst endpoints are a class that the stage did not
take: lane 1's rounding context copy into register-file bank 1 words, worst
-55.5 ps (``words[825]``), then -43.4 to -37.5 ps. The stage's own estimate
read -29.8 ps after its incremental routes; a fresh global route reads the
database 25.7 ps worse, so the stage's figure does not carry over to the
route. With run 21's extraction 30 to 78 ps worse than global route on the
operand class, and the new worst class 55 ps short already at global route,
this database was not taken through the detailed route.

Result
------

At global route the skew takes the scalar-file and most operand paths of
run 21 well past zero, but the fresh global route of the same database
finds a new worst class at -55.5 ps, hold is left at -3.5 ps, the clock
spread grows from 81 to 111 ps, and 1,557 registers (19% of them) now sit
on skew buffers, which costs hold buffers on their scan inputs. Judged at
global route, this does not close setup; it is the fifth attempt. Before a
next route: take the margin per class from the path table (the operand
class needs 30 to 78 ps more than the scalar file, which needs none),
skew only endpoints that fail, and find why a fresh global route of the
skewed database reads 25.7 ps worse than the stage's own incremental route.
