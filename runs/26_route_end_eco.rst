26 Run 25's route to its end, and the closing ECO round
=======================================================

Run 25's first routing pass (``5_2_detail_route_pass1.odb``, 31 router
violations; the resistance-aware global route of the worst tenth of the
nets on run 21's clock tree, frozen RTL of commit 0501c66) taken through a
second routing pass, fill, the final stage, the ECO round and the final
stage again, by ``make``, with the scripts of commits 87b97b6 and df171ea.

Slew: two causes read on the first pass's extraction
----------------------------------------------------

Run 25's first pass had 34 pins over the 320 ps slew limit at SS. Read with
the flow's timer on the global-route stage's database (its own estimate)
and on the first pass's extraction (``report_slews``, ``report_net``):

- 16 pins are one constant net. ``u_engine/_2533_``, an INVx1 (LVT), takes
  ``u_engine/predicates[0]``, which a tie-high of the scalar file drives
  (predicate 0 is the constant true predicate), and its output
  ``u_engine/_0993_`` feeds 15 OA211 inputs in both ALUs, 96 um apart (x =
  79 to 175 um). The estimate already read 529 ps there (wire 33.9 fF), and
  the extraction 469 ps (29.0 fF). The global-route stage's design repair
  never touched it: the timer holds the net at its constant, so the resizer
  leaves it alone, while sign-off times its slew. Synthesis keeps the module
  boundary between the tie and the inverter.
- 18 pins are one 43-load net of the program ROM's decode,
  ``u_engine/u_sequencer/u_program/net34976``, driven by a BUFx10 (SLVT)
  over about 50 x 28 um: 204 ps at its far pins on the global-route
  estimate (wire 34.9 fF), 353 ps on the extraction (40.9 fF). The far pins'
  slew is the wire's RC, which the estimate reads 1.7 times low, beyond the
  stage's 35 % margin.

Fix for the first: ``fold_tie_gates`` (``flow/scripts/tie_cells.tcl``)
replaces an inverter or buffer that a tie cell drives by one tie cell of
its output value at each of its loads, and removes the tie when it has no
load left. The placement repair stage runs it ahead of the tie split, and
the ECO round's ``close`` mode runs it on the routed database. On the first
pass's database it found exactly this one gate (15 tie cells added, 1 tie
removed). The second is repaired on the extraction by the ECO round.

Second routing pass
-------------------

Three attempts, each at four threads, from the first pass's database in a
process of its own (``DRT_FROM_PASS1=1``):

1. 20:20: the router computed the access points again among the first
   pass's wires, and at about 55 % of its 0th iteration logged::

       [ERROR DRT-1231] Pin u_engine/u_cordic/destination_q\[4\]\[2\]$_DFF_P_/SE does not have access point

   The iteration went on to 70 % (72 violations); the stage would have
   stopped at its end. Stopped there.
2. 20:53, with ``-no_pin_access``, so that the router takes the access
   points that the first pass stored (the pin has one: read in odb, 958 of
   449,735 signal pins have none, all of them SRAM pins): the same error at
   the same pin, at the same point. Stopped there. The stage now retries
   as the ECO route does (``flow/scripts/drt_retry.tcl``): the wires of the
   net on each pin that the log names are destroyed and the route runs
   again, at most twice more.
3. 21:12: the wires of that pin's net (``scan_enable_leaf_1_12_net``)
   destroyed in the first pass's database beforehand, which is what the
   retry does after the first attempt, to save the 25 minutes of that
   attempt. No error. Iterations at four threads:

   .. list-table::
      :header-rows: 1

      * - iteration
        - violations after it
        - time
        - memory
      * - 0
        - 142
        - 24 min 4 s
        - 38.8 GB (peak 40.2)
      * - 1
        - 121
        - 25 min 1 s
        - 38.8 GB
      * - 2
        - 121
        - 2 min 3 s
        - 38.6 GB
      * - 3
        - 31
        - 2 min 29 s
        - 37.4 GB
      * - 4, 5, 6 (guide tiles)
        - 23, 21, 21
        - 2 min 2 s, 1 min 41 s, 1 min 40 s
        - 37.4 GB
      * - 7 (stubborn tiles)
        - 11 at 80 %, after 24 min 35 s
        - not ended
        - 44.6 GB

   At 22:39 it was stopped: with about 30 minutes for each stubborn-tiles
   iteration and nine more allowed, the pass could not have ended within the
   session, and the router writes nothing before its end. A second pass
   costs as much as the first pass's first iterations, because the router
   visits every tile in its 0th and 1st iterations however few violations
   it starts from.

The stage now takes ``DRT_SECOND_PASS=0`` to keep the first pass's route,
and the ECO route stops after its 7th iteration (``-droute_end_iter 7``),
before the first on stubborn tiles. This run's routed database is therefore
the first pass's, with 31 router violations: 8 shorts, 14 metal spacing, 6
EOL keep-out, 2 cut spacing and 1 end-of-line, most of them between signal
wires on M2 and M3 and the grid's M3 landings of its M2 to M5 via stacks
(VDD and VSS on the other side), or in the scalar file's M2.

Fill and final stage
--------------------

``DRT_FROM_PASS1=1 DRT_SECOND_PASS=0 make ... build/cbf/6_2_final.odb``,
22:39 to 22:46 (``build/cbf/reports/6_2_final.txt``)::

    cells                    125459
    cell_area                15225.0 um2
    utilization              53.3 %
    slvt                     8.2 % of cells
    hold_buffers             1.1 % of cell area
    setup_wns_slow           -20.1 ps
    setup_tns_slow           -97.3 ps
    hold_wns_fast            -1.9 ps
    clock_spread_slow        63.8 ps

as on the first pass's own extraction (run 25).

ECO round, mode ``close``
-------------------------

``make ... build/cbf/7_2_final.gds`` at eight threads, 22:47 on
(``flow/scripts/7_1_eco.tcl``, ``ECO_MOVES=close``): the Vt round, and
structural edits only where the extraction fails an electrical or hold
check. Its repair session (``build/cbf/logs/7_1_eco.log``)::

    tie fold: u_engine/_2533_ (INVx1_ASAP7_75t_L) on u_engine/u_scalar_file/_36062_, 1 pins left on u_engine/_0993_
    tie fold: 1 gates folded, 15 tie cells added, 1 ties removed
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco vt: setup 1.9 ps, TNS 0.0 ps at SS, hold 4.1 ps at FF on the extraction
    eco route: 30 nets of the detailed route's violations routed again
    eco route: 6 cells swapped to another Vt in place keep their wires
    eco route: 53 nets routed again

Six Vt swaps took setup from -20.1 to +1.9 ps on the extraction, with
every other net keeping its wires; one hold buffer took hold from -1.9 to
+4.1 ps (margin 4 ps). The repair found 34 pins over the slew limit before
it.

Its route session (``build/cbf/logs/7_1_eco_route.log``, 23:01 to 00:03)
stopped first on the same pin as the second routing pass::

    [ERROR DRT-1231] Pin u_engine/u_cordic/destination_q\[4\]\[2\]$_DFF_P_/SE does not have access point
    route: wires of scan_enable_leaf_1_12_net destroyed for u_engine/u_cordic/destination_q\[4\]\[2\]$_DFF_P_/SE

and the retry (``drt_retry.tcl``) routed again, 11 minutes later. Its
iterations left 4,699, 2,371, 2,115, 1,815, 1,753, 1,740 and about 1,715
violations (the 7th; 640 shorts, 617 EOL keep-out, 201 metal spacing),
against 2,743, 472, 392 and 76 after the first four in run 22's ECO route.
The nets with the most are the scalar file's (``_13122_`` 131,
``net35681`` 122, ``net38185`` 97, ``net35519`` 84, ``net35116`` 76): the
nets of the first pass's 31 violations, which the round had routed again
from fresh guides, as it does in its ``all`` and ``skew`` modes. Where the
first pass had left one violation on each, the fresh guides took them back
into the scalar file's crowded M2 and the grid's M3 via landings. The round
was stopped before its final stage, and the ``close`` mode no longer routes
the routed database's violation nets again (commit 899bea4); the round
was run again.

Second attempt (00:04 to 01:15, commit 899bea4): the repair session gave the
same edits and figures (``setup 1.9 ps, TNS 0.0 ps at SS, hold 4.1 ps at
FF``), now with 23 nets routed again: the 15 tie nets, the slew buffer's and
the hold buffer's nets, and the nets of their loads. The route stopped once
more on DRT-1231 at the same pin (11 minutes), was retried, and its
iterations left 1,420, 758, 699, then 536 and 533 violations at its 7th and
last (``build/cbf/reports/7_1_eco_route_drc.rpt``): 177 shorts, 177 EOL
keep-out, 111 metal spacing, 33 end-of-line, 30 cut spacing, on M2 (145),
M3 (135), M4 (112) and M5 (68). The net with the most is
``net46778`` (127, at x = 40 to 55 um, y = 120 to 150 um), the output of
``wire46778``, a BUFx16f that the slew repair put on the program ROM's
43-load net, which took 40 of its loads and so its whole route. Next come
the sequencer's ``register_address[15]`` (65) and ``register_address[3]``
(36) and four register-file nets with 32 to 33 each, most of them between
x = 40 and 80 um and y = 60 and 80 um, and 93 against VDD and VSS. The
fill and final stages ran on this database (31 router violations before
the round, 533 after it).

Sign-off's timing groups on that database (``signoff run signoff/cbf.toml
--only timing -j 10 --out build/signoff/run26``, 01:19 to 01:42, beside a
CI run)::

    OPEN  electrical   11 of 13 items passed, 751 s
            fail slew/func/FF: 4 pins over; worst u_engine/u_scalar_file/_32510_/A2 0.3214 ns (at most 0.32), u_engine/u_scalar_file/_35858_/A2 0.3209 ns (at most 0.32)
            fail slew/shift/FF: 4 pins over; (the same pins)
    PASS  parasitics   3 of 3 items passed, 754 s
    OPEN  slack        33 of 36 items passed, 755 s
            fail setup/func/SS: -0.031623 ns (at least 0), u_engine/u_chase/g_issue_copy[0].u_copy/q$_DFF_P_/QN to u_engine/g_lane[1].u_lane/operand_a_q[30]$_DFF_P_/D; 3 of 25585 endpoints miss, by 0.04991 ns in all
            fail hold/func/FF: -0.001835 ns (at least 0), u_engine/g_context[1].u_memory/vector_write_data_q[49]$_DFFE_PP_/QN to u_engine/g_context[1].u_memory/u_vector/wd_in[49]; 1 of 25585 endpoints miss
            fail hold/shift/FF: -0.001835 ns (at least 0), (the same path); 1 of 17205 endpoints miss
    PASS  corners      11 of 11 items passed, 755 s
    PASS  exceptions   3 of 3 items passed, 1382 s
    PASS  constrained  19 of 19 items passed, 1382 s
    PASS  clocks       10 of 10 items passed, 1382 s
    PASS  sdc          20 of 20 items passed, 1382 s
    SIGNOFF PARTIAL cbf (not signed off): 6 passed; open: slack, electrical

The round cleared slew at SS (34 pins to none; at FF four scalar-file pins
are 0.9 to 1.4 ps over) but lost 11.5 ps of setup on the same operand path,
whose nets it had not touched, since the nets beside them were routed again,
and hold still misses by 1.8 ps at the same SRAM input.

ECO round, Vt mode
------------------

The same round with ``ECO_MOVES=vt`` (Vt swaps for setup only, no wire
changed, no hold repair) on the same ``6_2_final``, from a checkout of commit
a5d680b in a build folder of its own (01:24 to 01:37: repair session, route
session with nothing to route, final stage, GDS)::

    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    eco vt: setup 0.6 ps, TNS 0.0 ps at SS, hold -1.9 ps at FF on the extraction
    eco route: 6 cells swapped to another Vt in place keep their wires
    eco route: 0 nets routed again

Final stage (``build/cbf/reports/7_2_final.txt``)::

    cells                    125459
    cell_area                15225.0 um2
    utilization              53.3 %
    slvt                     8.2 % of cells
    hold_buffers             1.1 % of cell area
    setup_wns_slow           4.7 ps
    setup_tns_slow           0.0 ps
    hold_wns_fast            -1.9 ps

This figure is not the layout's. Sign-off's timing groups on it
(``--only timing -j 10 --out build/signoff/run26vt``, 01:37 on)::

    OPEN  electrical   7 of 13 items passed, 732 s
            fail slew/func/SS: 34 pins over; worst u_engine/_2579_/A2 0.4694 ns (at most 0.32)
            fail slew/func/TT: 22 pins over; worst u_engine/u_sequencer/u_program/_09605_/A1 0.3416 ns
            fail slew/func/FF: 23 pins over; worst u_engine/u_sequencer/u_program/_09605_/A1 0.3532 ns
    FAIL  parasitics   0 of 3 items passed, 737 s
            fail SS: 20 of 122053 loaded nets have no or partial parasitics (unrouted or open?): u_engine/u_regfile/net33781, u_engine/chase_operand_a\[12\], u_engine/owner_register\[4\], u_engine/register_address\[14\], u_engine/register_address\[15\] and 15 more
    OPEN  slack        34 of 36 items passed, 738 s
            fail hold/func/FF: -0.001939 ns (at least 0), u_engine/g_context[1].u_memory/vector_write_data_q[49]$_DFFE_PP_/QN to u_engine/g_context[1].u_memory/u_vector/wd_in[49]; 1 of 25585 endpoints miss
    PASS  corners      11 of 11 items passed, 738 s

Setup passes there only because 20 nets have no wire: read in odb on
``7_2_final``, exactly 20 signal nets have none, and they are the nets of
the six swapped cells (``register_address[3]``, ``[14]``, ``[15]``,
``owner_register[4]``, ``chase_operand_a[12]``, six chase and seven
register-file nets). The global router's incremental update, which the
round runs around the swaps because a swap outside it crashed the router in
run 22, destroys the detailed wires of every net that it marks dirty; the
round then counted no net as changed, so nothing routed them again. The
same 20 nets lead the close round's 533 violations (``register_address[15]``
65, ``register_address[3]`` 36, four register-file nets with 32 to 33
each): there they were routed again from fresh guides among the finished
wires, and read worse. The ECO round now routes again every signal net
that has no wire after its repairs (commit 3ec6378). Its repair session,
run on the same ``6_2_final`` in Vt mode (``ECO_NAME=7_1_eco_check``,
01:51 to 01:57), found exactly these nets::

    eco vt: setup 0.6 ps, TNS 0.0 ps at SS, hold -1.9 ps at FF on the extraction
    eco route: 20 nets without a wire routed again
    eco route: 6 cells swapped to another Vt in place keep their wires
    eco route: 20 nets routed again

Its route session, the final stage and sign-off on the result have not yet
been run. Run 22's Vt round (``eco2``) went through the same
update, so its -64.1 ps may stand on unrouted nets too; it was not
re-read.

Result
------

- Best layout figures of the frozen RTL remain run 25's first routing pass
  (this run's ``6_2_final``): setup -20.1 ps on 12 endpoints, hold -1.9 ps
  at one SRAM write-data input, 34 pins over the slew limit at SS, 31 router
  violations, by sign-off's timing groups (run 25 record).
- The close round shows that slew can be cleared on the routed database (34
  pins to none at SS, four at FF within 1.4 ps), but its route among the
  finished wires cost 11.5 ps of setup and 502 router violations.
- Six Vt swaps would take setup from -20.1 ps to about +0.6 ps on the
  extraction if the swapped cells' nets kept their wires; the round must be
  run again with those nets routed.
- A second routing pass costs as much as the first pass's early
  iterations, and its stubborn-tiles iterations need 44.6 GB at four
  threads, so the stage keeps the first pass's route unless
  ``DRT_SECOND_PASS=1``. The router's violations sit at the grid's M3 via
  landings and in the scalar file's M2; a sparser M5 grid (2.7 um, which
  halves the M2 to M5 via stacks: 204,120 grid vias to 138,373 on this
  database, ``pdngen`` rebuilt in a scratch session) has been built but not
  yet routed.
