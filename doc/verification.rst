Verification
============

The top-level testbench (``tb/cbf_tb.sv``) drives the ports of ``cbf`` from a
stimulus file and compares ``out_valid``, ``out_last``, ``out_drop`` and
``out_data`` with an expectation file in every cycle, exactly. Both files are
written by ``tests/gen_cases.py``, which builds each run's input sequence from
a fixed seed and passes it through a cycle-accurate model of the ports
(``model/cbf/protocol.py``). That model is written from Interface alone. It
takes the report contents, the latency and the minimum spacing from the
reference model (``cbf.api.report_beats``, ``cbf.api.LATENCY`` and
``cbf.api.SPACING``, the last two equal to ``LATENCY`` and ``SPACING`` of
the generated ``cbf_program_pkg``), so the bench checks the arithmetic bit for
bit against the reference model and the protocol against Interface.

Testbench
---------

Cycle n of the files is rising edge n of ``clk``. Inputs for cycle n are
applied at the falling edge before it, and the outputs after edge n are
sampled at the falling edge that follows and compared with the expectation for
cycle n. The period is taken from ``+period_ns`` and the run from ``+test``.
``scan_en`` and ``scan_in`` are held at 0.

Comparison starts at the second edge of the first reset, so nothing is judged
before the reset has acted, which the gate-level runs from random and all-ones
states need. The expectation is held as one zero-filled entry for every
cycle: in Verilator a read of a missing key of an associative array inserts
that key with a default value, which the random start randomizes, and the
gate-level runs then failed on values that no file held. The first eight mismatches are printed with their cycle numbers,
and the run then stops with ``BENCH FAIL``. A run also fails when a file is
missing or malformed, when the number of reports that end with ``out_last``
differs from the expectation, or when the clock runs 64 cycles past the run's
length (the watchdog). The watchdog counts clock edges, because the half
period is rounded to the 1 ps precision and a limit in time would fall
behind the clock on a long run. A passing run ends with ``BENCH PASS``.

The figures are measured at the ports and owe nothing to the model. The bench
follows the groups on the inputs by the rules of Interface (a data beat opens a
group when none is open, and eight beats, the end of the 32-cycle window or a
header beat close it) and notes the first-beat cycle F of each sequence
number, which reset sets back to 0. The first beat of a report carries the
sequence number of its group, and its latency is the cycle of its last beat
less F, plus one. A run that gives reports prints ``FIGURE
latency_min_cycles`` and ``FIGURE latency_max_cycles``. The ``workload`` run
also prints ``FIGURE interval_cycles``, the largest spacing between the last
beats of consecutive reports. Its groups are exactly the minimum spacing apart
(``SPACING`` in ``cbf_program_pkg``) and every one of them must report. The
figures are printed whether or not they meet the specification's targets, and
the bench does not judge them. The F that the bench finds must equal the one
that the expectation file lists for that report, else the run fails.

``scan_out`` is not compared. It is tied low in the RTL, but the stitched
netlist drives it from the chains, and the same bench runs on that netlist.

Expectation files
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``tests/cases/NAME.stim``
     - ``cycles N``, then ``cycle rst_n in_valid in_header in_data`` (hex) for
       cycle 0 and for every cycle in which an input changes. Inputs hold
       their values between lines.
   * - ``tests/cases/NAME.exp``
     - ``cycles N check C sustained S``, then ``report F`` for each report
       that ends with ``out_last`` (F is its group's first-beat cycle, in
       order), then ``cycle out_valid out_last out_drop out_data`` (hex) for
       every cycle from C on in which an output is not zero. All other
       cycles expect zero on every output.

The port model reads Interface as follows where the text leaves a choice:

* an output "at cycle n" is the value that follows edge n, so the drop pulse of
  a group rejected at F is high after edge F + 1 and the report beats follow
  edges F + L - 8 to F + L - 1,
* every header beat closes an open group, legal or not,
* a "group that completes" is an accepted group with eight beats. Only such a
  group becomes the spacing reference, claims a context and takes the
  illegal-header count, and a rejected group with eight beats does neither,
* ``out_data`` is zero in every cycle in which ``out_valid`` is low, the cycle
  after the first low sample of ``rst_n`` included.

Runs
----

Every report of every run comes from the SVD program in the ROM and is
compared bit for bit with the reference model. S below is the minimum spacing
of accepted groups and L the latency, ``SPACING`` and ``LATENCY`` of
``cbf_program_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - stimulus
     - findings
   * - ``workload``
     - 100 groups exactly S apart, one for each combination of Nt (2 to 8),
       Nc (1 to min(4, Nt)) and codebook in random order, each with its header
       before it. Rayleigh channels at random scales, random data in beats k
       of Nt or more, one group in five with idle cycles inside its window.
       Gives the figures and the activity for power.
     - DR1
   * - ``angles``
     - For every codebook, channels built from a chosen V so that psi lands at
       0, 45 and 90 degrees and phi just above 0 and just below 2 pi, at
       Nt = 8 and some smaller Nt (16 groups).
     - DR3
   * - ``protocol``
     - Too-soon groups at 8, 30 and 63 cycles after an accepted one, a group
       at S - 1 (rejected) and the group right after it (accepted), the eighth
       beat at offset 31, a header inside an accepted and inside a rejected
       group, groups closed by their window, a header at F + 32, each illegal
       header field, reserved bits set in a legal header, the illegal count
       saturating at 15, and 4,100 one-beat groups so that the sequence
       number wraps.
     - DR5, DR6, DR11
   * - ``reset``
     - Reset while idle, a beat in the first cycle after reset, a long reset,
       reset at each of the eight beats of an output burst, reset inside a
       window so that the rest of the group arrives truncated after it,
       reset while a drop pulse is pending, reset released at each beat
       position of a group in traffic at spacing S (the next group must be
       accepted), and two-cycle resets at random points of traffic. Beats
       offered during reset must be ignored.
     - DR7
   * - ``channels``
     - 52 groups at spacing S: all components at -32768 (Nt = 8 and 4), at
       32767, alternating and random full-scale signs, the zero channel
       (Nt = 8 and 3), single small components, rank 1 at Nt = 2, 5 and 8,
       rank 2 and nearly rank 2 at Nt = 3, a zero first row (all-zero first
       reflector, d1 = 0 for the sweeps), equal singular values at Nt = 2, 4
       and 8, a column of V starting with zero (Nt = 3, Nc = 2) and psi near
       zero (Nt = 3, Nc = 1) at every codebook, an absent stream (a zero row
       of V) at every codebook, rows e1, e2, e3 and e1 + e4 at Nt = 4 (Nc = 1
       at every codebook and Nc = 4), singular values 1, 0.9 and 0.1 at
       Nt = 3 and 8, a nearly diagonal and a diagonal channel, one channel
       at each Nt from 5 to 8 that the sweeps leave unconverged (status bit
       set, report still at F + L), one channel with random data and then
       zeros beyond Nt, and small and large Rayleigh channels for every Nt.
     - DR10, RV1 to RV4
   * - ``random``
     - About 42,000 cycles of random traffic: groups at random spacing,
       truncated groups, legal and random headers, idle-cycle noise on
       ``in_data`` and ``in_header``, and resets of two to five cycles.
     - DR6, DR7

The unconverged channels are found by the generator among seeded Rayleigh
channels, by the status bit of the model's report. The wrappers of the
single-port macros assert in every run that no read and write meet in one
cycle (DR5). DR2 is covered by the reference model's check against a
double-precision SVD, because a bench that compares the RTL with the model
cannot see a fault that both share.

Accuracy of the cases
---------------------

Since the bench can only show that the RTL equals the model, the generator
also holds every report to the limits of the model's own checks against a
double-precision SVD of the channel that the block receives (the integer
samples, with beats past Nt taken as zero). The singular values of each report
must lie within 0.004 of the largest of the exact ones, on the scale of the
normalized channel (the tolerance of the model's sweep check). Each reported
column, rebuilt from its quantized angles, is measured by its RMS distance
from the right singular vectors that share its singular value (within 1% of
the largest), which needs no phase reference and stays defined for equal and
zero singular values. Its limit is 1.25 times the error of quantizing the
exact V, plus 0.005, as in the model's check.

.. list-table::
   :header-rows: 1

   * - channels
     - how the angles are checked
   * - directed channels of ``channels``
     - each column against the limit
   * - column of V starting with zero
     - psi indices within one step of those of the exact V, since the phi of
       a zero entry has no value and changes the later angles
   * - Rayleigh channels of every run
     - RMS column error of all of them for each codebook against the limit.
       The share of indices more than one step off is printed but not
       judged, since it needs the sample size of the model's own check.
   * - quantizer edges (``angles``)
     - exempt, with their singular values: their angles lie exactly on
       quantizer steps and their V has zero entries, so the standard's angles
       are not unique and the model may quantize along other angles than
       those of the exact V
   * - zero channel
     - exempt: every vector is a right singular vector
   * - reports with the not-converged bit
     - exempt, with their singular values: the sweeps stopped before the end

``python3 tests/gen_cases.py --bad-input`` swaps two rows of every exact V
and writes no file, and the check must then fail. It fails the angles of 34
of the 40 directed cases that are checked and the Rayleigh channels of all
four codebooks. On the files of this release
(``python3 tests/gen_cases.py``) four directed cases fail, and the generator
ends with ``gen_cases: FAIL`` after writing every file. They are faults of the
reference model, which the RTL shares, and they stay in the run.

.. list-table::
   :header-rows: 1

   * - case (``channels``)
     - reported
     - exact or limit
   * - zero first row, Nt = 5, Nc = 4, codebook 3
     - column errors 0.226, 0.143, 0.317, 0.005
     - 0.008, 0.009, 0.010, 0.007
   * - equal singular values, Nt = 4, Nc = 4, codebook 2
     - singular values 4008, 4008, 2834, 2834
     - 4008.5, 4008.5, 4008.5, 4008.4
   * - nearly diagonal (12000, -9000j, 5000 and 2500 + 2500j on the diagonal,
       other entries within 6), Nt = 6, Nc = 4, codebook 3
     - singular values 2999, 2134, 1244, 844, column errors 0.005, 0.005,
       0.018, 0.018
     - 2999.0, 2250.5, 1249.0, 883.2, limits 0.011, 0.011, 0.010, 0.010
   * - diagonal 12000, 9000, 5000, 2500 with 6 + 3j at row 3, column 1,
       Nt = 4, Nc = 4, codebook 3
     - singular values 3000, 1590, 884, 625
     - 3000.0, 2250.0, 1250.0, 625.0

In the second and the last case two singular values come out at 1 / sqrt(2)
of the exact ones.

Results
-------

``signoff run signoff/cbf.toml --only lock,design,bench,coverage,mutants``
on the SVD program (892 slots, S = 914, L = 1,830) passes every run:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - reports
     - result
   * - ``workload``
     - 92,562
     - 100
     - pass, interval 914, latency 1,830 for every report
   * - ``angles``
     - 15,586
     - 16
     - pass
   * - ``protocol``
     - 21,270
     - 13
     - pass
   * - ``reset``
     - 58,496
     - 15
     - pass
   * - ``channels``
     - 49,404
     - 53
     - pass
   * - ``random``
     - 42,559
     - 21
     - pass

The six runs take about 4 s of simulation together. Coverage is 98.0% of lines
and 97.7% of branches. The figures miss the specification's targets (one
subcarrier per 640 cycles, L at most 1,320), which the bench reports and
does not judge.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On
commit 0501c66 the bench catches 28 of the 30 and 18 of the 20 (three were
proved equivalent and replaced, one set aside by sign-off). The draw follows
the design: on commit 6373d40 it also drew a predicate-bit mutant of the
scalar file, which survived and is argued below with the four survivors of
0501c66. None changes anything that a legal input of the block can reach:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - scalar file, context 0: predicate 6 stuck at 1 unless predicate port 1
       writes it (6373d40 only)
     - the SVD program allocates predicates 1 to 5 only (``model/cbf/isa.py``
       places 207 predicate values there), so predicate 6 is never written
       or read
   * - lane 1, the control pipeline's clock gate: test enable stuck at 1
     - the gate then never closes, but the gates close only while both
       contexts are idle, when the valid, write and destination inputs of
       those registers do not change, so they hold either way. The lane's
       unit bench (``make units``, in CI) drives those inputs for 32 cycles
       with the gates closed and checks that the outputs hold; it fails on
       this mutant
   * - z update of the sweep sequencer (``cbf_chase.sv``), bit 3 of lane 1's
       upper half stuck at 0 in the multiplexer of column 0
     - that input is selected only when column 0 is the second column of a
       rotation, which needs a rotation index of 3, and the index is at most
       2
   * - register-file bank 0, word 26: the write enable and context match of
       one port stuck at 1
     - bank 0 then also takes context 1's writes to word 26, at program slots
       68 to 335. Word 26 is last read at slot 426, and the spacing rule puts
       the two contexts at least S / 2 = 457 slots apart, so no such write
       meets a live value
   * - sequencer drain (``cbf_sequencer.sv``): the count that keeps the
       clock gates open after the last slot is never loaded
     - the gates then close at the last slot, and the write-backs they stop
       are past the end of the program, where nothing reads them

Of the six survivors of the first engine, the drain and the register-file
write enable recur in the same expressions. The other four are not in this
draw.

Rerunning
---------

The files are regenerated with ``make cases`` (``python3 tests/gen_cases.py``),
which must be done whenever the reference model changes. ``make bench`` builds the bench on the RTL
through sign-off and runs every entry. Each run can then be repeated with the
command in its ``.log.cmd`` file beside the run's log in
``build/signoff/cbf/bench``. Sign-off supplies the models of the kit's clock
gate and corrects the kit's fakeram models, which OR a write into the old
word, so a build by hand needs the same two changes.
