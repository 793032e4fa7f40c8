Runs
====

Each row is one run of the flow on the full RTL. WNS and TNS are setup at the
slow corner (SS, 0.63 V, 100 C) with OCV and uncertainty, hold is at the fast
corner, both from the flow's own timer with estimated parasitics. The record
of each run gives its cause and its outcome.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`01_first_placement`
     - detailed placement
     - 106,341 at synthesis
     - -30.1
     - -31,663
     - -0.2
     - not routed
     - not routed
     - 12,577
   * - :doc:`02_engine_1_1`
     - detailed placement
     - 83,353 placed
     - +10.4
     - 0
     - -0.7
     - not routed
     - not routed
     - 10,564
   * - :doc:`03_scan_enable_at_speed`
     - detailed placement
     - 83,378 placed
     - -3.4
     - -43.2
     - -0.7
     - not routed
     - not routed
     - 10,570

   * - :doc:`05_scan_enable_tree`
     - detailed placement
     - 83,399 placed
     - +10.4
     - 0
     - -0.7
     - not routed
     - not routed
     - 10,540

   * - :doc:`06_first_route`
     - routed, extracted
     - 86,582 before fill
     - -115.9
     - -49,688
     - -4.6
     - 0
     - 0 router violations
     - 10,858

   * - :doc:`07_select_copies`
     - routed, extracted
     - 85,990 before fill
     - -113.9
     - -7,848
     - -0.6
     - 0
     - 0 router violations
     - 10,746

   * - :doc:`10_estimate_gap`
     - analysis of run 07's stages
     - as run 07
     - +10.9 placed, -78.6 GRT, -113.9 routed
     -
     -
     -
     -
     -
   * - :doc:`11_eco_run07`
     - ECO round on run 07, routed, extracted
     - as run 07, 101 cells added
     - -108.7
     - -6,980
     - -2.1
     - 0
     - 0 router violations
     - not measured apart from fill

   * - :doc:`12_second_engine_place`
     - global route, second engine
     - 120,981
     - -85.0 (+7.0 placed)
     - -46,875
     - 0.0
     - 0
     - not routed
     - 14,689
   * - :doc:`13_select_after`
     - clock tree, second engine
     - 119,059
     - -89.3 placed (gate), -2.6 after the tree
     - -31,305 placed (gate)
     - +9.8
     - not routed
     - not routed
     - 14,451
   * - :doc:`14_freeze_place`
     - detailed placement, frozen RTL
     - 120,043
     - -56.0 (gate, routed as the global-route stage routes; -26.4 without its layer adjustments), -33.3 on the placement estimate
     - -10,757 (gate)
     - -0.2
     - not routed
     - not routed
     - 14,618

   * - :doc:`15_frozen_cts_grt`
     - global route, stopped in its repair (GRT-0229)
     - 122,766 after the tree
     - -83.9 after the tree; -140.8 at global route before its repair, -109.7 when it stopped
     - -97,212 after the tree
     - +10.0
     - 0
     - not routed
     - 14,909

   * - :doc:`16_calibrated_place`
     - detailed placement
     - 122,111
     - -91.4 (gate), -38.2 on the placement estimate
     - -14,780 (gate)
     - -0.2
     - not routed
     - not routed
     - 14,819

   * - :doc:`17_slew_target`
     - detailed placement (trial, rejected)
     - 125,007
     - -166.2 (gate), -70.5 on the placement estimate
     - -104,175 (gate)
     - -0.3
     - not routed
     - not routed
     - 15,329

   * - :doc:`18_route_repair`
     - detailed placement
     - 122,193
     - -56.6 (gate), -55.5 on the placement estimate
     - -5,887 (gate)
     - -0.2
     - not routed
     - not routed
     - 14,832

   * - :doc:`19_route_repair_margin`
     - detailed placement
     - 122,391
     - -62.3 (gate), -42.6 on the placement estimate
     - -5,686 (gate)
     - -0.0
     - not routed
     - not routed
     - 14,861

   * - :doc:`20_route_repair_rounds`
     - detailed placement
     - 122,503
     - -46.9 (gate, met), -42.0 on the placement estimate
     - -5,180 (gate)
     - -0.0
     - not routed
     - not routed
     - 14,882

   * - :doc:`21_frozen_route`
     - routed and extracted (``6_2_final``), signed off with ``-D final=6_2_final``; ECO route stopped at 26 violations
     - 125,884
     - -51.6 (extracted; -39.2 at global route)
     - -754
     - -0.3
     - 0
     - 1 router violation; sign-off drc passes
     - 15,232

   * - :doc:`22_eco_round`
     - ECO round on run 21's routed database (``7_1_eco``, ``7_2_final``), signed off; setup worse, hold passes
     - 126,074
     - -66.2 (extracted)
     - -4,718
     - +6.2
     - 0 (run 21's global route)
     - 1 router violation; sign-off drc passes
     - 15,248

   * - :doc:`23_eco_skew`
     - ECO round with useful skew on run 21's routed database (``7_1_eco``, ``7_2_final``); failed, worse than its source
     - 126,008
     - -75.6 (extracted, final stage)
     - -256
     - -29.8
     - 0 (run 21's global route)
     - 1 router violation
     - 15,241

   * - :doc:`24_grt_skew`
     - global-route stage with useful skew on run 21's clock tree; judged at global route, not routed
     - 127,293
     - -29.8 (stage estimate); -55.5 on a fresh global route
     - -202
     - -3.5
     - 0
     - —
     - 15,366
   * - :doc:`25_resistance_aware`
     - global-route stage with resistance-aware layer assignment (worst 10 % of nets) on run 21's clock tree; first detailed route killed out of memory at its 14th iteration; routed again in two passes, the first extracted
     - 125,459
     - -7.2 (stage estimate); -20.1 extracted after the first pass (sign-off's timing groups: -20.1, 12 endpoints)
     - -58; -97 extracted
     - +9.9; -1.9 extracted
     - 0
     - 31 after the first pass
     - 15,225
   * - :doc:`26_route_end_eco`
     - run 25's first routing pass kept (its second pass could not end in a session); ECO round in close mode (slew, hold, tie folds) and in Vt mode
     - 125,459 (Vt round); 125,476 (close round)
     - -20.1 before the rounds; -31.6 after the close round (sign-off: -31.6, 3 endpoints); the Vt round's +4.7 stands on 20 nets left without wire (sign-off's parasitics check fails)
     - 0; -50 after the close round
     - -1.9 extracted (one SRAM write-data input)
     - 0
     - 31 before the rounds; 533 after the close round's route
     - 15,225
   * - :doc:`27_m5_pitch`
     - router's 0th iteration on run 25's global route with the M5 straps at 2.7 um instead of 1.8 um, stopped at 50 % (6 % more violations, 10 % slower than at 1.8 um); the grid stays at 1.8 um
     - 125,459
     - not timed
     - not timed
     - not timed
     - 0 (run 25)
     - 24,434 at 50 % of the 0th iteration (23,084 at 1.8 um)
     - 15,225
   * - :doc:`28_vt_round_wires_kept`
     - run 26's ``6_2_final`` (run 25's first routing pass) through the ECO round's Vt swaps with every wire kept, the final stage and the whole sign-off
     - 125,459
     - +0.6 extracted (sign-off; -20.1 before the round)
     - 0
     - -1.9 extracted (one SRAM write-data input)
     - 0 (run 25)
     - 31 (run 25's route; sign-off's routing and LVS checks fail on its 8 shorts)
     - 15,225
   * - :doc:`29_release`
     - ``make signoff`` from a clean clone of commit 71eb049 (release candidate); global route done, stopped in its detailed route
     - 125,607 after the global route
     - -8.2 at global route (-31.0 after placement repair)
     - -46 at global route
     - +10.0 at global route
     - 0
     - not routed
     - 15,232
   * - :doc:`30_grid_on_track`
     - run 25's global route with the supply via landings centred on M3 tracks, the first routing pass (13 iterations) in a scratch session
     - 125,459
     - not timed
     - not timed
     - not timed
     - 0 (run 25)
     - 2 after the pass (run 25: 31), no short; a stubborn-tiles iteration at the 11th took 54 to 3
     - 15,225
   * - :doc:`31_grid_on_track_final`
     - run 30's route through fill, the final stage, the ECO round's Vt swaps (wires kept) and sign-off's timing and LVS
     - 125,459
     - -21.5 before the ECO round; +0.8 extracted after it (sign-off)
     - 0 after the ECO round
     - -2.2 extracted (the same SRAM write-data input)
     - 0 (run 25)
     - 2, no short; sign-off's LVS clean
     - 15,225
   * - :doc:`32_angle_mend`
     - ``make signoff`` from a clean clone of commit e6e97c6, the first layout of the CORDIC's normalization and of the shift constraints that clock every register; routed, extracted, ECO round, views and sign-off (SIGNOFF FAIL: setup and slew at SS, clock slew at TT)
     - 124,911
     - -35.4 extracted after the ECO round (-35.5 before it, -2.1 at global route)
     - -95 extracted after the ECO round
     - -1.8 extracted (an input port to the capture registers)
     - 0
     - 0 router violations
     - 15,163
   * - :doc:`33_mend_rounds`
     - run 32's final database through the mending round (clock leaves, a slew driver, two fanout splits, 11 nets routed again) and the hold round's first three steps (26 Vt swaps); views, sign-off (SIGNOFF FAIL: hold at FF -1.7 ps) and own checks
     - 124,915
     - -10.2 extracted (-36.6 on the first attempt's route)
     - -16.8 extracted
     - -1.7 extracted (-19.0 before the hold round)
     - 0
     - 0 router violations
     - 15,164
   * - :doc:`34_hold_round`
     - run 33's mended database through the hold round's six steps (31 Vt swaps, no wire changed); views, sign-off (SIGNOFF OPEN: setup at SS, size and goals under their rows) and own checks
     - 124,915
     - -10.2 extracted
     - -16.8 extracted
     - +0.3 extracted (sign-off +0.26)
     - 0
     - 0 router violations
     - 15,164
   * - :doc:`35_clean_make_route`
     - a clean make of commit 6ab84b2 through the detailed route, then two scratch repairs of its router's leftover violations (neither kept)
     - 124,862 at global route
     - -7.0 global route
     - -19.7 global route
     - +10.0 global route
     - 0
     - 16 router violations after the 13th iteration (60 and 341 after the two repairs)
     - 15,189
   * - :doc:`36_clean_make_full_route`
     - a clean make of commit ebcb364 (routing stage to the 16th iteration, failing with violations left), not routed within the session (global route started after the clock tree)
     - 124,119 at the clock tree
     - -59.1 clock tree
     - -27,285 clock tree
     - +9.9 clock tree
     - not routed
     - not routed
     - 15,093

From run 13 on, the placed WNS of the gate (``make placement-gate``) is on
the fitted global-route estimate with an ideal clock, and from run 14 on the
placement estimate takes the calibrated signal wire RC. Runs 13 and 14 give
the gate both without and with the global-route stage's layer adjustments;
only the second routes as the stage does.

Hold before the clock tree is built is indicative only. The routed rows give
the extracted figures of the final stage.

The model's schedule runs, which decide the program length, are recorded in
:doc:`04_program_schedule` (first engine), :doc:`08_second_engine` (second
engine, 892 slots) and :doc:`09_short_chain` (design 3, a scheduler study).
