16 Placement on the recalibrated estimate
=========================================

Run 14's scan-swap database (commit 0501c66) was placed again with the flow
of commit 35ad385. That flow has the placement estimate calibrated against
the global-route stage's own router settings (factor 1.17, 0.240 fF/um), and
the gate routes with those settings. Eight threads; stages 3_1 to 3_4 and the
gate were run directly, with the scripts of that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - TNS (ps)
     - note
   * - global placement
     - 120,638
     - -319.1
     - -821,589
     - congestion 0.98
   * - placement repair, first pass
     -
     - -104.9
     - -155,239
     - from -356.5 ps and 4,462 endpoints
   * - placement repair, second pass
     -
     - -40.4
     - -27,366
     - 2,589 endpoints left
   * - detailed placement, placement estimate
     - 122,111
     - -38.2
     - -23,000
     - 52.2% of the core, SLVT 5.6%
   * - detailed placement, gate
     - 122,111
     - **-91.4**
     - -14,780
     - ``make placement-gate``: FAIL (limit -52 ps)

Worst path families on the gate's estimate::

   path_family    -91.4 ps    28  u_capture/phase -> u_sequencer/microword
   path_family    -45.6 ps    76  u_cordic/stage -> u_cordic/stage
   path_family    -43.4 ps     9  u_capture/phase -> u_sequencer/g_register_address.u_copy
   path_family    -43.3 ps     3  u_chase/g_receive_copy -> u_chase/stage_zeros
   path_family    -41.7 ps    44  g_lane.u_lane/g_round_single.u_context_copy -> u_chase/e
   path_family    -40.9 ps   367  g_lane.u_lane/g_round_single.u_context_copy -> u_scalar_file/g_context.words

One family misses the gate; every other one is within -45.6 ps. Its path
runs from the capture's phase register (at x = 195 um) through the
sequencer's start into the program ROM's decode and on to the microword. On
the gate's estimate three ROM cells drive long nets that repair left small:
a BUFx3 drives 25 pins over 27.4 fF (137 ps, slew 123 ps), an AND3x1 drives
14.6 fF (173 ps, slew 226 ps), and an OR3x1 11.2 fF (77 ps, slew 141 ps).
Placement repair gave up with 2,589 endpoints failing on its own estimate,
and this path was not among those it reached.

Outcome
-------

Missed: -91.4 ps against -52 ps, on one path family; run 14 (-56.0 ps on the
same gate) remains the closest placement. The RTL is not frozen. Next: size
the program ROM's decode nets by a tighter slew and capacitance target in
placement repair, and repair the paths into the microword ahead of the rest.

Not checked: no clock tree or route on this database.
