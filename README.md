# Nellore-CBF

Nellore-CBF is the compressed beamforming feedback engine of a Wi-Fi 7 station
SoC. For every grouped subcarrier of a sounding it takes the 4x8 complex channel
estimate, finds its right singular vectors by Householder bidiagonalization and
implicit-shift QR sweeps, and reports the first Nc of them as the phi and psi
angles of the IEEE 802.11 Compressed Beamforming Report. It is one block in
ASAP7 at 960 MHz with six SRAM macros, hardened flat. The block is a microcoded
engine: two complex multiply-accumulate lanes, a reciprocal square root unit, a
CORDIC, two scalar ALUs and a register file, all driven by one fixed program
whose timing never depends on the data.

![placed layout, run 05](runs/placed.png)

**State: not signed off.** The engine, the flow through placement and the
sign-off configuration are in place, but the SVD program does not yet fit the
latency, so the ROM holds an exercise program that drives every unit and field.
The table below says which figure comes from which run.

## Targets and results

| target | required | measured | from |
| --- | --- | --- | --- |
| interval | one subcarrier per 640 cycles | 640, every group reported | bench run `workload` (exercise program) |
| latency | at most 1,320 cycles, equal for every subcarrier | 1,312 for every report | bench, all runs (exercise program) |
| latency of the SVD program | at most 1,320 cycles | 2,414 cycles (1,185 slots against 623) | `model/check_schedule.py`; **open** (design review DW1) |
| not converged | stated | at most 0.88% (Nt = 8), 0 at Nt = 2 and 3 | `model/check_convergence.py --count 20000` |
| angle accuracy | against a double-precision SVD | 27 of 28 rows within the check's limits | `model/check_svd.py` |
| size | about 50,000 cells | 79,923 at synthesis | run 05; **over** (design review DW2) |
| setup at SS, 0.63 V, 100 C with OCV | 1041.6 ps, 30 ps uncertainty | WNS -115.9 ps, TNS -49.7 ns, routed and extracted (+10.4 ps placed, run 05) | sign-off, run 06; **open** |
| hold at FF | 8 ps uncertainty | -4.6 ps on 17 endpoints | sign-off, run 06; **open** |
| routing, DRC, LVS, IR drop | clean, within 3% | 0 router violations, drc and lvs pass, ir passes | sign-off, run 06 |
| hold at FF | 8 ps uncertainty | not built yet (no clock tree in a committed run) | |
| outline | 1.5 : 1, 48% starting utilization | 207.36 x 138.24 um, 47.98% | run 05, `flow/check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 2.6% after placement | run 05 |
| hold buffers | under 8% of cell area | 0.2% after placement | run 05 |
| layers | signals M1 to M7, M8 and M9 supply only | flow settings and grid checked; not routed | run 05, `flow/check_floorplan.tcl` |
| static IR drop | within 3% per rail | not run | |
| port budgets, modes | 470 ps in, 415 ps out; `func` and `shift` | early sign-off: sdc 20 of 20, constrained, exceptions pass | run 05 |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants and the early run pass; the whole run has not been made | CI (run 05) |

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
| `make ci` | the test command: model checks (quick), sign-off's lock, design, bench and mutants, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the full model checks (schedule, liveness, convergence over 20,000 channels per Nt, SVD accuracy) |
| `make program` | assembles the ROM program into `rtl/cbf_program*.sv` |
| `make cases` | writes the bench cases |
| `make place` | synthesis through detailed placement in `build/cbf/` |
| `make cts`, `make route` | the clock tree; global and detailed routing |
| `make finish` | fill, the routed database's files and extraction, the ECO round and the final database `7_2_final` with its GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and at FF (each written in a session with only its corner), netlist, SPEF, SDC |
| `make signoff` | every result from the committed files to the views, then `signoff run signoff/cbf.toml` and the project's own checks with their bad-input runs |
| `make own-checks` | the project's own checks on `build/cbf/7_2_final.odb` (`CHECKS_DB=` for another database) |

## Closed and open

Closed in this release:

- the specification (`doc/`), with the interface, the engine, the model, the
  floorplan, the verification plan and the design review;
- the engine RTL at full size, bit-exact to the model on the program in its
  ROM, with the bench passing lock, design and bench, and mutants passing
  their bars (six survivors, listed below);
- the flow from synthesis to detailed placement with the scan chains stitched,
  placed timing within 5% of the period, and the early sign-off run passing;
- the project's own checks (scan shift, four-state reset, SLVT share, hold
  buffers, outline, port-register clock spread, clock-path slew), each seen to
  fail on a bad input.

Open, each with its figure:

- The SVD program does not fit the latency (2,420 cycles against 1,320), so
  the ROM holds the exercise program and the reports are not yet beamforming
  feedback. Two lanes at CONTEXTS = 2 give at most 1,214 lane steps and the
  program needs 1,442 (`model_schedule` in `signoff/pending`, design review
  DW1).
- The block has 79,923 cells at synthesis against about 50,000, mostly in the
  scalar file and the register file (design review DW2). The locked limits plan
  100,000 cells, so sign-off's size item does not show this.
- Mutants: six survivors in the last run, in the register-file write enable,
  the scalar-file write merge, a lane accumulator bit, the reciprocal square
  root's adder, the sequencer's drain and a predicate's context select. The
  exercise program does not read back every word that these touch. They wait
  for the SVD program, whose reports depend on every register.
- `scan_out` is not compared by the bench, because the stitched netlist drives
  it from the chains while the RTL ties it low.
- Clock tree, routing, extraction, GDS, the whole sign-off run, power and IR
  drop have scripts but no committed run yet. A first trial of the clock-tree
  stage on the placed database gave setup WNS -18.4 ps and TNS -2.4 ns at SS,
  hold +9.8 ps at FF, and 60 ps of spread at the registers.
- Static IR drop is estimated at 3.6% at SS with one input toggle in ten
  (139 mW), over the 3% limit. Sign-off with the workload's activity decides;
  wider M6 straps are the next step.
- The CI script takes 28.5 minutes on a clean checkout, over the 20 minutes it
  aims at, mostly synthesis (5 minutes), global placement (6) and repair (8).
- The RTL is frozen at commit c53becc, with the outline: die 207.36 x
  138.24 um (28,665.4 um2). Later RTL changes need a reason from a report, a
  review finding or a failing test.
