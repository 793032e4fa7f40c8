13 Pair normalizer and lane control gate, through placement
===========================================================

Run 12 missed the placement gate by 2.7 ps on its detailed-placement database
(-54.7 ps on the fitted global-route estimate, ideal clock), with the worst
path from the chase's receive select into the pair normalizer, and one leaf
of lane 1's gated clock had 163 ps of slew after the tree. Commit 6373d40
changed the RTL at both causes and was taken through detailed placement and
the clock tree at eight threads, with the flow of run 12 unchanged.

Changes
-------

- The receive select reached the pair normalizer 240 ps into the cycle,
  through a fanout-49 buffer with 59 ps of wire, ahead of a 16-bit magnitude,
  a leading-zero count and a shift. Each context's pair is now normalized on
  its own and the select chooses between the two results.
- Lane 1's gated clock net had sinks from x = 57 to 229 um: the lane's valid,
  write and destination registers (about 25 a lane) sit by the register
  file's write ports, the datapath 100 um away. The tree builder's level-2
  buffer of that net drove ten leaf buffers over 100 x 110 um. The control
  pipeline now has a clock gate of its own with the same enable.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - TNS (ps)
     - note
   * - synthesis
     - 110,831
     - -108.8
     - -26,984
     - no wires
   * - global placement
     - 115,166
     - -233.9
     - -462,192
     - congestion 0.94
   * - detailed placement, placement estimate
     - 116,312
     - +11.2
     - 0
     - 50.7% of the core
   * - detailed placement, fitted global-route estimate
     - 116,312
     - -89.3
     - -31,305
     - ``make placement-gate``: FAIL (limit -52 ps)

The placement gate (``flow/scripts/placement_gate.tcl``) was also run on run
12's database and failed there at -54.7 ps, as that run's analysis had read.

Worst path families on the gate's estimate::

   path_family    -89.3 ps    14  u_chase/g_issue_copy -> u_chase/threshold
   path_family    -66.3 ps    18  u_chase/g_issue_copy -> u_chase/d
   path_family    -53.3 ps    28  g_alu.u_alu/operand_a_q -> u_scalar_file/g_context.words
   path_family    -50.0 ps    13  u_rsqrt/magnitude_rows -> u_rsqrt/seed_square
   path_family    -44.4 ps    13  u_chase/sums_either -> u_chase/e
   path_family    -43.2 ps   916  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words

The pair normalizer's family left the list, and another select of the chase
took its place. Both chase paths start at the issue select's copy, whose
buffer tree ends in a BUFx10 driving 80 pins over 74 fF; the next gate sees
142 to 172 ps of wire on the fitted estimate. The placement estimate timed
the same database at +11.2 ps, so placement repair had not touched that net.

Calibration of the placement estimate
-------------------------------------

The same database was timed with the placement estimate at several signal
wire values (capacitance 0.205 fF/um, the fitted layers' mean, and the
platform's resistance, both times a factor):

.. list-table::
   :header-rows: 1

   * - signal wire
     - WNS (ps)
     - TNS (ns)
   * - platform (0.173 fF/um)
     - +11.2
     - 0
   * - fitted, factor 1.00
     - -31.9
     - -4.6
   * - factor 1.05
     - -55.5
     - -18.2
   * - factor 1.10
     - -79.4
     - -42.5
   * - factor 1.15
     - -107.0
     - -75.5
   * - factor 1.25
     - -164.4
     - -164.3
   * - fitted global-route estimate (the gate)
     - -89.3
     - -31.3

The factor 1.10 (0.2255 fF/um, 10% for the router's detours over the Steiner
length) brackets the gate's estimate, and the flow's placement estimate now
takes it, so that placement repair sees the paths that the gate sees.

Clock tree
----------

The clock tree was built on this database with the flow of run 12 (placement
estimate), for the lane control gate's effect:

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 12
     - run 13
   * - setup WNS at SS, placement estimate (ps)
     - -12.8
     - -2.6
   * - clock spread at SS (ps)
     - 99.8
     - 68.2
   * - worst clock pin slew at SS (ps)
     - 158.2 (lane 1's operand_write)
     - 50.1 (a CORDIC stage register)
   * - worst slew at a tree buffer's input at SS (ps)
     - 162.9 (lane 1's gated tree)
     - 100.3 (a leaf buffer of the CORDIC's gated tree)
   * - hold at FF (ps)
     - +9.9
     - +9.8

With its own gate, each lane's control pipeline got a tree of 23 sinks, and
the lanes' gated trees no longer span the die. The CORDIC's gated tree now
has the worst buffer input slew, inside the tree; its clock pins stay at 50
ps.

Outcome
-------

Missed: -89.3 ps against -52 ps. The next run (14) takes the d magnitudes per
context with copies of their own for the selects, and the calibrated
placement estimate.

Not checked: no global or detailed route was run on this database.
