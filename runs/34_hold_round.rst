34 Hold round, all steps
========================

Run 33's mended database (``7_4_final``) taken through the hold round of
commit 2884760, whose steps go past run 33's three, in a copy of run 33's
build folder at the flow's eight threads; then the final stage
(``7_6_final``), the views, sign-off and the project's own checks, in a
clone of main at commit 31e2ab1. As for run 33, the stages before the
rounds are run 32's, and the layout's netlist is run 32's synthesis of the
CORDIC text before commit f8308d8.

Hold round
----------

On ``7_4_final``'s extraction (setup -10.2 ps at SS, hold -19.0 ps at FF on
23 endpoints), Vt swaps only, every wire kept::

    clock                    setup -10.2 ps, hold -11.2 ps (12 endpoints)
    launch                   setup -10.2 ps, hold -3.4 ps (1 endpoints)
    grandparent              setup -10.2 ps, hold -1.7 ps (5 endpoints)
    launch                   setup -10.2 ps, hold -1.7 ps (1 endpoints)
    launch_leaf              setup -10.2 ps, hold 0.3 ps (0 endpoints)

The first three steps are run 33's (26 swaps). The second launch step put
the four CORDIC registers that launch into the output unit's and the
sequencer's scan inputs on RVT; the launch-leaf step put the leaf of
register-file bank 1 that clocks ``words[14]``, which launches into the
CORDIC's ``operand_q[21]/SI``, on RVT. 31 cells swapped in all, no step
undone. Final stage ``7_6_final``: setup -10.2 ps (TNS -16.8 ps) at SS,
hold +0.3 ps at FF, 124,915 cells, SLVT 8.9 %.

Sign-off
--------

``signoff run signoff/cbf.toml -j 8 --out build/signoff/cbf --record``
(06:03 to 07:09), with the lock folder beside the clone and the pending
list of commit 31e2ab1::

    SIGNOFF OPEN cbf (not signed off): 25 passed; open: size, slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        fail setup/func/SS: -0.010161 ns (at least 0), u_engine/u_sequencer/owner$_DFF_P_/QN to u_engine/g_lane[1].u_lane/operand_a_q[8]$_DFF_P_/D; 2 of 25904 endpoints miss, by 0.01679 ns in all [open]
                       pass hold/func/FF: 0.000255 ns, u_engine/u_cordic/valid[9]$_SDFF_PP0_/QN to u_engine/g_context[0].u_memory/householder_address_q[5]$_DFFE_PP_/SI (and hold/shift/FF)
                       pass hold/func/TT: 0.005828 ns; hold/func/SS: 0.01378 ns (the same in the shift mode)
    PASS  clocks       10 of 10 items passed (slew/func/TT and slew/shift/TT 31.553 ps, at most 60; port skew 43.5 ps at SS, at most 52.1)
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    OPEN  size         fail cells: 99325 cells (at most 75000), buffers and ties aside; 50000 planned
    OPEN  goals        bench_interval_cycles 888 (at most 640), bench_max_latency_max_cycles 1776 (at most 1320)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Passing besides: lock, design, bench (9 of 9), structure, equiv, placement,
crossings, coverage, mutants, grid, gatesim (12 of 12), lvs (7 of 7), rtl (7
of 7), drc (3 of 3), parasitics, corners, macros, exceptions, constrained,
sdc, power (83.64 mW at TT), ir (1.05 % on VDD, 1.08 % on VSS). Every item
that fails is on the pending list, so the verdict is OPEN. Hold at FF passes
by 0.26 ps, the flow's figure.

Own checks
----------

``make own-checks`` and ``make own-checks-faults`` on ``7_6_final``:
scan_shift, four_state, vt_share 9.15 %, hold_buffers 1.31 %, outline,
port_clock 12.1 ps, clock_slew (nothing to judge), views_layout, views_func
(setup -10.16 ps at SS, hold +0.26 ps at FF from the views, equal to the
final stage's), views_shift (setup +4,516.6 ps at SS, hold -5.0 ps at FF in
the shift mode, as on run 33) and views_model (within 12.4 ps without
variation) pass; each of the 17 bad-input runs fails as it should.

CI
--

``.ci/run`` on a clean clone of commit 5ed0a5b with an empty HOME passed in
1,521 s.
