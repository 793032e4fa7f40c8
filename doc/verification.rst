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

The port model keeps ``out_data`` at zero in every cycle in which
``out_valid`` is low, the cycle after the first low sample of ``rst_n``
included (Interface, Latency and the output stream, and Reset).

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
     - 57 groups at spacing S: all components at -32768 (Nt = 8 and 4), at
       32767, alternating and random full-scale signs, the zero channel
       (Nt = 8 and 3), single small components, rank 1 at Nt = 2, 5 and 8,
       rank 2 and nearly rank 2 at Nt = 3, a zero first row (all-zero first
       reflector, d1 = 0 for the sweeps), equal singular values at Nt = 2, 4
       and 8, a column of V starting with zero (Nt = 3, Nc = 2) and psi near
       zero (Nt = 3, Nc = 1) at every codebook, one more whose first entry
       of V rounds to zero in Q14, a block-diagonal V (Nt = 4, Nc = 4), a
       nearly zero pair of V entries (Nt = 7, Nc = 4) and a full-scale real
       channel (Nt = 8, Nc = 4), an absent stream (a zero row of V) at every
       codebook, rows e1, e2, e3 and e1 + e4 at Nt = 4 (Nc = 1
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
also holds every report to the accuracy against a double-precision SVD that
Interface (Report format) gives.

.. list-table::
   :header-rows: 1

   * - channels
     - how the report is checked
   * - directed channels of ``channels`` and ``angles``
     - singular values, and each column against its limit
   * - Rayleigh channels of every run
     - singular values of each report, and the RMS column error of all of
       them for each codebook against the limit. The share of indices more
       than one step off is printed but not judged, since it needs the sample
       size of the model's own check.
   * - reports with the not-converged bit
     - not checked, since the accuracy holds for converged reports only

The channels whose V has zero entries (a column of V starting with zero, the
quantizer edges of ``angles``, the zero channel and the channels that V
formation replays zero and small entries on) are judged like the other
directed channels, on their singular values and on every column. The column
error is a distance from the singular subspace, so it needs no unique angles.
The limit is the error of quantizing the exact V with three choices taken
from the report, because the exact V leaves them free:

- an angle that V leaves free (the phi of a zero entry, the psi of a zero
  pair and the phase of a column whose last entry is zero, where entries
  below 2^-14 count as zero) takes the reported index, at the lower end of
  its step, so that it counts with the largest quantization error, and the
  later angles follow from it;
- an exact angle within four units (2^16 a turn) of a quantizer step takes
  the neighbouring index that the report gives, so one step is allowed for
  it;
- the right singular vectors of a repeated singular value are put in the
  order of the reported columns nearest to them.

``python3 tests/gen_cases.py --bad-input`` swaps two rows of every exact V
and writes no file, and the check must then fail. It fails 12 of the 16
directed cases of ``angles``, 36 of the 46 of ``channels`` and the Rayleigh
channels at every codebook.

Results
-------

``signoff run signoff/cbf.toml --only lock,design,bench,coverage,mutants``
on the SVD program (865 slots, S = 888, L = 1,776) passes every run:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - reports
     - result
   * - ``workload``
     - 89,934
     - 100
     - pass, interval 888, latency 1,776 for every report
   * - ``angles``
     - 15,142
     - 16
     - pass
   * - ``protocol``
     - 20,904
     - 13
     - pass
   * - ``reset``
     - 57,070
     - 17
     - pass
   * - ``channels``
     - 51,550
     - 57
     - pass
   * - ``random``
     - 41,894
     - 22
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
0501c66. On commit 7595b22, with the CORDIC's normalization, the same four
survive (CI). None changes anything that a legal input of the block can
reach:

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
       the two contexts at least S / 2 = 444 slots apart, so no such write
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
