14 Placement gate, first judged met, then missed by 4 ps
========================================================

Commit 0501c66 takes run 13's design with two changes: the chase forms the
magnitudes of d in each context and selects after them, with copies of their
own for that select and for e, so that no issue select drives more than about
80 multiplexers; and the placement estimate takes the signal wire RC
calibrated in run 13 (0.2255 fF/um, 10% over the fitted layers' mean), so
that placement repair works on the paths that the gate sees. The flow ran
from synthesis through detailed placement at eight threads, then
``make placement-gate``.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - TNS (ps)
     - note
   * - synthesis
     - 111,642
     - -97.7
     - -23,524
     - no wires
   * - global placement
     - 118,582
     - -341.9
     - -733,048
     - calibrated placement estimate, congestion 0.96
   * - placement repair, first pass
     -
     - -40.3
     - -35,788
     - from -366.3 ps and 4,430 endpoints after the design repair
   * - placement repair, second pass
     -
     - -36.7
     - -4,118
     - 1,033 endpoints left
   * - detailed placement, calibrated placement estimate
     - 120,043
     - -33.3
     - -2,665
     - 51.6% of the core, SLVT 5.4% of cells, hold at FF -0.2 ps
   * - detailed placement, fitted global-route estimate
     - 120,043
     - **-26.4**
     - -1,567
     - ``make placement-gate``: **PASS** (limit -52 ps)

The gate times the detailed-placement database at SS with the ideal clock,
its uncertainty, OCV and the scan and clock-gate cells of the placed
netlist, on the global-route estimate with the layer capacitance fitted to
the extraction (run 10 showed it within -11 ps of the routed result on the
worst paths). Worst path families there::

   path_family    -26.4 ps    15  u_cordic/stage -> u_cordic/stage
   path_family    -24.3 ps    37  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/d
   path_family    -20.2 ps    90  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words
   path_family    -14.0 ps    89  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words
   path_family    -14.0 ps     4  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/z
   path_family    -13.6 ps     6  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/e

Against run 13 (-89.3 ps), the chase's select paths are gone from the top of
the list. What remains is the lanes' result selects into the chase, the
scalar file and the register file, and a CORDIC stage.

Correction: the gate's router settings
--------------------------------------

The gate's script routed without the layer adjustments of the flow's
global-route stage (M2 0.45, M3 0.30, M4 to M7 0.15), so its router used the
layers' full capacity and made fewer detours than the stage whose routes the
fitted capacitance was checked against (run 10). Timed with the stage's
adjustments, this database reads **-56.0 ps** (TNS -10.8 ns), 4 ps short of
the gate::

   path_family    -56.0 ps    10  g_alu.u_alu/operand_operation -> u_scalar_file/g_context.words
   path_family    -53.6 ps   287  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words
   path_family    -48.8 ps   317  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words
   path_family    -42.0 ps    11  u_capture/phase -> u_sequencer/g_register_address.u_copy
   path_family    -41.9 ps    31  u_capture/phase -> u_sequencer/microword

The gate now routes with the same adjustments as the stage (one procedure,
``routing_adjustments`` in ``open.tcl``, serves both), and the placement
estimate is calibrated against that route: on this database it read -47.6 ps
(TNS -8.2 ns) at a factor of 1.15 and -62.3 ps (-22.2 ns) at 1.20, so the
factor becomes 1.17 (0.240 fF/um). The freeze that this record first
declared on the -26.4 ps figure is withdrawn until a placement meets the
corrected gate.

Freeze, as first declared
-------------------------

The bench passes on the SVD program at this commit (``make bench``: lock,
design, bench and coverage pass; ``make units`` passes; mutants pass their
bars with four survivors, each argued in Verification), and placement meets
the gate as it was then scripted, so the RTL was declared frozen at 0501c66.
The rule gives this synthesis an
outline of 232.47 x 154.98 um (36,028.2 um2), which the floorplan stage now
fixes (a check in it stops the stage for a synthesis that needs a taller die;
it stopped on a trial outline of 225.18 x 150.12 um). The database of this run
is the frozen outline's: the rule's outline equals the fixed one.

The clock tree and the global route of this database are in run 15. No detailed route was run.
