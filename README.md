# Nellore-CBF

Nellore-CBF is the compressed beamforming feedback engine of a Wi-Fi 7 station
SoC. For every grouped subcarrier of a sounding it takes the 4x8 complex channel
estimate, finds its right singular vectors by Householder bidiagonalization and
implicit-shift QR sweeps, and reports the first Nc of them as the phi and psi
angles of the IEEE 802.11 Compressed Beamforming Report. It is one block in
ASAP7 at 960 MHz with six SRAM macros, hardened flat. The block is a microcoded
engine: two complex multiply-accumulate lanes, a reciprocal square root unit, a
CORDIC, two scalar ALUs, a register file and a hardware bulge chase for the QR sweeps, all driven by one fixed program
whose timing never depends on the data.

![routed layout of run 34, coloured by unit](runs/units.png)

Run 34, routed, after its mending and hold rounds (`make picture-units`): register file green, lanes yellow,
reciprocal square root cyan, CORDIC magenta, sequencer with the scalar
file, ALUs and context memories red, capture and normalizer dark green,
output and packer dark magenta.

**State: not signed off (SIGNOFF OPEN).** The ROM holds the real SVD program, so every
report is beamforming feedback, compared bit-exactly with the reference model
by the bench, and every converged report of the bench's cases is within the
accuracy that Interface (Report format) gives against a double-precision SVD,
the channels whose V has zero or small entries included. The program takes
865 slots, so the block misses the latency (1,776 cycles against 1,320) and
the interval (888 cycles against 640); three designs have been measured
against that gate and all miss it (design review, Designs for the latency
gate).

**Sign-off.** `signoff run signoff/cbf.toml` on run 34, with the pending list of
this commit, gives:

    SIGNOFF OPEN cbf (not signed off): 25 passed; open: size, slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything that fails on run 34 is on `signoff/pending`: setup at SS, -10.2 ps on 2 of
25,904 endpoints (the sequencer's `owner` through the chase's selects into
lane 1's operand registers), the size (99,325 cells against 75,000) and the
interval and latency goals. Hold passes at every corner in both modes
(+0.26 ps at FF), and so do clocks (clock slew at most 31.6 ps at TT against
60), electrical (no pin over the slew limit), routing (0 violations), drc,
lvs, rtl, equiv, gatesim, bench, coverage, mutants, ir and power; record
wrote this run's figures to `runs/signoff.csv`.

**Layout.** Run 34 is run 32's layout (a clean `make signoff` of commit
e6e97c6: synthesis, placement, clock tree, route and ECO round of the
committed flow) taken on through the two rounds that `make finish` now runs
after the ECO round, the mending round (`flow/scripts/7_3_mend.tcl`) and the
hold round (`flow/scripts/7_5_hold_vt.tcl`), then the final stage, the views and sign-off. The mending round
added two leaf buffers to the CORDIC's gated tree, for the two registers
whose clock pins hung on a branch net, resized one scalar-file driver for
slew and split one chase select net of 45 loads and one register-address
net of 24, and routed 11 nets again; the hold round swapped 31 cells to
another Vt in place. Run 33 is the same layout after the hold round's first
three steps only (26 swaps; hold -1.7 ps at FF). Its netlist
is that of run 32's synthesis, of the CORDIC text before the last stage was
read through functions (commit f8308d8); sign-off's rtl check proves the
final netlist equal to the RTL of this commit. A clean `make` of this commit
synthesizes that text to 112,133 cells (run 32's: 112,285), within the fixed
outline. The routing stage runs the router once, to its 16th iteration at
most, and fails when any violation is left; so do the routes of the ECO and
mending rounds (`flow/scripts/7_1_eco_route.tcl`). A clean `make signoff` of
this commit therefore either routes to no violation or stops at the failing
route; it has not yet been run to the end (run 36 reached global route).
Under the earlier stage, which stopped after the 13th iteration whatever was
left, a clean `make signoff` of commit 6ab84b2 failed sign-off's routing
check on four items in the scalar file (run 35, `signoff/pending`).

## Targets and results

Figures are run 34's unless a row names another run.

| target | required | measured | from |
| --- | --- | --- | --- |
| function | the SVD's right singular vectors as Compressed Beamforming Report angles | SVD program in the ROM; every report of six bench runs equal to the model; every converged report within the accuracy of Interface (Report format), 0 failures among 62 directed channels and the Rayleigh channels of every codebook | bench (`make bench`), `tests/gen_cases.py` |
| interval | one subcarrier per 640 cycles | 888 cycles | bench run `workload`; **missed** (`signoff/pending`) |
| latency | at most 1,320 cycles, equal for every subcarrier | 1,776 for every report | bench, all runs; **missed** (`signoff/pending`) |
| SVD program | within 607 slots after the load | 849 slots after the load (design 2); 843 in a scheduler study of design 3 on the earlier program | `model/check_schedule.py`, `model/studies/design3.py`; runs 08, 09 |
| not converged | stated | at most 0.67% (Nt = 8), 0 at Nt = 2 and 3, at 25 frames of the chase | `model/check_convergence.py --count 20000` |
| angle accuracy | against a double-precision SVD | 28 of 28 rows within the check's limits | `model/check_svd.py` |
| size | about 50,000 cells | 112,285 at run 32's synthesis, 99,325 by sign-off's count (112,291 in all) against its bar of 75,000, of which the chase 22,101, the scalar file 19,003, the lanes 16,248, the register file 16,155 and the CORDIC 9,326 | sign-off's size check; **over** (`signoff/pending`, design review DW2) |
| placed setup at SS | WNS no worse than -52 ps, on an estimate that tracks the routed result | -75.8 ps on run 32's detailed placement, worst family the lanes' result bus into the scalar file; the clock tree and global route of the same run reach -2.1 ps, so the gate overstates the loss on this placement | `placement_gate.tcl` on run 32; **missed** |
| setup at SS, 0.63 V, 100 C with OCV | 1041.6 ps, 30 ps uncertainty | -10.2 ps on 2 of 25,904 endpoints (TNS -16.8 ps), from the sequencer's `owner` through the chase's selects into lane 1's `operand_a_q[8]`; **open** (`signoff/pending`) | sign-off of run 34 |
| hold at FF | 8 ps uncertainty | +0.26 ps at FF, +5.8 ps at TT, +13.8 ps at SS, in both modes; **met** | sign-off of run 34 |
| slew | 320 ps | no pin over the limit at any corner or mode | sign-off of run 34 |
| routing, DRC, LVS | clean | 0 router violations (the mending round's route, 6 iterations); sign-off's routing (0 opens, 0 shorts, 0 nets above M7), drc and lvs pass | sign-off of run 34 |
| routing on a clean make | clean | not yet measured for this commit: its routing stage (to the 16th iteration, failing with any violation left) has not run on a clean make; under the earlier stage, 16 router violations after the 13th iteration and four routing items failing sign-off on a clean `make signoff` of commit 6ab84b2; **open** (`signoff/pending`) | runs 35, 36 |
| static IR drop | within 3% per rail | 1.05% on VDD, 1.08% on VSS, with ideal supplies at the M9 pins | sign-off of run 34 |
| clock | port skew within 5% of the period, clock slew within 60 ps | clocks check 10 of 10: clock slew at most 31.6 ps at TT; port skew 43.5 ps at SS against 52.1 | sign-off of run 34 |
| outline | 1.5 : 1, 48% starting utilization | 232.47 x 154.98 um (36,028.2 um2), fixed in the floorplan stage; 51.5% after global placement, 53.2% at the final stage | runs 14, 32, 33 |
| SLVT share | at most 25% of cells | 9.15% | own check `vt_share` on run 34 |
| hold buffers | under 8% of cell area | 1.31% | own check `hold_buffers` on run 34 |
| layers | signals M1 to M7, M8 and M9 supply only | no signal net above M7, no supply above M9 | sign-off's routing check on run 34 |
| port budgets, modes | 470 ps in, 415 ps out; `func` and `shift` | sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; shift mode setup +4.51 ns at SS, hold at FF as in the functional mode | sign-off of run 34 |
| power | stated | 83.6 mW at TT with the workload's activity | sign-off of run 34 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: setup at SS, size and the goals fail under their rows | sign-off of run 34 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file; `cbf_program.sv` and `cbf_program_pkg.sv` are written by `model/assemble.py` |
| `tb/` | top-level testbench and the model of `fakeram7_128x64` |
| `tests/` | bench cases (`tests/cases/`, written by `tests/gen_cases.py`), unit tests (`tests/units/`), bad inputs for the project's own checks (`tests/faults/`) |
| `model/` | bit-exact reference model, assembler, SVD program and model checks |
| `flow/` | constraints by mode, ORFS synthesis settings and the Tcl stages from floorplan on; `flow/retired/` holds scripts that no stage runs, each named in this README with the commit at which it runs |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow.
The README's picture is drawn by `make picture`, which also needs ImageMagick.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model checks (quick), the unit benches and sign-off's lock, design, bench, coverage and mutants beside synthesis, then the flow through global placement and the scan stitch, and on that database (`build/cbf/3_2_scan_stitch.odb`) the floorplan check, the scan shift and `signoff run --early` |
| `make units` | the unit benches (lane, reciprocal square root, CORDIC, ALU, chase, engine) against the model's vectors, and their self-checks on corrupted vectors |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the full model checks (schedule, liveness, convergence over 20,000 channels per Nt, SVD accuracy) |
| `make program` | assembles the ROM program into `rtl/cbf_program*.sv` |
| `make cases` | writes the bench cases |
| `make place` | synthesis through detailed placement in `build/cbf/` |
| `make placement-gate` | times the placed database on the fitted global-route estimate with an ideal clock, lists the failing path families and fails above -52 ps |
| `make cts`, `make route` | the clock tree; global and detailed routing |
| `make finish` | fill, the routed database's files and extraction, the ECO round (Vt swaps for setup, in place, with every wire kept; a database that meets setup and hold passes unchanged) and its final database `7_2_final`, then the mending round (`make mend`) with its final database `7_4_final`, then the hold round (`make hold-vt`) and the final database `7_6_final` with its GDS |
| `make mend` | the mending round on `7_2_final` and its extraction: a leaf buffer beside each register whose clock pin is over 50 ps on the typical estimate, the largest drive for each driver of a pin over the slew limit at SS, a split of each net of 24 loads or more on a failing setup path; only the changed cells' nets are routed again; gives `7_4_final` |
| `make hold-vt` | hold by Vt swaps on `7_4_final` and its extraction, every wire kept: for each endpoint missing hold at FF, step by step, its register's leaf and that leaf's parent to SLVT, its launching register to RVT, the parent's parent to SLVT, its launching register's leaf to RVT, the next capture buffer up to SLVT, a step undone where it costs setup or hold; gives `7_6_final` |
| `make eco2` | gone: a second Vt round of `7_1_eco.tcl` on `7_2_final`, which this layout does not need; it runs at commit e2e1903 |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and at FF (each written in a session with only its corner), netlist, SPEF, SDC |
| `make signoff` | every result from the committed files to the views, then `signoff run signoff/cbf.toml` and the project's own checks with their bad-input runs |
| `make own-checks` | the project's own checks on `build/cbf/7_6_final.odb` (`CHECKS_DB=` for another database) |
| `make check-views` | reads every hand-off view back (LEF and GDS in KLayout, netlist, SPEF, SDC and Liberty in OpenSTA) |
| `make picture-units` | the routed picture coloured by unit (`runs/units.png`) |

## Closed and open

Closed:

- the specification (`doc/`), with the interface, the engine and its sweep
  sequencer, the model, the floorplan, the verification plan, the integration
  notes and the design review, including a review of the second engine's
  specification (SR1 to SR14);
- the second engine's model and RTL: the chase bit-exact to the model in its
  unit bench, the engine running the SVD program bit-exactly in the unit and
  top-level benches, coverage 98.0% of lines and 97.7% of branches, mutants
  passing their bars;
- the angles of zero and small V entries: the CORDIC normalizes its input and
  gives angle 0 at zero, so the reported phi and psi are the ones that V
  formation replays; the case generator judges every converged report on
  every column (52 failures with `--bad-input`, none on the model);
- the shift-mode constraints, which clock every register: the floorplan
  check's `constrained shift` passes on run 32's stitched database;
- the four-state simulation (`checks/four_state`, Icarus): no control output
  or control state unknown after reset (`CHECK four_state 0 0 PASS` on this RTL; it fails to build on the RTL before commit f8308d8);
- CI through global placement and the scan stitch on a clean clone with an
  empty HOME: 25.4 minutes at commit 5ed0a5b, 39.0 minutes at commit ebcb364
  with a flow run beside it.

On run 34 (run 32's layout after the mending and hold rounds):

- hold at every corner in both modes; sign-off's clocks (clock slew at most
  31.6 ps at TT), electrical (no pin over the slew limit), routing, drc, lvs, rtl, equiv, gatesim, ir,
  power, parasitics, corners, sdc, constrained and exceptions;
- the project's own checks: scan_shift, four_state, vt_share (9.15%),
  hold_buffers (1.31%), outline, port_clock, views_layout, views_func,
  views_shift and views_model pass, and each fails on its bad input
  (`make own-checks-faults`); clock_slew passes with nothing to judge (below).

Open, each with its figure:

- Setup at SS: -10.2 ps on 2 of 25,904 endpoints (sign-off of run 34), from
  the sequencer's `owner` register through the chase's selects into lane 1's
  operand registers.
- Hold at FF passes by 0.26 ps only (a CORDIC register's output into a
  context memory register's scan input, run 34).
- Latency 1,776 cycles against 1,320 and interval 888 cycles against 640: the
  SVD program takes 865 slots. Three designs miss the gate (849 and 843 slots
  after the load against 607); cutting the lane work of the chase or of the
  program by about 150 steps is the known way on (design review).
- The block has 112,285 cells at run 32's synthesis (99,325 by sign-off's
  count, against its bar of 75,000 for a plan of 50,000); the chase
  (22,101), the scalar file (19,003) and the lanes (16,248) lead.
- Routing on a clean `make`: whether this commit's synthesis routes to no
  violation by the router's 16th iteration is not known; run 36, a clean
  `make` of this commit, reached global route and did not reach the
  detailed route within the session. Under the earlier routing stage, which stopped after the
  13th iteration, run 35 left 16 violations, and on the final database of a
  clean `make signoff` of commit 6ab84b2 sign-off's routing check failed on
  two places in the scalar file: three Lef58EolKeepOut markers on M2
  (148.27, 104.33 um) and three on M4 (148.60, 102.96 um), one
  Lef58SpacingEndOfLine on M2, and one more item, taken as
  Lef58SpacingEndOfLine on M4 from run 35's report; all four stay on
  `signoff/pending` until a clean `make signoff` passes the routing check.
  Two repairs by routing again on run 35's database left 60 and 341
  violations; the repair stage is kept, outside the build and CI, as
  `flow/retired/route_repair.tcl`, which runs at commit aa0272e.
- The last finished layout is run 34, of commit e6e97c6's flow and
  synthesis (run 32) taken on through the mending and hold rounds; its
  netlist is run 32's synthesis of the CORDIC text before commit f8308d8.
  A clean `make signoff` takes 9 to 12 hours at eight threads (run 36: 5 h
  from synthesis to the end of the clock tree; run 35: 2 h 34 min for
  the routing stage's first 13 iterations), longer than one working session.
- The mending round routes its nets again among the finished wires, and such
  a net reads worse than the tree's or the global route's own: on runs 33
  and 34 the CORDIC branch net gave its far leaves 190.6 ps of slew at SS where the
  tree's own route gave 154.5 ps, and the hold round's 31 Vt swaps took back
  the hold that this cost (from -19.0 ps at FF to the margin above). Earlier runs found the same for new buffers, clock
  leaves and resized drivers (runs 22, 23, 26).
- Mutants: four survivors (the test enable of lane 1's control clock gate,
  which the lane's unit bench catches, a Z update of the chase at a rotation
  index that never occurs, a register-file word's write enable whose extra
  writes are never read, the sequencer's drain), each argued unreachable in
  Verification.
- The placement gate reads -75.8 ps on run 32's placement against -52 ps.
- The Liberty views leave OCV out; with it the netlist is up to 47.0 ps
  worse at the ports than the models (run 34's views, at `scan_en`). The FF
  model's clock-to-output arcs take each output's earliest arrival, since
  `write_timing_model` writes max delays only; setup at FF through that
  model is up to 18 ps optimistic (Integration notes).
- The model's own check of directed cases (`model/check_cases.py`) still
  compares only psi indices for a column of V starting with zero and an
  absent stream; the case generator judges those channels on every column.
- The project's clock-slew check (`checks/clock_slew.tcl`) judges only the
  clock slew limits that the SDC sets, and the SDC sets none, so it passes
  with nothing to judge; the 60 ps limit on register clock pins is
  sign-off's clocks check, and the flow's stage reports give a typical
  estimate of it.
- The shift-mode views (`make check-views`, views_shift) read hold -5.0 ps
  at FF in the shift mode on runs 33 and 34, where sign-off's shift mode
  reads the functional mode's figure; the difference is not traced.
- `scan_out` is not compared by the bench, because the stitched netlist drives
  it from the chains while the RTL ties it low.
