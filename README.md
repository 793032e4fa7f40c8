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

![routed layout of run 32, coloured by unit](runs/units.png)

Run 32, routed, after its ECO round (`make picture-units`): register file green, lanes yellow,
reciprocal square root cyan, CORDIC magenta, sequencer with the scalar
file, ALUs and context memories red, capture and normalizer dark green,
output and packer dark magenta.

**State: not signed off.** The ROM holds the real SVD program, so every
report is beamforming feedback, compared bit-exactly with the reference model
by the bench, and every converged report of the bench's cases is within the
accuracy that Interface (Report format) gives against a double-precision SVD,
the channels whose V has zero or small entries included. The program takes
865 slots, so the block misses the latency (1,776 cycles against 1,320) and
the interval (888 cycles against 640); three designs have been measured
against that gate and all miss it (design review, Designs for the latency
gate).

**RTL.** The CORDIC now shifts its input to full scale by the sign bits
that its two parts share and gives angle 0 for a zero input (commit
648cbf7), so every phi and psi in the report is the phase or rotation that
V formation replays on the later columns. This changes the RTL after the
freeze of commit 0501c66, so the layout figures of runs 20 to 31 are of
that earlier RTL. The shift-mode constraints now hold the scan enable at
the scan flops' SE pins only, so every register behind a clock gate is
clocked in both modes (commit 76c45cc). The outline, 232.47 x 154.98 um,
stays fixed in the floorplan stage.

**Layout.** Run 32 is a clean `make signoff` of commit e6e97c6, the
first layout of this RTL. Its detailed route ends with no router violation,
and its sign-off (`signoff run signoff/cbf.toml` at the end of the run)
passes drc, lvs, ir, power, parasitics, corners, sdc, constrained,
exceptions, rtl, equiv, gatesim, bench, coverage and mutants among others.
It fails setup at SS by 35.4 ps on 7 of 25,904 endpoints (a select net of
the chase that a placement buffer drives with 45 loads; the ECO round's Vt
swaps cannot shorten it), slew at SS on 4 pins (408.5 ps against 320),
and clock slew at TT on 2 CORDIC stage registers (96.3 ps against 60);
hold passes at every corner and mode (+1.9 ps at FF), and the shift mode,
now with every register clocked, has +4.51 ns of setup at SS and +1.9 ps
of hold at FF. Each failure has a row in `signoff/pending`, so the verdict
would be SIGNOFF OPEN (the run read an older list and gave SIGNOFF FAIL;
sign-off was not run again). Setup at SS stays open until a clean `make signoff`
shows it met. On the earlier RTL the +0.6 and +0.8 ps of runs 28 and 31
came from routes that the committed flow does not build (run 30 took run
25's global route and rebuilt its supply grid by hand, run 31 routed it at
four threads, run 28 signed off from a checkout of commit 719ea53 beside
another build folder).

## Targets and results

Layout figures marked "earlier RTL" come from the RTL of commit 0501c66:
run 28 (run 25's resistance-aware global route and run 21's clock tree,
whole sign-off) and runs 30 and 31 (the same global route routed with the
grid's via landings on track, sign-off's timing and LVS). None of these
routes is built by the committed flow.

| target | required | measured | from |
| --- | --- | --- | --- |
| function | the SVD's right singular vectors as Compressed Beamforming Report angles | SVD program in the ROM; every report of six bench runs equal to the model; every converged report within the accuracy of Interface (Report format), 0 failures among 62 directed channels and the Rayleigh channels of every codebook | bench (`make bench`), `tests/gen_cases.py` |
| interval | one subcarrier per 640 cycles | 888 cycles | bench run `workload`; **missed** (`signoff/pending`) |
| latency | at most 1,320 cycles, equal for every subcarrier | 1,776 for every report | bench, all runs; **missed** (`signoff/pending`) |
| SVD program | within 607 slots after the load | 849 slots after the load (design 2); 843 in a scheduler study of design 3 on the earlier program | `model/check_schedule.py`, `model/studies/design3.py`; runs 08, 09 |
| not converged | stated | at most 0.67% (Nt = 8), 0 at Nt = 2 and 3, at 25 frames of the chase | `model/check_convergence.py --count 20000` |
| angle accuracy | against a double-precision SVD | 28 of 28 rows within the check's limits | `model/check_svd.py` |
| size | about 50,000 cells | 112,291 at the synthesis of e6e97c6, 99,325 by sign-off's count against its bar of 75,000, of which the chase 22,101, the scalar file 19,003, the lanes 16,248, the register file 16,155 and the CORDIC 9,326 | run 32; **over** (`signoff/pending`, design review DW2) |
| placed setup at SS | WNS no worse than -52 ps, on an estimate that tracks the routed result | -75.8 ps on run 32's detailed placement, worst family the lanes' result bus into the scalar file; the clock tree and global route of the same run reach -2.1 ps, so the gate overstates the loss on this placement (-46.9 ps on the earlier RTL, run 20) | `placement_gate.tcl` on run 32; **missed** |
| setup at SS, 0.63 V, 100 C with OCV | 1041.6 ps, 30 ps uncertainty | -35.4 ps on 7 of 25,904 endpoints (TNS -94.9 ps) in the sign-off of run 32, the clean `make signoff` of e6e97c6 (-2.1 ps on its global-route estimate); worst path the sequencer's `owner` through the chase's selects into a lane operand; earlier RTL: -8.2 ps at the global route of the clean run 29, +0.6 and +0.8 ps after extraction on routes outside the committed flow (runs 28, 31) | **open** (`signoff/pending`) |
| hold at FF | 8 ps uncertainty | +1.9 ps at FF in both modes (from `in_data[65]` to its capture register), +18.8 ps at SS | sign-off of run 32; **met** |
| slew | 320 ps | 4 pins over at SS in both modes, worst 408.5 ps at scalar-file inputs; TT and FF within the limit | sign-off of run 32; **open** |
| routing, DRC, LVS | clean | 0 router violations on run 32's route (the committed flow's first pass, 9 iterations, 2 h 19 min, 43.2 GB); sign-off's drc and lvs pass | sign-off of run 32 |
| static IR drop | within 3% per rail | sign-off's ir check passes (2 of 2) | sign-off of run 32 |
| clock | port skew within 5% of the period, clock slew within 60 ps | clocks check 8 of 10: clock slew 96.3 ps at TT at 2 CORDIC stage registers' clock pins, in both modes | sign-off of run 32; **open** |
| outline | 1.5 : 1, 48% starting utilization | 232.47 x 154.98 um (36,028.2 um2), fixed in the floorplan stage; 51.5% after global placement on this RTL (run 32) | runs 14, 32 |
| SLVT share | at most 25% of cells | earlier RTL: 8.2% | final stage of run 28 |
| hold buffers | under 8% of cell area | earlier RTL: 1.1% | final stage of run 28 |
| layers | signals M1 to M7, M8 and M9 supply only | earlier RTL: no signal wire on M8 or M9 | run 22 |
| port budgets, modes | 470 ps in, 415 ps out; `func` and `shift` | sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, every register clocked in both modes; shift mode setup +4.51 ns at SS and +4.69 ns at FF, hold +18.8 ps at SS and +1.9 ps at FF | sign-off of run 32 |
| power | stated | 83.6 mW at the sign-off corner with the workload's activity | sign-off of run 32 |
| sign-off | SIGNOFF PASS | not passed: setup at SS, slew at SS and clock slew at TT fail on run 32 (its record gives the checks) | sign-off of run 32 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file; `cbf_program.sv` and `cbf_program_pkg.sv` are written by `model/assemble.py` |
| `tb/` | top-level testbench and the model of `fakeram7_128x64` |
| `tests/` | bench cases (`tests/cases/`, written by `tests/gen_cases.py`), unit tests (`tests/units/`), bad inputs for the project's own checks (`tests/faults/`) |
| `model/` | bit-exact reference model, assembler, SVD program and model checks |
| `flow/` | constraints by mode, ORFS synthesis settings and the Tcl stages from floorplan on |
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
| `make views` | hand-off views: GDS, LEF, Liberty at SS and at FF (each written in a session with only its corner), netlist, SPEF, SDC |
| `make signoff` | every result from the committed files to the views, then `signoff run signoff/cbf.toml` and the project's own checks with their bad-input runs |
| `make own-checks` | the project's own checks on `build/cbf/7_6_final.odb` (`CHECKS_DB=` for another database) |
| `make check-views` | reads every hand-off view back (LEF and GDS in KLayout, netlist, SPEF, SDC and Liberty in OpenSTA) |
| `make picture-units` | the routed picture coloured by unit (`runs/units.png`) |

## Closed and open

Closed:

- the specification (`doc/`), with the interface, the engine and its sweep
  sequencer, the model, the floorplan, the verification plan, the integration
  notes and the design review, including a fresh review of the second engine's
  specification (SR1 to SR14);
- the second engine's model and RTL: the chase bit-exact to the model in its
  unit bench, the engine running the SVD program bit-exactly in the unit and
  top-level benches, coverage 98.0% of lines and 97.7% of branches, mutants
  passing their bars;
- the angles of zero and small V entries: the CORDIC normalizes its input and
  gives angle 0 at zero, so the reported phi and psi are the ones that V
  formation replays; the case generator judges every converged report on
  every column, and fails 7 cases on the model before the mend (the
  block-diagonal V at 0.49 RMS, the nearly zero pair at 0.37, the full-scale
  real channel at 0.047) and none after it;
- the shift-mode constraints, which clock every register: the floorplan
  check's `constrained shift` passes on run 32's stitched database and
  fails with the former constraints (5,213 unconstrained endpoints);
- CI through global placement and the scan stitch, 17.9 to 29.5 minutes on
  clean clones (the longer ones beside flow runs).

Closed on this RTL by run 32, the clean `make signoff` of commit e6e97c6:

- the flow from synthesis through the route (0 router violations), the ECO
  round and the views;
- sign-off's drc, lvs, rtl, equiv, gatesim, ir, power, parasitics, corners,
  sdc, constrained and exceptions, and hold at every corner in both modes.

Also on run 32:

- hand-off views with a read-back check: views_layout, views_func and
  views_shift pass on run 32's views (views_model was still running when
  this was written).

Open, each with its figure:

- Setup at SS: -35.4 ps on 7 of 25,904 endpoints in the sign-off of run 32,
  a clean `make signoff` of commit e6e97c6 (-2.1 ps on its global-route
  estimate). Its worst path runs from the sequencer's `owner` register
  through the chase's select chain into a lane operand, where a placement
  buffer driving 45 loads makes an RVT OA211 take 174 ps; Vt swaps cannot
  mend that, and the ECO round repairs nothing else. A fanout bound in the
  placement and global-route repairs is the next change to try.
- Clock slew at TT: 96.3 ps against 60 ps at 2 CORDIC stage registers'
  clock pins (run 32); the normalization added stages to the CORDIC's
  gated tree.
- Latency 1,776 cycles against 1,320 and interval 888 cycles against 640: the
  SVD program takes 865 slots. Three designs miss the gate (849 and 843 slots
  after the load against 607); cutting the lane work of the chase or of the
  program by about 150 steps is the known way on (design review).
- The block has 112,291 cells at the synthesis of e6e97c6 (99,325 by
  sign-off's count, against its bar of 75,000 for a plan of 50,000); the
  chase (22,101), the scalar file (19,003) and the lanes (16,248) lead.
- Slew: 4 pins over the 320 ps limit at SS, worst 408.5 ps at scalar-file
  inputs (run 32's sign-off); the ECO round does not repair slew.
- A clean `make signoff` takes about 8 hours at eight threads: run 29
  reached its detailed route after 4 hours 10 minutes, and detailed
  routing, the ECO round, the views and sign-off take about 3.5 hours more.
- Mutants: four survivors (the test enable of lane 1's control clock gate,
  which the lane's unit bench catches, a Z update of the chase at a rotation
  index that never occurs, a register-file word's write enable whose extra
  writes are never read, the sequencer's drain), each argued unreachable in
  Verification; the same four survive on this RTL.
- The placement gate was met by 5.1 ps on the earlier RTL (run 20), less
  than the spread between one global route and another (runs 18, 19).
- The ECO stage repairs setup by Vt swaps only, with every wire kept (run
  28). A net that it routes again among the finished wires reads worse
  than before: run 22's new buffers (919 ps of slew), run 23's clock leaves
  (111 ps) and resized driver (669 ps), and run 26's slew buffer all did,
  so slew and hold are not repaired on the routed database by `make
  finish`.
- The Liberty views leave OCV out; with it the netlist was up to 39.0 ps
  worse at the ports than the models (run 28's views). The FF model's
  clock-to-output arcs take each output's earliest arrival, since
  `write_timing_model` writes max delays only; setup at FF through that
  model is up to 18 ps optimistic (Integration notes).
- The model's own check of directed cases (`model/check_cases.py`) still
  compares only psi indices for a column of V starting with zero and an
  absent stream; the case generator judges those channels on every column.
- The four-state check (`checks/four_state`, Icarus) cannot build this RTL:
  Icarus 13 asserts in its elaboration at the CORDIC's member select of an
  element of its stage array. Reading the last stage through a plain struct
  let the check build and pass (0 unknowns), but it grew the synthesis past
  the fixed outline in CI's floorplan stage, so it was reverted; the check
  fails (a listed miss).
- `scan_out` is not compared by the bench, because the stitched netlist drives
  it from the chains while the RTL ties it low.
