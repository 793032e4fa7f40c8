20 Two rounds of repair on the global route: the placement gate met
===================================================================

In runs 18 and 19 a fresh route of the repaired placement read 30 to 40 ps
worse than the repair's own routes, on long nets that the repair had not
touched and that the fresh route took round other ways. Here the
detailed-placement stage repairs in two rounds: each routes the placement
afresh with the flow's layer adjustments, repairs the design and then setup
to a 20 ps margin on that route, and legalizes. The cells are mirrored before
the first round, as in run 19. Run 16's repair database (RTL of commit
0501c66, flow of commit a053d81), six threads. The stage and the gate were
run again at eight threads, the flow's count, from the same database, and
gave the same figures to the last digit (the stage's report and the gate's
-46.9 and -5,179.7 ps); the first round also equals run 19's repair.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2
   * - fresh route, before the round's repair
     - -91.4 ps
     - -56.1 ps
   * - after the round's repair, on its own routes
     - -20.9 ps, TNS -861 ps
     - -25.0 ps, TNS -926 ps (87 buffers, 899 cells resized)

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
     - run 19
     - this run
   * - detailed placement, cells
     - 122,111
     - 122,193
     - 122,391
     - 122,503 (52.4% of the core, SLVT 7.5%)
   * - placement estimate
     - -38.2 ps
     - -55.5 ps
     - -42.6 ps
     - -42.0 ps (TNS -15.0 ns)
   * - gate (``make placement-gate``)
     - -91.4 ps
     - -56.6 ps
     - -62.3 ps
     - **-46.9 ps** (TNS -5.18 ns): **PASS** against -52 ps

Worst path families on the gate's estimate::

   path_family    -46.9 ps   318  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words
   path_family    -36.4 ps   161  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words
   path_family    -20.4 ps     2  u_capture/phase -> u_sequencer/g_register_address.u_copy
   path_family    -20.4 ps     9  u_capture/phase -> u_sequencer/microword
   path_family    -11.9 ps     7  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/e
   path_family    -10.0 ps    18  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/z
   path_family     -5.9 ps     2  g_alu.u_alu/operand_operation -> u_scalar_file/g_context.words

The ALU family of run 19 (-62.3 ps) is at -5.9 ps, the ROM family of run 16
(-91.4 ps) at -20.4 ps. What is left is the lanes' result bus into the
register file and the scalar file, the block's longest wires.

How far the figure can be trusted: in runs 18 and 19 a fresh route read 30
to 40 ps worse than the route that the repair had worked on, and the worst
family changed from one placement to the next (ROM, lanes into the register
file, ALU into the scalar file) while TNS stayed near -5.7 ns (-5.89, -5.69,
now -5.18 ns). The gate is met by 5.1 ps, which is less than that spread. It
is met as written; the routed result of the second engine is still to show
how well the gate predicts it.

.. image:: units_run20_placed.png
   :alt: placed cells of run 20 coloured by unit

Placed cells by unit (``flow/scripts/picture_units.tcl`` on this run's
detailed-placement database): register file green, lanes yellow, reciprocal
square root cyan, CORDIC magenta, sequencer with the chase, scalar file and
ALUs red, capture dark green, output dark magenta. Each SRAM macro is drawn
darker in its unit's colour: the two contexts' vector memories north and
south, the capture's delay buffer west and the report buffer east. The
lanes lie along the south-east, the register file to the west and the
scalar file and chase to the north: the lanes' result bus that heads the
gate's families crosses from one to the others.

Outcome
-------

The placement gate is met at -46.9 ps on the RTL of commit 0501c66, which
passes the bench on the SVD program, so the RTL is frozen at 0501c66 with
the outline already fixed in the floorplan stage (README, Floorplan). The
repair in two rounds is the flow's detailed-placement stage.

Not checked here: the clock tree and the route of this placement (started as
run 22).
