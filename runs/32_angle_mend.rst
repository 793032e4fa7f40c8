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

Not yet reached when this record was written: placement repair, detailed
placement, the clock tree, routing, the ECO round, the views and the whole
sign-off.
