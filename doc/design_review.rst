Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below was shown with a failing case and fixed in
the plan before design work started, with no requirement eased. The second
table holds the cases of a later review of the plan, with the outcome on the
design as built, and the third the findings of the design work itself that
change the architecture. The last sections hold the designs measured against
the latency gate and the findings of the reviews of the second engine. The covering tests are the bench runs of Verification and the
model checks of Reference model.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 32 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An Nt = 8 subcarrier at CONTEXTS = 2. A context's own dependent chain
       does not shrink by interleaving, and a program built on that belief
       needed 1,400 to 1,650 cycles.
     - high
     - Rotation chain of one reciprocal square root and one forwarded lane
       step, closed-form 2x2 finish, overlapped phases. L and the budgets are
       set by scheduling the model's operation trace.
     - model schedule check, model convergence check (not-converged rate),
       bench run ``workload`` (interval and latency figures)
   * - DR2
     - Any Nt of 4 or more. A right-side phase on column 4 left out of V gave
       element errors up to 1.6.
     - high
     - Reflector order R1, L1, R2, L2, R3, P4, R4 with real results, so every
       phase is on the left.
     - model check against a double-precision SVD for every Nt
   * - DR3
     - psi = 45 degrees at bpsi = 5 gave index 4 instead of 16, and psi = 90
       degrees wrapped to 0.
     - medium
     - phi index A >> (16 - bphi), psi index min(A >> (14 - bpsi),
       2^bpsi - 1).
     - model unit check, bench run ``angles``
   * - DR4
     - H fills all 32 words of a bank before any scalar has room.
     - medium
     - 16 scalar registers a context in the sequencer, forwarded into the
       operand flops. V lives in the vector-matrix macro.
     - model liveness check for every Nt and Nc
   * - DR5
     - A group that is too soon wrote the single-port delay buffer while the
       normalizer read the previous one.
     - medium
     - A rejected group writes nothing.
     - wrapper assertion on every run, bench run ``protocol`` (too-soon
       groups at offsets 8, 30 and 63)
   * - DR6
     - Drop pulses, split groups and the context turn were undefined.
     - medium
     - Groups of eight in a 32-cycle window, one pulse a dropped group,
       contexts claimed only by complete groups, a sequence number for every
       group.
     - bench run ``protocol``
   * - DR7
     - Reset cleared the first beat after reset, left ``out_valid`` high and
       did not reach the flops behind a closed clock gate.
     - medium
     - One reset register stage in parallel copies, no reset on the west
       capture registers, ``out_valid`` reset from ``rst_n``, gate enables
       forced on during reset.
     - bench run ``reset``, gate-level runs of sign-off from all ones
   * - DR8
     - Three contexts give each context the lanes one cycle in three, and the
       latency limit fails.
     - medium
     - CONTEXTS = 2.
     - model schedule check at CONTEXTS = 3
   * - DR9
     - A 25 fF SRAM clock pin on a shared leaf broke the 60 ps clock slew
       limit.
     - low
     - Each SRAM clock pin gets its own driver from a leaf-level net.
     - post-CTS slew report at the six SRAM clock pins, sign-off clocks and
       electrical items
   * - DR10
     - A saturated rank-1 channel overflowed with 2 bits of headroom.
     - low
     - 3 bits of headroom with saturation.
     - model and bench saturated-channel cases (run ``channels``)
   * - DR11
     - The normalizer read the delay buffer in the cycle in which the eighth
       beat was written.
     - low
     - The normalizer starts at F + 34.
     - bench run ``protocol`` (eighth beat at offset 31)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - A psi angle of zero (an absent stream) leaves the CORDIC slightly
       negative, 0xFFFD, which an unsigned quantizer reports as nearly 90
       degrees.
     - Already handled: the quantizer was specified signed before the RTL
       was written, and the CORDIC gives a zero pair angle 0 and, since it
       normalizes its input, every (x, 0) angle 0.
     - model unit check (0xFFFD gives index 0 in every codebook), model case
       check (absent stream, Nt = 4, every codebook), the case generator's
       column check of the absent stream at every codebook
   * - 2
     - The prefix-sum update loses the pivot-row entry when a column of V
       starts with zero or a small value.
     - Handled: the SVD program does not divide by the prefix norm. It
       rotates each later column by the Givens rotations of the earlier
       ones, and the rotation of (0, y) is (0, 1), so the pivot row's value
       moves down whole. psi21 = 90 and psi32 = 53.1 degrees come out at
       every codebook.
     - model case check (psi indices of the failing case, every codebook),
       the case generator's check of every column of the bench's channels
       of this kind, one of them with a first entry that rounds to zero in
       Q14
   * - 3
     - Beats beyond Nt were neither ignored nor required to be zero.
     - Fixed: capture forces them to zero before the exponent and the buffer
       write, and Interface says their values are ignored.
     - every bench run drives random data in those beats
   * - 4
     - A truncated group after reset moved the spacing reference, and the
       next complete group was rejected.
     - Fixed: the spacing is measured from the first beat of the last group
       that completed, and a truncated group leaves it unchanged.
     - bench run ``reset`` (release at each beat of a group in traffic at
       spacing S)

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - state
     - covered by
   * - DW1
     - The SVD program, scheduled on the engine at CONTEXTS = 2, needs 1,442
       lane steps, 1,216 ALU operations and a critical path of 655 slots
       after the load, against at most 1,214 lane steps and 1,214 ALU
       operations (two of each a slot for 607 slots) and 607 slots for
       L = 1,320. The plan's estimate of about 800 lane operations did not
       hold once every rounding point, scale and predicated select was
       written out.
     - high
     - Open. Even with unlimited scalars the program takes 942 slots, and
       scheduled on a scratch model of a larger engine it fits only with
       four lanes, four ALUs and shorter lane, reciprocal square root and
       CORDIC latencies, about twice the datapath. The algorithm has to lose
       about a third of its lane and ALU operations and about 100 slots of
       its critical path. A trial rework of the sweeps, not kept because
       its not-converged rate at Nt = 5 rose above the check's limit on the
       quick sample, reached 1,110 slots and a critical path of 622. The
       sweeps need all of B and V needs the final Z, so neither the
       bidiagonalization (about 300 lane steps) nor the angle stage (at
       least 316) can use the lane slots that the sweeps leave idle. Any
       program of this algorithm on two lanes therefore takes about 680
       slots or more. The second engine moved the sweeps into hardware, and
       its program (849 slots after the load) is in the ROM at L = 1,776; the
       gate stays missed (Designs for the latency gate).
     - model schedule check
   * - DW2
     - The scalar file serves 16 read and 10 write ports, and the register
       file four read ports on 64 words. Together they are about 42,000 of
       the 105,000 synthesized cells, twice the plan's estimate of 16,000 for
       the register file alone.
     - medium
     - Open. Merging the scalar file's write ports by cycle parity saved
       4,200 cells. A port-economic microword is needed to come near 50,000
       cells.
     - cell count by unit at synthesis
   * - DW3
     - In the first routed layout (run 06) the two worst setup paths started
       at single flops that select a context or a source for whole storage
       arrays: the normalizer's load flag into every register-file word
       (-115.9 ps) and the sequencer's owner into the context select of every
       register-file and scalar-file read (-107.2 ps).
     - high
     - Fixed in the RTL: the owner has a one-hot copy for each register-file
       read port and a copy for each quarter of the scalar file, and the load
       flag three copies for each write port (``cbf_copy_register``, an
       instance each so that synthesis keeps them apart). Setup after the
       clock tree went from -19.3 ps (TNS -0.87 ns) in run 06 to +0.1 ps (TNS
       0) in run 07, with 26 more flops.
     - assertions in the sequencer and the normalizer that each copy equals
       its register, in every bench run; seen to fail on an inverted copy
   * - DW4
     - Synthesis leaves one tie cell for each constant of a module. In run 06
       one tie cell drove 198 scalar-file pins, with 1.7 ns of slew at SS
       against the 320 ps limit; most of the 305 slew misses of that run
       were its loads.
     - medium
     - Fixed in the flow: placement repair, and the ECO on a routed
       database, give each load a tie cell of its own (247 added in run 07).
       The resizer's own tie repair stopped with a floating-point exception
       on a placed database, so this is done in odb.
     - sign-off electrical check, run 07

Designs for the latency gate
----------------------------

The gate is the SVD program within 607 slots after the load at CONTEXTS = 2
(L <= 1,320), with at most 1% of Rayleigh channels not converged at any Nt and
the accuracy check passing. Three designs have been measured against it, and
all three miss it.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - design
     - sweeps
     - slots after the load
     - what limits it
   * - 1, first engine (run 04)
     - microcoded, six sweeps and a closing step
     - 1,169
     - 1,442 lane steps and 1,216 ALU operations against 1,214 of each, and a
       critical path of 655 slots, of which the sweeps are 405
   * - 2, second engine (run 08)
     - hardware chase, 5 slots a rotation, window 254 slots, 354 lane slots
       claimed
     - 849
     - lanes: 925 program steps against 860 left by the chase; outside the
       window the bidiagonalization and the angle stage alone need 663 slots
   * - 3, short chain (run 09)
     - hardware chase, 4 slots a rotation, window 212 slots, 333 lane slots
       claimed
     - 843 (700 at 64 scalars)
     - lanes as in design 2; the window leaves 91 lane slots, and 628 slots
       are needed outside it for any schedule. Each added scalar costs about
       1,000 cells.

The ROM holds the program of design 2, the shortest that has been built and
checked against the bench. A design that meets the gate has to cut the lane
work of the chase or of the program by about 150 steps, for example Z updates
on a multiplier of the sequencer's own, or a reduction order with fewer lane
steps than the interleaved one.

Findings of the second engine's review
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 48

   * - id
     - finding
     - severity
     - covered by
   * - RV1
     - A chase step on a lane would reload the context's accumulator and break
       a microcode sum that runs across it.
     - high
     - The chase uses a product path that leaves the accumulator alone.
       ``check_chase.py`` runs a microcode sum across the chase's slots on
       each lane, and ``check_cases.py`` checks the 44 chains of the scheduled
       program that step over claimed slots. Both fail on a chase step that
       writes the accumulator.
   * - RV2
     - V leaves out the right reflectors of a 4x4 reduction after an LQ step
       (Nt = 4, rows e1, e2, e3 and e1 + e4).
     - high
     - The program keeps the interleaved order, so every right transform is
       one of R1 to R4 and is in Q_R [I; 0]. ``check_cases.py`` gives the
       first right singular vector (0.85, 0, 0, 0.53) of that channel, and the
       bench runs it.
   * - RV3
     - The shift after a bottom deflation needs the last rotation's result.
     - medium
     - Every shift is exposed in a shift frame of its own and counted in the
       window. ``check_chase.py`` runs the clustered case 1, 0.9, 0.1.
   * - RV4
     - A 5-slot chain that rounds unscaled products loses a nearly converged
       pair ((3, 2) on (12000, 5) gives 9,088 for 9,987).
     - medium
     - Directions are normalized by a leading-zero count before the products.
       ``check_chase.py`` gives 9,988 for that pair.
   * - RV5
     - The ROM of the real program was not in the size estimate.
     - medium
     - ``model/assemble.py`` prints the ROM's size (865 words, 186 driven bits
       a word, 160,890 bits), and the first synthesis of the second engine
       gives its cells.

The specification of the second engine (Engine and Reference model) was then
reviewed once more against the requirements alone, by working concrete cases
through an implementation written from the text only.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 48

   * - id
     - finding
     - severity
     - state and coverage
   * - SR1
     - The direction normalizer rounds half up after choosing its shift, so a
       part can round to 2^15 ((268432396, 2755088) gives 32768), about once
       in 450 chases.
     - high
     - The model and the RTL saturate such a part to 32767; the text now says
       so. ``check_chase.py`` runs both pairs of the finding.
   * - SR2
     - The program of 865 slots gives one subcarrier every 888 cycles and
       L = 1,776, against 640 and 1,320.
     - high
     - Open: the latency gate is missed by all three designs above, and both
       figures stand in signoff/pending. The bench's sustained run measures
       them.
   * - SR3
     - The chase returns signed singular values, and a signed sort would put
       the strongest stream last.
     - medium
     - The program takes the magnitude before the sort (Reference model).
       ``check_cases.py`` and the bench's channels include negative entries.
   * - SR4
     - A B with every entry at full scale has a negative block shift, and
       its singular values saturate when scaled back.
     - medium
     - The normalizer's headroom keeps the singular values of the normalized
       channel below 2^15. The full-scale case of ``check_cases.py`` (all
       components -32768, Nt = 8) passes, and the bench runs it.
   * - SR5
     - Where the result words are written, and how they share the write
       ports, is given only in the model.
     - medium
     - Open in the text. The assembler chooses free places, and the RTL
       asserts that no program write meets a result write.
   * - SR6
     - Whether the sequencer keeps state for each context is not stated, and
       windows of two contexts could overlap at a short spacing.
     - medium
     - The chase keeps its registers for each context. At the spacing of 888
       cycles the windows of 508 cycles never overlap.
   * - SR7
     - Reset during a chase is not specified.
     - medium
     - Reset clears the chase's running, ready and claim state, and the frame
       registers are loaded at each hand-over; the four-state check shows every
       output of the chase known from reset. The bench's reset run resets in
       the middle of traffic. A reset during a chase is not a directed case.
   * - SR8
     - The error budget of the rotation ignores the reciprocal square root's
       error (up to 3.7e-4).
     - medium
     - Open in the text. ``check_chase.py`` measures the end result against a
       double-precision SVD, which includes that error.
   * - SR9
     - The claim that a 2x2 window closes in one sweep does not hold: 646 of
       20,000 random 2x2 blocks need two.
     - medium
     - Fixed in the text. The budget covers the second sweep.
   * - SR10
     - The product path is called rounded and saturated, but the direction
       needs the exact real parts.
     - medium
     - The lane returns both, the exact real parts for the direction and the
       rounded product; the chase's unit bench compares every result word and
       every unit use with the model.
   * - SR11
     - Several bit-exact details (scale-step lane at offset 6, inputs of the
       magnitudes, roundings of sigma and of the start direction) are only in
       the model.
     - medium
     - The lane of offset 6 is now given. The rest stays defined by the model,
       and the RTL's unit bench compares every result word with it.
   * - SR12
     - The sign of the block shift k and the rounding at the top of its range
       are undefined.
     - low
     - Open in the text; defined by the model.
   * - SR13
     - Some claimed slots of frames 0, 1 and 24 can never be used.
     - low
     - Open. Freeing them gives the program 12 lane steps more in the window,
       which does not change the schedule's length.
   * - SR14
     - Editorial: rotation count, Z-update offsets, the idle case of a B with
       every e zero.
     - low
     - Z-update offsets fixed in the text; the rest open.
