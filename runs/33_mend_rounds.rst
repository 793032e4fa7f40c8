33 Mending round on run 32
==========================

Run 32's final database (``7_2_final``, the clean ``make signoff`` of
commit e6e97c6, after its ECO round) taken through the new mending round
(``flow/scripts/7_3_mend.tcl``, ``make mend``, final stage ``7_4_final``)
and the new hold round (``flow/scripts/7_5_hold_vt.tcl``, ``make
hold-vt``, final stage ``7_6_final``) in a copy of its build folder, at the
flow's eight threads, then the views, sign-off and the project's own
checks, in a clone of main at commit ce00380. The stages before the rounds
were not run again: their outputs are run 32's, with their dates moved
after the clone's so that make takes them as built. Their inputs are those
of run 32 but for the CORDIC's text (commit f8308d8, proved equal to the
text before it), so the layout's netlist is run 32's synthesis of the text
before that commit; sign-off's rtl check proves it equal to the RTL of
this commit. The mending round ran from a copy of its script that differs
from the committed one in one comment line.

Why
---

Run 32's sign-off failed three items that no stage of the flow repaired:

- clock slew at TT, 96.3 ps against 60 ps at two CORDIC registers
  (``operand_q[14]`` and ``stage[0][58]``). Both clock pins hang directly on
  a branch net of the CORDIC's gated tree (``clknet_2_1_0`` of
  ``cordic_clk``, a BUFx12f driving 10 leaf buffers, a clock load cell and
  the two registers over a box of 98.7 x 131.8 um), 85 and 75 um from its
  driver, where every other register sits under a leaf buffer. The flow's
  typical estimate (fast slew plus 0.35 of the way to the slow one) read
  96.1 and 97.5 ps there.
- setup at SS, -35.4 ps on 7 endpoints, all through the chase's select net
  ``net30017``: a BUFx10 at its east end drives 45 loads over 33.2 x 10.5 um,
  and its far loads see 59.6 ps of wire delay and a slew of 181 ps, which
  makes an OA211x2 (RVT) take 114 ps.
- slew at SS, 4 pins at 408.5 ps: the four loads of one AND3x1 (RVT) in
  the scalar file, 18 um east and 43 um west of it.

The mending round judges each on the extraction and changes only the cells
that its rules name: a leaf buffer (the tree's own BUFx8) beside each
register whose clock pin is over a typical estimate of 50 ps; the largest
drive of its own function and Vt for each driver of a pin over the slew
limit at SS; and, on the worst path of each endpoint that fails setup at
SS, a split of each net of at least 24 loads, whose loads nearer to its
failing loads (slack under 10 ps) than to its driver move behind a new
buffer of the driver's type at their centre. New and resized cells are
legalized with every other cell locked, and only the nets on their pins are
routed again.

First attempt
-------------

The first attempt routed the changed nets globally as the ECO round does,
without the resistance-aware share. Its detailed route (01:54 to 02:47)
reached 0 router violations in its 5th iteration (649, 165, 125, 9, 9, 0;
46 min, peak 41.8 GB), and the extraction of its final stage read::

    setup_wns_slow           -36.6 ps
    setup_tns_slow           -865.5 ps
    hold_wns_fast            -66.3 ps
    clock_latency_slow       241.7 / 286.3 / 402.3 ps (min / mean / max, 8479 registers)
    clock_tree_slew_slow     371.9 ps at clkbuf_mend_245644/A
    clock_pin_slew_typical   32.0 ps at u_engine/memory_read_high[10]$_DFF_P_/CLK (estimate)

The clock pins were mended (worst typical estimate 32.0 ps, from 97.5), the
scalar-file net read 148.7 ps at its far load (from 408.5) and the split
nets 70 to 110 ps, but the branch net of the CORDIC's tree, routed again
from the BUFx12f to its ten leaf buffers, its clock load cell and the two
new leaves, had moved down: 240 of its 414 um on M4 and M5 (87 and 153 um),
where the tree's own route had 357 of 367 um on M6 and M7 (153 and 205 um).
Its loads' slew rose from 154 ps (the worst leaf input before) to 372 ps,
every CORDIC register's clock came up to 70 ps late, and the worst setup
and hold paths were the CORDIC's own (``operand_q[0]`` to ``stage[0][51]``,
-36.6 ps; the scan input of ``operand_q[14]``, -66.3 ps).

The stage's global route had routed every net afresh for the guides, and
only the changed nets take them. On the second attempt's repaired database (below), three
global routes gave the branch net these guides (um of guide by layer)::

    the tree's own (run 32's 7_2_final)          M4 15   M5 21   M6 183  M7 212
    clock layers M6 to M7                       M4 56   M5 134  M6 156  M7 138
    M4 and M5 with a tenth of their capacity    M4 102  M5 212  M6 166  M7 117
    resistance-aware share of 10 (as 5_1)       M4 14   M5 21   M6 184  M7 214

A second attempt with the clock layer range alone was stopped in its
detailed route's pin access once its guides were read. The stage now routes
globally with the global-route stage's resistance-aware share
(``GRT_CRITICAL_NETS``, 10), and run 33 is the third attempt.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - mending round, repair session (03:13 to 03:19)
     - on ``7_2_final``'s extraction: setup -35.4 ps (TNS -94.9 ps) at SS,
       hold -1.8 ps at FF. Clock: ``operand_q[14]`` (96.1 ps on the typical
       estimate) and ``stage[0][58]`` (97.5 ps) each get a BUFx8 leaf
       (``clkbuf_mend_1``, ``clkbuf_mend_2``), after which the estimate
       reads 13.0 and 13.4 ps. Slew: the AND3x1 (RVT) ``_29424_`` of the
       scalar file becomes an AND3x4 (RVT). Setup: ``net30017`` (45 loads,
       10 within 10 ps of failing) is split, 29 loads behind
       ``split_mend_1`` (BUFx10, SLVT); ``register_address[18]`` (24 loads,
       3 within 10 ps) is split, 22 loads behind ``split_mend_2`` (BUFx6f,
       SLVT). 4 cells added, 1 resized, 11 nets routed again; estimate
       after the edits +1.0 ps at SS, -1.8 ps at FF
   * - mending round, detailed route (03:19 to 04:18)
     - 0 router violations in its 6th iteration (674, 180, 142, 9, 7, 7,
       0), 50 min 49 s, peak 41.3 GB at eight threads
   * - final stage ``7_4_final`` (04:18 to 04:25)
     - extracted: setup -10.2 ps (TNS -36.1 ps, 5 endpoints) at SS, **hold
       -19.0 ps** at FF (23 endpoints); clock pin slew at most 32.0 ps on
       the typical estimate (41.5 ps at SS), no pin over the slew limit at
       SS; register clock arrivals 241.7 / 285.7 / 341.5 ps at SS. The
       branch net's route (guides as the tree's own) still gave its far
       leaves' inputs 198.9 ps of slew at SS (154.5 before), so the CORDIC's
       registers under it were clocked up to 20 ps later at FF, and 16 scan
       inputs of CORDIC registers missed hold (worst ``operand_q[21]/SI``
       from a register-file word, -19.0 ps); the other 7 are capture inputs
       and SRAM-side registers within 5 ps
   * - hold round (04:46 to 04:51)
     - on ``7_4_final``'s extraction, Vt swaps only: the leaves and parents
       of the failing endpoints' registers to SLVT (13 cells; -11.2 ps, 12
       endpoints), their launching registers to RVT (12 cells; -3.4 ps, 1
       endpoint), then the remaining endpoint's grandparent,
       ``clkbuf_1_0_0`` of the CORDIC's tree, to SLVT (-1.7 ps, 5
       endpoints); setup unchanged at -10.2 ps
   * - final stage ``7_6_final`` (04:51 to 04:57)
     - extracted: **setup -10.2 ps** (TNS -16.8 ps, 2 endpoints) at SS,
       **hold -1.7 ps** at FF (``operand_q[21]/SI``, then four scan inputs
       of the output unit and the sequencer within -1.2 ps); clock pin slew
       at most 32.0 ps on the typical estimate; register clock arrivals
       241.7 / 285.1 / 324.2 ps at SS (run 32: 240.6 / 284.9 / 330.3);
       124,915 cells, SLVT 8.9 %, hold buffers 1.3 % of cell area
   * - views and sign-off
     - views from 04:57, then ``signoff run signoff/cbf.toml -j 8 --out
       build/signoff/cbf --record``, beside the own checks

Sign-off
--------

``signoff run signoff/cbf.toml -j 8 --out build/signoff/cbf --record``
(05:03 to 06:08), with the lock folder beside the clone and the pending list
of commit ce00380::

    SIGNOFF FAIL cbf (not signed off): 25 passed; failed: slack; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        fail hold/func/FF: -0.001712 ns (at least 0), u_engine/u_regfile/g_bank[1].words[14]$_DFFE_PP_/QN to u_engine/u_cordic/operand_q[21]$_DFF_P_/SI; 5 of 25904 endpoints miss, by 0.004598 ns in all
                       fail hold/shift/FF: (the same)
                       fail setup/func/SS: -0.010161 ns (at least 0), u_engine/u_sequencer/owner$_DFF_P_/QN to u_engine/g_lane[1].u_lane/operand_a_q[8]$_DFF_P_/D; 2 of 25904 endpoints miss, by 0.01679 ns in all [open]
    PASS  clocks       10 of 10 items passed (slew/func/TT and slew/shift/TT: 31.553 ps, at most 60)
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed (0 opens of 121,515 signal nets, 0 shorts, 0 violations, 0 nets above M7)
    OPEN  size         fail cells: 99325 cells (at most 75000), buffers and ties aside; 50000 planned
    OPEN  goals        bench_interval_cycles 888 (at most 640), bench_max_latency_max_cycles 1776 (at most 1320)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Passing besides: lock, design, bench (9 of 9), structure, equiv, placement,
crossings, coverage, mutants, grid, gatesim (12 of 12), lvs (7 of 7), rtl (7
of 7), drc (3 of 3), parasitics, corners, macros, exceptions, constrained,
sdc, power (83.64 mW at TT), ir (1.05 % on VDD, 1.08 % on VSS). Hold at SS
+10.1 ps and at TT +2.6 ps; shift mode setup +4.505 ns at SS. Sign-off's
hold at FF equals the flow's (-1.7 ps) on this database.

The clock slew items pass at 31.6 ps (run 32: 96.3 ps), the slew items at
every corner (run 32: 408.5 ps at SS) and setup improves from -35.4 to
-10.2 ps. The hold misses are the mending round's: the branch net routed
again clocks the CORDIC's registers later, and the hold round's first three
steps left 5 scan inputs within 1.7 ps.

Own checks
----------

``make own-checks`` and ``make own-checks-faults`` on ``7_6_final``, beside
the sign-off: scan_shift (8 chains, 8,479 flops), four_state (``FOUR_STATE
unknown 0``), vt_share 9.15 %, hold_buffers 1.31 %, outline (aspect 1.5000,
utilization 47.97 %), port_clock 12.1 ps (at most 52.1), clock_slew in both
modes (the SDC sets no clock slew limit, so it has nothing to judge),
views_layout (216 signal pins; 549,899 filler cells in the GDS), views_func
(setup -10.16 ps at SS and hold -1.71 ps at FF from the views, equal to the
final stage's), views_shift (setup +4,516.6 ps at SS, hold -5.0 ps at FF)
and views_model (without variation every port within 12.4 ps of the flat
netlist) pass; every check fails on its bad input and on a missing one.

CI
--

``.ci/run`` on a clean clone of commit ce00380 with an empty HOME passed in
1,765 s, beside the sign-off.

Next
----

The hold round goes on past its third step (commit 2884760): the launching
registers of the endpoints still missing to RVT again, then their leaf
buffers to RVT, then the next capture buffer to SLVT, a step undone where
it costs setup or hold. On this run's mended database the flow reads +0.3
ps at FF after it, with setup unchanged; that is run 34.
