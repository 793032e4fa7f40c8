19 Placement repair on the global route, mirrored first, with a margin
=====================================================================

Run 18's repair read -27.1 ps on its own routes and the gate's fresh route of
the same placement read -56.6 ps. Two causes were put into this run: the
cells were mirrored only after the repair, so that the repair timed pin
positions that then changed on 39,214 cells, and the repair worked to zero,
which leaves nothing for the difference between one route and another. Here
the detailed-placement stage mirrors first, then routes, and repairs to a
setup margin of 20 ps. Run 16's repair database (commit 0501c66), eight
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - this run
   * - after the repair, on its own routes
     - -27.1 ps, TNS -127 ps
     - -20.9 ps (254 buffers, 2,262 cells resized, +0.2% area)
   * - detailed placement, placement estimate
     - -55.5 ps (TNS -19.0 ns), 122,193 cells
     - -42.6 ps (TNS -18.5 ns), 122,391 cells, 52.3% of the core, SLVT 7.0%
   * - gate
     - -56.6 ps (TNS -5.89 ns)
     - **-62.3 ps** (TNS -5.69 ns)

Worst path families on the gate's estimate::

   path_family    -62.3 ps    40  g_alu.u_alu/operand_operation -> u_scalar_file/g_context.words
   path_family    -40.5 ps   191  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words
   path_family    -31.6 ps     1  u_sequencer/g_register_address.u_copy -> g_lane.u_lane/operand_b_q
   path_family    -27.0 ps   288  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words

The lanes' bus into the register file went from -56.6 to -27.0 ps. The worst
family is now ALU 0's operation register into the scalar file. Its buffer
tree drives 25.1 fF from a BUFx24 to a BUFx12f whose input sees 169.6 ps of
slew and 56 ps of wire; in the scalar file two AND2x2 cells of the write
select then drive 8.3 and 14.8 fF (slew 100 ps). Neither was on a failing
path on the repair's own route, so the repair left them alone.

Outcome
-------

Missed by 10.3 ps. Each fresh route shows a different set of long nets 30 to
40 ps worse than the route that the repair saw, while TNS stays near -5.7
ns, so the figure moves between families from one route to the next. The
mirroring before the repair and the margin are kept. Next (run 20): a second
round that routes the repaired placement afresh and repairs what it shows.
This run's placement is also the first of the second engine taken on through
the clock tree and routing (run 21).

Not checked here: the clock tree and the route (run 21).
