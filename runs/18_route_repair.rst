18 Placement repair on the global-route estimate
================================================

Run 16 missed the gate at -91.4 ps on the capture phase through the program
ROM's decode into the microword. The placement repair had worked on the
Steiner estimate, which cannot see where the router detours, and it left the
ROM's decode nets on small cells. This run adds a last repair to the
detailed-placement stage: after legalization the design is routed globally
with the flow's layer adjustments, as the global-route stage and the gate
route, and repair_design and repair_timing (setup margin 0) work on that
estimate. The routing is not kept.

Run 16's repair database (commit 0501c66, flow of commit 35ad385) was taken
through the new detailed-placement stage and the gate at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - setup on the global-route estimate before the new repair
     - -91.4 ps (gate)
     - -91.0 ps, 1,750 failing endpoints
   * - after the new repair, on its own routes
     - —
     - -27.1 ps, TNS -127 ps, 46 endpoints (149 buffers, 1,553 cells resized, 1,271 of them by Vt)
   * - detailed placement, placement estimate
     - -38.2 ps (TNS -23.0 ns), 122,111 cells
     - -55.5 ps (TNS -19.0 ns), 122,193 cells, 52.2% of the core, SLVT 6.5%
   * - gate
     - -91.4 ps (TNS -14.8 ns)
     - **-56.6 ps** (TNS -5.89 ns)

Worst path families on the gate's estimate::

   path_family    -56.6 ps   308  g_lane.u_lane/g_round_single.u_context_copy -> u_regfile/g_bank.words
   path_family    -45.3 ps   129  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words
   path_family    -16.4 ps     6  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/e
   path_family    -14.5 ps    17  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/d

The ROM family is gone (the gate's worst path into the microword now has
positive slack), and TNS fell from -14.8 to -5.89 ns. What is left is the
lanes' result bus. On the worst path, lane 1's round stage takes 600 ps of
logic from its select copy to the lane's output, and a BUFx16f then drives
the bus 43.5 fF to seven loads across the die: its far pin, the register
file's write-port select, sees a slew of 172 ps and 57 ps of wire. The
register file's word muxes follow.

The repair's own routes read -27.1 ps; the gate's fresh route of the same
placement, after the cells were mirrored, read -56.6 ps. The repair had
fitted its changes to one route of the bus, and the fresh route of that
crowded bus detoured differently.

Outcome
-------

Missed by 4.6 ps. The repair on the global-route estimate is kept in the
flow, since it removed the ROM family and cut TNS by 60%. Next (run 19): the
cells are mirrored before the route that the repair works on, so that it
sees the final pin positions, and the repair works to a margin of 20 ps,
which covers the difference between its own routes and a fresh one.

Not checked: no clock tree or route on this database.
