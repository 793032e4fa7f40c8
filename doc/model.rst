Reference model
===============

The reference model is the engine's program together with the tools that turn it into the microcode ROM and
run it. A program is written as an operation graph (``model/cbf/program.py`` for the SVD,
``model/cbf/exercise.py`` for the unit exercise). The assembler in ``model/cbf/isa.py`` schedules the graph into
slots, allocates register-file words, scalars, predicates and macro words, encodes the microwords and checks
the result against the rules of the engine specification. The simulator in ``model/cbf/sim.py`` executes the
microwords slot by slot on a batch of channels with the arithmetic of ``model/cbf/units.py``, and hands B to the
sweep sequencer's model (``model/cbf/chase.py``) at the hand-over slot. ``model/cbf/api.py`` turns the results
into report beats for the testbench cases.

This page describes the program of the second engine, in which the QR sweeps run in the sweep sequencer's
hardware bulge chase and the microcode keeps the load, the bidiagonalization, the columns of Q_R [I; 0], the
sort, V and the angles.

Programs and the ROM
--------------------

``model/cbf/rom.py`` names the program that the ROM holds (``ROM_PROGRAM``) and the latency L of the block.
``python3 model/assemble.py`` assembles that program into ``rtl/cbf_program.sv`` and
``rtl/cbf_program_pkg.sv``, and ``api.py`` runs the same assembly, so the expectations of
``python3 tests/gen_cases.py`` always follow the ROM.

.. list-table::
   :header-rows: 1

   * - program
     - slots at CONTEXTS = 2
     - use
   * - ``svd``
     - 865
     - in the ROM; the bidiagonalization, the hand-over, V and the angles, at L = 1,776 (see State of the SVD
       program)
   * - ``exercise``
     - 815
     - unit test of every field, mode and operand source against a scalar interpreter

The SVD program does not meet the latency limit. For a program that misses the gate the plan asks for the smallest
latency at which its reports stay in their window, and the ROM holds it at that latency (Interface, Latency and
the output stream).

Hand-over to the sweep sequencer
--------------------------------

One microword field (``chase``, one bit) hands B to the sequencer. In the slot of the hand-over S the sequencer
reads the four words (d1, e1), (d2, e2), (d3, e3), (d4, 0) from S0 to S3 (real parts, on the scale of the
normalized channel). It then owns the lane and reciprocal-square-root slots S + o for the offsets o of
``chase.CLAIMS``, whatever the data, and in the slot before S + ``chase.WINDOW`` it writes its twelve result words:
the singular values as two words, Z as eight words of row pairs (z[2p][k], z[2p+1][k]), the scale word (16384,
14 + shift) that takes the singular values back to the channel, and the converged flag. Each result word goes to a
place that the assembler chooses among the words free in that slot, the words of Z and the flag in scalars and
the others in the register file or in scalars. ``rtl/cbf_program_pkg.sv`` gives these places (``RESULT_PLACES``,
as lane operand addresses) and the hand-over slot.

A chase step is a product on a path of the lane that leaves the context's accumulator alone, so a microcode chain
may step over claimed slots of its lane. The assembler lets a chain skip up to ten claimed slots in a row between
two of its steps, and never issues a microcode operation in a claimed slot.

Assembler rules
---------------

Besides the rules of the engine specification (Visibility and latency), the assembler refuses a program that

* reads a register, predicate or macro word before an unconditional write to it is visible, since a write
  suppressed by its predicate leaves the value of an earlier subcarrier in place,
* builds a predicated write of a new value rather than an update of an existing one,
* issues a report operation outside the report window, which keeps the report writes within the 320 cycles before
  F + L - 8 that the interface specification (Shared resources) allows,
* has more than one hand-over, uses a unit in a slot that the sequencer claims, or writes a result place so that
  its write lands with or after the sequencer's.

A macro read may follow the write of its word in the next slot.

The scheduler places operations greedily by the length of the latency chain below them, and the hand-over's
latency is the window. A program with a hand-over is first scheduled without the sequencer's claims, which gives
the earliest hand-over slot, and then again with the claims reserved from that slot on, at up to eight later
slots until the hand-over's inputs are ready in time. With 16 scalars a greedy schedule can fill every scalar
with values whose readers each need one more, and whether it does depends on how far ahead of the oldest
unscheduled operation it may look and how many scalars it keeps for that operation, so the program is scheduled
at seven such settings (``isa.SETTINGS``) and the shortest schedule is kept. When nothing has been placed for six
slots the look-ahead and the reserve give way, since the oldest work may wait for scalars that only younger work
frees.

Arithmetic conventions
----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - channel, bidiagonal entries, singular values
     - integers on the scale of the normalized channel
   * - unit vectors, rotations, phases, Z, V
     - Q14, so that 1.0 is the exact word 16384
   * - sums of squared magnitudes
     - 32-bit words from a lane in wide mode
   * - reciprocal square root words
     - (m, s) as the unit returns them, used in scale mode

A norm is one lane chain of squared magnitudes in wide mode followed by one reciprocal square root in wide mode.
The norm itself, where a value needs it, comes from the reciprocal square root of the mantissa m, which is 1 / m
with exponent 14, and a scale-mode product that restores the exponent. A zero vector gives the word (0, 0) and a
zero norm. Every product of a chain is exact in the 40-bit accumulator and each chain is rounded once.

Algorithm
---------

Bidiagonalization follows the order R1, L1, R2, L2, R3, P4, R4, which keeps every phase on the left, so the
right transforms of the reduction are exactly the four reflectors R1 to R4 and V = Q_R [I; 0] Z. The LQ form (R1
to R4 first, then the 4x4 reduction of L) was counted against it: it saves the left rotations on the long rows
(about 54 lane steps) but adds the right reflectors of the 4x4 reduction and their product with Z or Q_R [I; 0]
(about 110), so the interleaved order is the cheaper one. A right reflector maps its row x to (rho, 0, ...) with
rho real. It is the Hermitian reflector together with a phase on its first column, so for a row z below
z'_0 = z . x^H / rho and z'_j = z_j - xhat_j (z'_0 + conj(e) z_0) / (1 + |alpha| / rho), where xhat = x / rho
and e is the phase of the pivot alpha. The left transforms are rotations of row pairs from the bottom up, each
the unitary [[conj g0, conj g1], [-g1, g0]] of the unit pair g. P4 multiplies row 4 by the conjugate phase of its
column-3 entry.

The columns of Q_R [I; 0] (column k is R1 ... Rk e_k) are formed in the lane slots that the chase leaves free
and stored in the vector-matrix macro, two rows a word. At the return the singular values are scaled back to the
channel by one scale-mode product a word, and a sorting network of compares and selects orders them and swaps the
columns of Z alike, all on the ALUs. The columns of Z wait in the Householder-vector macro.

Each column of V = Q_R [I; 0] Z is formed when the angle stage needs it, and the row phases and rotations of
the earlier columns, kept in the vector-matrix macro, are replayed on it. The phase reference is the row Nt - 1
of the column, chosen with CFG predicates. The psi angle of row l comes from a CORDIC vectoring of (norm of rows
i to l - 1, |entry l|). These norms are the prefix sums of one wide chain over the column, each turned into a
norm by two reciprocal square roots and scaled by the CORDIC gain as the entry magnitudes are, so all vectorings
of a column can start together. The raw angles, the reference and the psi words of each column wait in the
Householder-vector macro. The report section loads them, forms phi as A_l - A_ref and appends phi and psi in the
order of the standard, then writes the header and the singular values and pads the last beats.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - psi near zero
     - the CORDIC of (x, 0) can give a small negative angle, which the quantizer maps to index 0
   * - column starting with zero
     - the rotation of (0, y) is (0, 1), so the pivot row value moves down unchanged as the standard requires
   * - zero pair
     - the CORDIC gives angle 0 and magnitude 0, so psi is 0, which is the identity rotation (unit word 1.0)
       that is replayed
   * - small entry or pair
     - the CORDIC shifts its input to full scale first, so an entry or a pair of a few units, such as (0, 1),
       gets the angle of the unit word that is replayed with the precision of a full-scale input
   * - zero entry
     - the CORDIC gives angle 0, the phase of the unit word 1.0 that is replayed for it, so phi is 0 - A_ref,
       which is the phase turned on that row of the later columns. Any phi would reconstruct the column of the
       zero entry itself, but not the later columns. A zero reference entry gives A_ref = 0.
   * - beats k >= Nt
     - ``api.py`` zeroes them before the exponent is found
   * - zero norm, zero pivot
     - the reciprocal square root word is (0, 0); unit words and rotations keep their default 1.0
   * - zero channel
     - reflectors of zero rows leave the matrix unchanged; the sequencer returns zero singular values

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result of this release
   * - ``python3 model/test_isa.py``
     - pass; 15 bad programs refused (among them a lane in a claimed slot, a write landing with the sequencer's
       result and two hand-overs), 3 boundary programs accepted, a hand-over whose twelve result words equal
       ``chase.run``, and the exercise program equal to a scalar interpreter of the engine specification on 64
       channels
   * - ``python3 model/check_liveness.py``
     - pass; the SVD program holds at most 32 register-file words and 16 scalars
   * - ``python3 model/check_schedule.py``
     - fails; 865 slots at CONTEXTS = 2 (849 after the load against 607), and 883 at 3
   * - ``python3 model/check_svd.py``
     - pass in all 28 rows (400 channels each); at codebook 3 at most 1.8% of the indices are more than one step
       off (Nt = 7, limit 2%)
   * - ``python3 model/check_svd.py --formula first-plan``
     - fails, which shows that the check catches the missing right-side phase
   * - ``python3 model/check_cases.py``
     - pass; a column of V that starts with zero (Nt = 3, Nc = 2), an absent stream, psi near zero, the channel
       with rows e1, e2, e3, e1 + e4 (first right singular vector (0.85, 0, 0, 0.53)), random beats beyond Nt,
       the zero channel, rank 1, all components at -32768, equal singular values, a zero first row at Nt = 4, 5
       and 8, equal singular values from DFT rows, a diagonal channel with one coupling of 6 + 3j and 16 nearly
       diagonal channels; 44 lane chains of the
       program step over chase slots and none is broken; fails with ``--bad-input``, which also lets the chase
       load the accumulators (44 writes from broken chains)

State of the SVD program
------------------------

The program is correct in the simulator but misses the gate of 607 slots after the load. The figures below are
those of ``python3 model/check_schedule.py --scalars 64``, with the chase of ``model/cbf/chase.py`` (window of 254
slots, 354 lane and 200 reciprocal-square-root slots claimed). The critical path is the longest chain of unit
latencies from the end of the load, and the targets are those of the plan.

.. list-table::
   :header-rows: 1

   * - phase (CONTEXTS = 2)
     - ends at slot
     - lane steps
     - ALU operations
     - slots on the critical path
     - target slots
     - target lane steps
   * - bidiagonalization
     - 197
     - 325
     - 49
     - 106
     - 130
     - 250
   * - hand-over and columns of Q_R [I; 0]
     - 436
     - 140
     - 4
     - 255
     -
     - 140
   * - sort and scaling back
     - 482
     - 2
     - 49
     - 8
     - 250 with the sweeps
     -
   * - V formation and angles
     - 856
     - 458
     - 380
     - 141
     - 200
     - 400
   * - header, singular values and padding
     - 865
     - 0
     - 1
     - 9
     - 10
     - 0
   * - total after the load
     - 849
     - 925
     - 483
     - 519
     - 590
     - 1,110

The lanes rule out the gate for this program. Between the load and the hand-over, and after the return, the lanes
are the microcode's alone, and the window of 254 slots leaves them 607 - 254 = 353 slots, or 706 lane steps. The
bidiagonalization needs 325 of them and V and the angles 458, so the lane steps outside the window alone need 663
slots, against 623. Inside the window the chase leaves 154 lane slots, and the columns of Q_R [I; 0] take 140 of
them; no other work is ready before the return. The critical path (519 slots) fits, and the ALUs (483 operations
against 1,214) do not bind.

The scalars cost the rest. The schedule is 865 slots where the lanes allow 663, because with 16 scalars the
scheduler may look only a little ahead of program order and still leave a scalar for the oldest work: with longer
look-ahead it fills every scalar with values whose readers each need another one. With 32 scalars and predicates
the same program takes 826 slots, and with 64 it takes 751.

The prefix-sum angle stage (each later column takes w'_l = c_l conj(e_l) w_l - s_l T_(l-1) with T_m the prefix
inner product over the norm of rows i to m, and T_i = conj(e_i) w_i, the pivot-row entry carried whole) has
independent rows but saves only about 40 lane steps against the serial replay, because its coefficients (a phase,
a rotation and a product for every row) cost nearly what the replay saves. Its graph could not be scheduled with
16 scalars, and it is not in the program. Choosing the reference row by selects among the CORDIC words of the
column instead of predicated lane copies saves 29 lane steps, but the CORDIC words then wait in scalars for the
reference and the schedule grows to 942 slots, so the program keeps the copies.

At CONTEXTS = 3 the same program takes 883 slots (L = 2,695 cycles) against 415, with the lanes of a context giving
444 steps after the chase's claims against 925 needed, so three contexts stay out of reach (design review DR8).
The chase's window and claims are taken unchanged in slots at three contexts.

Microcode ROM
-------------

``python3 model/assemble.py`` counts the ROM of the program that it writes. Narrowed to the sub-fields that the SVD
program drives, each as wide as the largest value it uses, the microword has 186 bits instead of 219 (the
reciprocal square root, CORDIC, ALU and macro fields lose their predicate selects and the macro addresses their top
bits), so the ROM of the 865-word program is 160,890 bits. With a table of the distinct values of each unit's
field and an index in the word it is 103,311 bits. Synthesis keeps only the driven bits, and the ROM takes about
7,600 cells, most of the sequencer's 8,489 at the first synthesis of the second engine (Floorplan, Cell count).

The first engine
----------------

On the first engine, whose 218-bit microword also ran the six QR sweeps, the SVD program took 1,185 slots at
CONTEXTS = 2 (critical path 655 slots, of which the sweeps took 405; 1,442 lane steps and 1,216 ALU operations
against 1,214 of each), as ``python3 model/check_schedule.py`` gave it before the sweeps left the microcode.
