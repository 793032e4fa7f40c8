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

![routed layout, run 07: cells and macros](runs/routed.png)

**State: not signed off.** The RTL is frozen (commit c53becc) and the block
has been taken to a routed, extracted GDS and a whole sign-off run (run 07):
23 checks pass, and setup at SS, slew and the rtl proof are open. The SVD
program does not yet fit the latency, so the ROM holds an exercise program
that drives every unit and field. The table below says which figure comes
from which run.

## Targets and results

| target | required | measured | from |
| --- | --- | --- | --- |
| interval | one subcarrier per 640 cycles | 640, every group reported | bench run `workload` (exercise program) |
| latency | at most 1,320 cycles, equal for every subcarrier | 1,312 for every report | bench, all runs (exercise program) |
| latency of the SVD program | at most 1,320 cycles | 2,414 cycles (1,185 slots against 623) | `model/check_schedule.py`; **open** (design review DW1) |
| not converged | stated | at most 0.88% (Nt = 8), 0 at Nt = 2 and 3 | `model/check_convergence.py --count 20000` |
| angle accuracy | against a double-precision SVD | 27 of 28 rows within the check's limits | `model/check_svd.py` |
| size | about 50,000 cells | 79,473 at synthesis, 85,990 routed before fill | run 07; **over** (design review DW2) |
| setup at SS, 0.63 V, 100 C with OCV | 1041.6 ps, 30 ps uncertainty | WNS -113.9 ps, TNS -7.85 ns (353 endpoints), routed and extracted; +10.9 ps placed, +0.1 ps after the clock tree | sign-off, run 07; **open** |
| hold at FF | 8 ps uncertainty | -0.6 ps on 2 scan-path endpoints | sign-off, run 07; **open** |
| slew | 320 ps | 216 pins over at SS, worst 439 ps | sign-off, run 07; **open** |
| routing, DRC, LVS | clean | 0 router violations, global-route overflow 0, drc and lvs pass | sign-off, run 07 |
| static IR drop | within 3% per rail | 1.05% (7.3 mV) | sign-off, run 07 |
| power | stated | 62.1 mW at the sign-off corner, 27.3 mW of it in the macros | sign-off, run 07 |
| clock | port skew within 5% of the period | 46.8 ps at SS (limit 52.1), spread 85.2 ps at the registers | sign-off, run 07 |
| outline | 1.5 : 1, 48% starting utilization | 207.36 x 138.24 um (28,665.4 um2), 47.78%, frozen | run 07, `checks/outline.tcl` |
| SLVT share | at most 25% of cells | 3.25% | run 07, `checks/vt_share.tcl` on the routed database |
| hold buffers | under 8% of cell area | 1.97% | run 07, `checks/hold_buffers.tcl` on the routed database |
| layers | signals M1 to M7, M8 and M9 supply only | routed on M2 to M7 (M8, M9 no signal wire) | sign-off routing, run 07 |
| port budgets, modes | 470 ps in, 415 ps out; `func` and `shift` | sdc 20 of 20, constrained and exceptions pass on the routed database | sign-off, run 07 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; rtl, slack and electrical open; clocks failed only on its stale pending row, since removed | run 07 |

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
  fail on a bad input, all passing on the routed database of run 07;
- the backend: clock tree, global and detailed routing, fill, extraction, GDS
  and views from the routed database (run 07, 0 router violations), with
  drc, lvs, ir, power, equiv and gatesim passing in sign-off;
- RTL freeze at commit c53becc, with the outline 207.36 x 138.24 um.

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
- Setup at SS misses by 113.9 ps after extraction (run 07). The worst paths
  are the microword's register-file read addresses into the lane operands,
  the ALU results into the scalar file and the load address into the
  register-file words. The ECO round on the routed database (`make finish`)
  is scripted and its first half has run, but its detailed route has not yet
  run to the end on this RTL.
- Slew: 216 pins over the limit at SS, worst 439 ps (run 07).
- Sign-off's rtl check does not prove 3,130 register-file, scalar-file and
  reciprocal-square-root registers, though their names agree on both sides;
  gatesim and equiv pass on the same netlist. The cause is not found.
- The CI script took 29 minutes on a clean checkout, over the 20 minutes it
  aims at, mostly synthesis, global placement and repair.
- The RTL is frozen at commit c53becc, with the outline: die 207.36 x
  138.24 um (28,665.4 um2). Later RTL changes need a reason from a report, a
  review finding or a failing test.
