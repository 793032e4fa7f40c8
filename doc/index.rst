Nellore-CBF
===========

Nellore-CBF computes the compressed beamforming feedback of a Wi-Fi 7 station.
For each grouped subcarrier of a sounding it takes the 4x8 complex channel
estimate H (four receive chains, up to eight transmit streams of the access
point), finds the right singular vectors of H, and reports the first Nc of them
as the phi and psi Givens angles of the IEEE 802.11 Compressed Beamforming
Report, quantized to the configured codebook. The block is placed and routed
flat in ASAP7 and runs at 960 MHz, three times the 320 MHz channel sample rate.
It accepts one subcarrier every 888 cycles and gives each report a fixed
latency of L = 1,776 cycles from the subcarrier's first input beat to its last
report beat. The targets are 640 and 1,320 cycles, and the SVD program misses
both (Design review, Designs for the latency gate).

.. toctree::

   interface
   engine
   model
   floorplan
   verification
   design_review
   integration

Data flow
---------

A subcarrier arrives as eight beats of 128 bits, one transmit column of H a
beat. Capture decides at the first beat whether the group is accepted, writes
its beats into the delay buffer, zeroes the columns beyond Nt, and tracks the
leading-sign count common to all 64 components. A group that completes is
given the next context. The normalizer reads the group back, shifts it by the
shared exponent with 3 bits of headroom (a rank-1 channel of full-scale
samples has its largest singular value at eight times its largest component)
and loads the 32 complex words into the context's register-file bank.

The context's program then

1. reduces H to a real lower bidiagonal B by right reflectors of length 8, 7,
   6 and 5 on rows 1 to 4, left reflectors of length 3 and 2 on columns 1 and
   2, and a phase on row 4, in the order R1, L1, R2, L2, R3, P4, R4, so that
   every phase lies on the left and V needs no right-side correction,
2. runs implicit-shift QR sweeps on B with a Wilkinson shift, deflation and
   splits, accumulating the right rotations into a 4x4 real Z,
3. sorts the singular values with sign fixes and permutes Z to match,
4. forms V = Q_R [I; 0] Z column by column in the vector-matrix macro,
5. removes the phase of the last row and takes the phi and psi angles of the
   first Nc columns with the CORDIC, quantizes them and packs the report into
   the report buffer.

The output reads the report so that its eight beats leave exactly L cycles
after the first input beat, whatever the data.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - capture
     - input registers, header decode, groups, spacing and drops, sequence
       numbers, exponent, delay-buffer writes, context claim
   * - normalizer
     - delay-buffer reads, shift, bank load
   * - register file
     - 32 words a context, 64 at two contexts, 32 bits, four read and two
       write ports, built from flops and muxes
   * - lanes
     - two complex multiply-accumulate lanes with 40-bit accumulators for each
       context, rounding half up and saturation to 16 bits
   * - reciprocal square root
     - magnitude of a complex input, normalization, table and one Newton step
   * - CORDIC
     - 16-iteration vectoring, angle and magnitude
   * - sequencer
     - program ROM, program counters, scalar registers, predicates, ALUs
   * - report packer
     - quantizer and packing of the angle stream
   * - output
     - report-buffer reads, output timing, ``out_drop``

Size
----

The first synthesis of the full RTL at CONTEXTS = 2 replaces the plan's
estimates. Counts are standard cells after ORFS synthesis at the slow corner
with LVT and RVT cells (run 03 of the runs table), before scan, clock tree and
repair. CONTEXTS = 1 fails the interval and 3 the latency (Contexts), so 2 is
the only value in the range, and the block comes to 79,923 cells against about
50,000.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - synthesized
   * - capture and normalizer
     - 2,500
     - 3,530
   * - register file
     - 16,000
     - 15,816
   * - scalar file (part of the sequencer in the plan)
     - in 5,500
     - 17,185
   * - two lanes
     - 10,000
     - 16,186
   * - reciprocal square root
     - 3,000
     - 7,062
   * - CORDIC and report packer
     - 5,000
     - 10,119
   * - sequencer and program ROM
     - in 5,500
     - 1,349
   * - two ALUs
     - in 5,500
     - 5,348
   * - output
     - 1,500
     - 612
   * - SRAM wrappers, clock gates, reset
     - 1,000
     - 1,281
   * - engine decode and top-level glue
     - none
     - 1,435
   * - total
     - 44,500
     - 79,923

The scalar file and the lanes are the largest departures. The scalar file
serves 16 read and 10 write ports, and the lanes build their 16-bit products
as explicit Booth rows with carry-save accumulation to meet the period. The
program ROM is small because the exercise program leaves most fields zero.

Contexts
--------

Each context owns one register-file bank, one Householder-vector macro and one
vector-matrix macro. The shared units work for context (cycle mod CONTEXTS).
The interleave fills each unit's pipeline with the other context's work, but
a context's own dependent chain still takes each step's full latency. The
program is the same for every subcarrier and its timing never depends on the
data, which gives the constant latency.

CONTEXTS = 2 is the only value that meets both targets. One context gives an
interval of 1,280 cycles. Three give each context the lanes one cycle in three,
and the schedule of the model's operation trace then exceeds the latency limit
(Reference model, Schedule).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - delay buffer
     - fakeram_256x128
     - 32 slots of eight beats, capture writes and the normalizer reads
   * - report buffer
     - fakeram_256x64
     - 32 reports of eight beats, the report packer writes and the output reads
   * - Householder vectors, one a context
     - fakeram7_128x64
     - reflector vectors and scales, two complex values a word
   * - vector matrix, one a context
     - fakeram7_128x64
     - Q_R [I; 0] and then V, two complex values a word

Every macro is single port. Interface (Shared resources) shows that a read and
a write never meet on one macro, and each wrapper asserts it in every
simulation. The kit ships only an empty model of fakeram7_128x64, so the
project provides its own. No state relies on memory contents after reset.

Clock, reset and scan
---------------------

There is one clock and no asynchronous domain. Clock gates (the kit's ICG
behind a wrapper, with its test enable on ``scan_en``) stop each register-file
bank, each lane and the CORDIC when no context needs them. Every gate enable is
forced on during reset, so that the synchronous reset reaches the flops behind
it.

``rst_n`` is registered once, in parallel copies for the capture, engine and
output regions. The west capture registers have no reset, so that a beat
sampled at the first edge at which ``rst_n`` is high is accepted. ``out_valid``
and ``out_last`` are reset straight from ``rst_n``.

Full scan uses eight chains of balanced length, stitched by location after
global placement and shifted at 100 MHz in the mode ``shift``. The SRAM clock
pins are kept off the macro tree during clock tree synthesis, and each is then
given a driver of its own from a leaf-level net whose arrival matches the
flops, because a 25 fF macro clock pin on a shared leaf breaks the 60 ps clock
slew limit.

Timing budgets
--------------

The period is 960 MHz rounded down to 0.1 ps, 1041.6 ps. Setup is checked at
SS, 0.63 V, 100 C with 5% on-chip variation on cells and nets, 10% on the
SRAMs (whose views are typical only) and 30 ps of uncertainty. Hold is checked
at FF as well with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside the block
   * - west input to its first register
     - 470 ps
     - 1041.6 - 470 - 30 = 541.6 ps, less the register's setup
   * - last register to an east output
     - 415 ps
     - 1041.6 - 415 - 30 = 596.6 ps, from the mean clock arrival, including
       clock-to-output
   * - register to register
     - none
     - 1041.6 - 30 = 1011.6 ps, less clock-to-output, setup and 5% derate

Both port budgets count from the mean clock arrival at the registers, so every
input is registered at the west edge and every output comes straight from a
flop at the east edge. LVT is the main threshold flavour, SLVT is kept under
25% of the cells, and hold buffers under 8% of the cell area.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps as in the kit's grid, M7 straps,
and M8 and M9 straps at the chip's pitch, which are the block's supply pins.
The macros join the grid from their M4 pins through M5. Static IR drop must
stay within 3% on each rail, with 3 mW for the delay buffer, 2 mW for the
report buffer and 1.5 mW for each 128x64 macro added to the logic's own power
from the sustained workload.
