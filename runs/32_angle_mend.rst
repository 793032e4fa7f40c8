32 First layout of the angle mend
==================================

``make signoff`` from a clean clone of main at commit e6e97c6, with a build
folder of its own that starts empty and the lock folder beside the clone,
at the flow's eight threads. It is the first layout of the RTL with the
CORDIC's normalization (commit 648cbf7) and of the shift-mode constraints
that clock every register (commit 76c45cc), and the run that is to show
setup at SS on the committed flow. It started at 16:55.

Changes since run 29
--------------------

- The CORDIC shifts both parts of its input left by their shared sign bits,
  shifts the magnitude back, gives angle 0 for a zero input and registers
  its result: 16 iterations in eleven register stages, 6 slots instead of 5.
  The program lost its selects on the CORDIC's results and takes 865 slots
  (892 before), L = 1,776 and S = 888.
- The shift-mode SDC holds the scan enable at the SE pins of the SDFH cells
  instead of at the ``scan_en`` port, and detailed placement and the
  floorplan check run ``check_setup`` in both modes.

A first start at commit f04c1fb (16:39) had L = 1,775, at which the bench
fails (the output reads a report slot while the engine still writes its last
beat; every bench run stops on the report buffer's port assertion). It was
stopped before placement repair, and L was set to 1,776 (commit e6e97c6).
The assembler's report window let the last report write land in the cycle
before the output's first read, while the latency rule of
``model/check_schedule.py`` keeps a cycle clear between them; traced in the
bench, the last write of a group in context 1 met the first read. The window
now keeps that cycle too, so the assembler rejects 1,775 and the smallest
latency it accepts is 1,776; the ROM is unchanged.

Tests of the mend
-----------------

On the model before the mend (commit 0f0f1c7), the case generator's
accuracy check fails 7 directed cases, among them the three channels of
zero and small V entries::

    block-diagonal V, Nt 4 Nc 4 codebook 3: column errors [0.0053, 0.0053, 0.4918, 0.4918] against [0.0116, 0.0116, 0.0128, 0.0147]  FAIL
    nearly zero pair, Nt 7 Nc 4 codebook 3: column errors [0.0023, 0.0038, 0.3766, 0.2825] against [0.0078, 0.0098, 0.0125, 0.011]  FAIL
    full-scale real, Nt 8 Nc 4 codebook 3: column errors [0.0034, 0.0239, 0.0247, 0.0473] against [0.0093, 0.0087, 0.0098, 0.0127]  FAIL

and on the mended model it passes (0 failures in every run). The bench's
``channels`` run, written by the mended model at the old L and S (1,830
and 914) and run on the RTL of commit 0f0f1c7, stops at its first report,
the channel of all components -32768, whose angle beats differ::

    mismatch at cycle 1855: valid 1 last 0 drop 0 data fe003a7d12554ca0, expected 1 0 0 00003a7d12554ca0

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 112,285 cells, 13,332.8 um2 of cells, setup -74.9 ps at SS on the
       synthesis estimate; the CORDIC 9,326 cells (synth_units)
   * - global placement and scan stitch
     - 120,002 cells, utilization 51.5 %, 8 chains of 1,059 and 1,060
       flops (8,479 scan flops; the earlier RTL had 8,373)
   * - placement repair (17:02 to 17:45)
     - 121,106 cells, 51.9 %, SLVT 5.7 %; setup -48.3 ps (TNS -47.5 ns) on
       the placement estimate; 1 tie inverter folded into 15 tie cells
   * - detailed placement (17:45 to 18:00)
     - 121,444 cells, 52.1 %, SLVT 7.5 %; setup -74.8 ps on the placement
       estimate; on fresh global routes -69.9 ps, -41.9 ps after the first
       repair, -73.0 ps and -65.6 ps (TNS -30.1 ns) after the second (run
       29: -31.0 ps, TNS -4.7 ns); worst endpoints in the scalar file and the
       register file, with a CORDIC stage register at -44.9 ps during the
       second repair
   * - clock tree (18:00 to 19:05)
     - 124,122 cells, 52.9 %, SLVT 8.6 %, hold buffers 1.1 % of cell area;
       setup -61.1 ps (TNS -42.8 ns), hold +9.9 ps at FF on the placement
       estimate; register clock arrivals 253.8 / 294.2 / 359.2 ps at SS,
       worst clock pin slew 237.1 ps at a CORDIC stage register; the six SRAM
       clock pins within -3.6 to +8.2 ps of the registers' mean
   * - global route (19:05 to 19:38)
     - overflow 0, routing usage 38.0 %; setup -2.1 ps, TNS -6.0 ps on the
       global-route estimate (run 29: -8.2 ps, TNS -45.7 ps), hold +10.0
       ps; 124,911 cells, 53.2 %, SLVT 8.8 %, hold buffers 1.3 % of cell
       area; worst clock pin slew 132.2 ps; the six SRAM clock pins within
       -2.7 to +10.1 ps of the registers' mean
   * - detailed route (19:38 to 21:52)
     - **0 router violations**, reached in the 9th iteration (87,569,
       34,841, 32,376, 4,295, 830, 224, 98, 61, 61, 0), 2 h 19 min, peak
       43.2 GB at eight threads; setup +78.5 ps and hold -22.1 ps on the
       stage's own estimate. At 19:41 the clone was fast-forwarded from
       e6e97c6 to 8d7e832, whose commits change no input of the flow
       (documents, the cases and their generator, the assembler's report
       window with the ROM unchanged, the sign-off configuration and the
       pending list), so that the sign-off at the end of the run reads them
   * - fill and final stage (21:52 to 21:54)
     - extracted: **setup -35.5 ps, TNS -229.2 ps at SS**, hold -1.8 ps at
       FF; worst setup path from the sequencer's ``owner`` register through
       the chase's select chain to lane 1's ``operand_a_q[30]``, with one
       OA211x2 (RVT) at 173.6 ps; worst hold path from ``in_data[65]`` to
       ``u_capture/data[65]``; slew up to 408 ps at scalar-file inputs;
       register clock arrivals 240.6 / 284.9 / 330.3 ps at SS
   * - ECO round and second final stage (21:54 to 22:10)
     - 10 cells swapped to another Vt in place, wires kept (the round's own
       estimate +3.8 ps); extracted at ``7_2_final``: **setup -35.4 ps, TNS
       -94.9 ps at SS**, hold -1.8 ps at FF. The worst path is unchanged in
       kind: the sequencer's ``owner`` register, the chase's select chain and
       a BUFx10 net into an OA211x2 (RVT) of 174.0 ps, then lane 1's
       ``operand_a_q[16]``; the swaps cannot shorten a gate that slow input
       slew makes slow
   * - views and sign-off
     - views 22:10 to 22:16, then ``signoff run signoff/cbf.toml``

Checks on the stitched database
-------------------------------

The floorplan check (``flow/check_floorplan.tcl``) on
``3_2_scan_stitch.odb``::

    ok    constraints func             every name found
    ok    constrained func             0 warnings
    ok    constraints shift            every name found
    ok    constrained shift            0 warnings

and with the shift constraints of commit 0f0f1c7 (case analysis on the
port), the same database::

    Warning: There are 5213 unconstrained endpoints.
    FAIL  constrained shift            1 warnings Warning: There are 5213 unconstrained endpoints.

``signoff run signoff/cbf.toml --early`` on the same database failed its
sdc check on ``input_delay/shift: scan_en`` (the shift mode now times the
scan enable, which had no budget there); with the budget of a fifth of the
shift period in the configuration (commit 26de316)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

Sign-off's size check on the synthesis::

    fail cells: 99325 cells (at most 75000), buffers and ties aside; 50000 planned

The worst path after extraction
-------------------------------

The BUFx10 ``u_engine/u_chase/place30017``, a placement-repair buffer on a
select net of the chase, drives 45 loads over a box of 33.2 x 10.5 um; one
of them, an OA211x2 (RVT), takes 174.0 ps at SS, which is most of the
path's 35.4 ps miss. Neither repair stage splits a net by its fanout, and
the ECO round's Vt swaps keep every wire, so they cannot shorten it. A
fanout bound for the placement and global-route repairs is the next change
to try; it is not in this run.

Placement gate
--------------

``flow/scripts/placement_gate.tcl`` on this run's detailed placement
(4 threads, in a copy of the build folder) read -75.8 ps against the gate's
-52 ps (run 20, on the earlier RTL: -46.9 ps)::

    path_family    -75.8 ps   487  u_engine/g_lane.u_lane/g_round_single.u_context_copy/q$_DFF_P_ -> u_engine/u_scalar_file/g_context.words
    path_family    -55.7 ps  1161  u_engine/g_lane.u_lane/g_round_single.u_context_copy/q$_DFF_P_ -> u_engine/u_regfile/g_bank.words
    path_family    -54.2 ps    56  u_engine/g_lane.u_lane/g_round_single.u_context_copy/q$_DFF_P_ -> u_engine/u_chase/d$_DFFE_PP_
    path_family    -23.3 ps    10  u_engine/u_cordic/stage$_DFF_P_ -> u_engine/u_cordic/stage$_DFF_P_
    path_family    -16.1 ps    10  u_engine/u_cordic/operand_q$_DFF_P_ -> u_engine/u_cordic/stage$_DFF_P_

In the placement the two lanes lie apart (lane 0 at x = 41 to 97 um, lane
1 at 182 to 224 um, both in the south), with the CORDIC's 10,700 cells
spread along the south edge between and around them; on the earlier RTL
they formed one band (run 20). Two global placements with a guide region
were tried in scratch copies from this run's scan-swap database, at four
threads: an inclusive region for both lanes (x = 85 to 205 um, y = 20 to 62
um) put them in one band and read -319.5 ps on the gate's estimate of the
unrepaired global placement against -352.6 ps for this run's, but -56.5 ps
after placement repair against this run's -48.3 ps; a region for the CORDIC
in the south-west corner made global routing fail with congestion. Neither
went into the flow, and the run went on: its clock tree and global route
recovered the gap (-2.1 ps at the global route, against run 29's -8.2 ps),
so the gate overstates what this placement loses.

Sign-off
--------

``signoff run signoff/cbf.toml -j 8 --out build/signoff/cbf`` from the
run's ``make signoff`` (22:16 to 23:20), with the lock folder beside the
clone and the pending list of commit 8d7e832::

    SIGNOFF FAIL cbf (not signed off): 22 passed; failed: routing, slack, clocks; open: size, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  routing      fail pending/rules/*: nothing fails under the pending row cbf:routing:rules/*: remove the row
    FAIL  slack        fail pending/hold/*/FF: nothing fails under the pending row cbf:slack:hold/*/FF: remove the row
                       fail setup/func/SS: -0.03544 ns (at least 0), u_engine/u_sequencer/owner$_DFF_P_/QN to u_engine/g_lane[1].u_lane/operand_a_q[16]$_DFF_P_/D; 7 of 25904 endpoints miss, by 0.09491 ns in all
    FAIL  clocks       fail slew/func/TT: 96.294 ps (at most 60), u_engine/u_cordic/stage[0][58]$_DFF_P_/CLK; 2 of 8479 pins over
                       fail slew/shift/TT: 96.294 ps (at most 60), (the same pins)
    OPEN  electrical   fail slew/func/SS: 4 pins over; worst u_engine/u_scalar_file/_30245_/B1 0.4085 ns (at most 0.32)
                       fail slew/shift/SS: 4 pins over (the same pins)
    OPEN  size         fail cells: 99325 cells (at most 75000), buffers and ties aside; 50000 planned
    OPEN  record       run 22's figures in runs/signoff.csv (bench interval and latency, setup slack)
    OPEN  goals        bench_interval_cycles 888 (at most 640), bench_max_latency_max_cycles 1776 (at most 1320)
    PASS  lock, bench (9 of 9), structure, design, equiv (6 of 6), coverage, placement, grid, mutants, crossings, rtl (7 of 7), gatesim (12 of 12), lvs (7 of 7), power, macros, drc (3 of 3), parasitics, corners (11 of 11), ir, exceptions, constrained (19 of 19), sdc (20 of 20)
    figures: ... cell_area_um2=15049 wire_length_um=1.0544e+06 power_mw=83.588 setup_slack_ns=-0.03544 hold_slack_ns=0.001882 timed_endpoints=43479

The routing and hold rows cover nothing on this route (0 router
violations; hold met), so both are removed from ``signoff/pending``; the
clock slew at TT is new, on the CORDIC's gated tree, which the
normalization's stages enlarged, and gets a row of its own. Under main's
pending list every failing item of this run has a row, so the verdict would
be SIGNOFF OPEN; sign-off was not run again to show it. The run did not
write its figures to ``runs/signoff.csv`` (no ``--record``).

The shift mode from sign-off, with the scan enable held at the scan flops
only (every register clocked; constrained passes in both modes):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup/shift
     - +4.507 ns
     - +4.623 ns
     - +4.687 ns
   * - hold/shift
     - +18.8 ps
     - +8.8 ps
     - +1.9 ps
   * - output_setup/shift (scan_out)
     - +4.776 ns
     - +4.832 ns
     - +4.863 ns
   * - output_hold/shift
     - +100.0 ps
     - +68.8 ps
     - +47.4 ps

In the functional mode hold is +1.9 ps at FF (``in_data[65]`` to its
capture register) and +18.8 ps at SS; setup passes at TT (+143.8 ps) and FF
(+207.6 ps).

The project's own checks
------------------------

``make own-checks`` after the sign-off, on ``7_2_final`` and its views::

    CHECK scan_shift 0 0 PASS
    CHECK four_state - 0 FAIL
    CHECK vt_share 9.13 25.0 PASS
    CHECK hold_buffers 1.31 8.0 PASS
    CHECK outline_aspect 1.5000 1.485..1.515 PASS
    CHECK outline_utilization 47.97 47..49 PASS
    CHECK port_clock 9.3 52.1 PASS
    CHECK clock_slew_func - none PASS
    CHECK clock_slew_shift - none PASS
    CHECK views_layout 0 0 PASS
    CHECK views_func 0 0 PASS
    CHECK views_shift 0 0 PASS

The four-state check could not run: Icarus 13 asserted in its elaboration
(``elab_expr.cc``) at the CORDIC's member select of an element of its stage
array. Reading the last stage through a plain struct (commit 3894f9a) let
the check build and pass (0 unknown outputs or control signals after
reset), but CI's floorplan stage then found the synthesis too large for the
fixed outline (a die of 233.28 x 155.52 um needed), so it was reverted and
the check stays failing on this RTL. ``views_model`` and the
own checks' bad-input runs were still running when this record was written.
