23 Useful skew in the ECO round (failed)
========================================

The ECO stage in a new mode, ``ECO_MOVES=skew`` (``flow/scripts/7_1_eco.tcl``
with ``flow/scripts/capture_skew.tcl``), on run 21's routed and extracted
database (``6_2_final``, the frozen RTL of commit 0501c66), at eight
threads, then its detailed route and the final stage (``7_2_final``). The
stages were run from a checkout of commit 6124299 (the round's scripts of
9fbb61a with two fixes), with run 21's build folder and run 22's ECO
databases moved aside. The attempt failed:
its result is worse than its source, and the cause moved the skew into the
global-route stage (run 24).

Why useful skew
---------------

Run 22's full ECO round made setup worse (-51.6 to -66.2 ps): its repair
timed its new buffers on the placement estimate, and their routes undid
them. A probe on run 21's routed database, with its extraction at SS and
FF, read for every failing endpoint its setup slack, the worst setup slack
of the paths that its register launches, and the worst hold slack at the
register's inputs at FF:

.. list-table::
   :header-rows: 1

   * - capturing registers, and what launches into them
     - endpoints
     - worst setup
     - least output slack
     - least hold at the inputs (FF)
   * - lane operands, from the sequencer's register-address copies and owner
     - 30
     - -51.6 ps
     - 67.0 ps
     - 15.9 ps
   * - scalar file words, from lane 1's rounding context copy
     - 17
     - -17.0 ps
     - 320.5 ps
     - 12.9 ps
   * - register file bank 1 words, from the capture's load context
     - 12
     - -9.6 ps
     - 310.6 ps
     - 20.9 ps
   * - chase z, from the chase's receive copy
     - 5
     - -5.7 ps
     - 389.4 ps
     - 12.3 ps
   * - sequencer microword, from the capture's phase
     - 3
     - -34.8 ps
     - 232.8 ps
     - 16.8 ps
   * - one register-address copy, from the capture's phase
     - 1
     - -0.04 ps
     - 10.7 ps
     - 26.8 ps

Every failing register has room on its output paths, and at every one of
them the input that limits hold is the scan input SI, from its chain
neighbour, which no functional setup path crosses. The capturing registers
can therefore be clocked later, and their SI branches given hold buffers.
In an interactive session on the same database, one stage of BUFx2 on the
worst operand register's clock took it from -51.6 to -30.5 ps, and the
whole procedure with a hold repair and Vt swaps read setup +4.8 ps and
hold +3.3 ps (extraction, with the new nets without wire).

The round
---------

``capture_skew`` takes every endpoint below a margin (8 ps), groups the
registers by the clock leaf that drives them, leaves alone registers whose
output paths lack one stage of room, and moves each group onto a chain of
buffers of its own, placed among them, one stage at a time until the
group's inputs reach the margin. Each stage takes, from BUFx2 in R, L and
SL and BUFx4f in L and SL, the fastest that leaves inputs and outputs 10 ps
past the margin. Slew was sized at the drivers (no buffers), then Vt swaps,
hold to a 4 ps margin, Vt swaps again.

Two earlier tries stopped: the first on a missing command in the slew
sizing (``sta::db_to_sta_pin``), the second was stopped after its repair,
since its slew sizing had stalled one step up the ladder (342 ps left) and
one group kept only 0.6 ps on its output paths. The third ran to its end::

    capture skew: 130 endpoints below 8.0 ps, 1 left alone, 54 leaves
    capture skew: leaf clknet_leaf_2_u_engine/g_lane[0].u_lane/lane_clk, 13 registers, 2 stages: input slack -51.6 -> 20.2 ps, output slack 123.7 -> 40.4 ps
    slew sizing: u_engine/u_regfile/place39504 BUFx6f_ASAP7_75t_L: no size gains a tenth (326.5 ps at best), kept
    slew sizing: u_engine/place35750 BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L
    slew sizing: 6 drivers resized, 11 pins over the limit at SS
    eco skew: setup 1.4 ps, TNS 0.0 ps at SS, hold 4.1 ps at FF, extraction and estimates
    eco route: 247 nets routed again

54 leaves, 129 registers, 62 skew buffers; 124 new cells in all (the rest
hold buffers on SI branches), 29 Vt swaps in place. The route took 51
minutes (2,743, 472, 392, 76, 28, 26, 26, 26, 2, 2, 1, 1 violations over
its 12 passes; peak 40.5 GB).

Result
------

.. list-table:: ``7_2_final`` against its source (final stage's timer, extraction)
   :header-rows: 1

   * - figure
     - run 21 (``6_2_final``)
     - this run
   * - setup WNS at SS
     - -51.6 ps
     - -75.6 ps (TNS -0.256 ns)
   * - hold WNS at FF
     - -0.3 ps
     - -29.8 ps
   * - clock spread at the registers, SS
     - 81.2 ps (global route)
     - 127.1 ps
   * - worst clock pin slew, SS
     - 44.5 ps (clock tree)
     - 111.3 ps
   * - router violations
     - 1
     - 1

Sign-off was started on it and stopped: the final stage's figures settle
the attempt.

Cause
-----

Read in a session on ``7_2_final`` with its extraction:

- The worst setup path runs through ``u_engine/place35750``, the BUFx6f
  that the slew sizing took to BUFx8. Its 17-load net was routed again with
  the driver and now reads 64 fF and up to 669 ps of slew at its loads (322
  ps before); one AO22x1 behind it takes 339 ps.
- The worst hold path ends at the SI of a register-file word on a skew
  buffer. The leaf that the group left (``clknet_leaf_10`` of bank 1) was
  routed again, since its pins changed: 18.5 fF of wire for 15 loads, and
  111 ps of slew at its far loads and at the skew buffer's input, where
  the tree had given 44.5 ps at most. The BUFx2 behind it takes 62.6 ps at
  FF, against the 4 ps hold margin that the repair had on its estimate.

A net routed again in the ECO round finds the other nets' wires in place,
and its route comes out longer and more resistive than the whole-block
route gave it; run 22's inserted buffers (919 ps at ``wire47219``) failed
the same way. So the round cannot move a clock pin off its leaf or resize
the driver of a long net without making that net worse. The skew is
decided instead in the global-route stage, before the detailed route, with
its margin set from what the route took from these classes in run 21 (run
24), and the slew margin of that stage's design repair is raised, so that
slew is met before the route.

The stage keeps the mode for study, but ``make eco`` now runs the Vt round
(``ECO_MOVES=vt``), which changes no wire. This was the fourth attempt at
closing on a routed database, and the second that ended worse than its
source (run 22 was the first); that is listed as a weakness of the stage.
The attempt's logs and databases are kept outside the repository.
