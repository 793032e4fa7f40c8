Verification
============

The top-level testbench (``tb/cbf_tb.sv``) drives the ports of ``cbf`` from a
stimulus file and compares ``out_valid``, ``out_last``, ``out_drop`` and
``out_data`` with an expectation file in every cycle, exactly. Both files are
written by ``tests/gen_cases.py``, which builds each run's input sequence from
a fixed seed and passes it through a cycle-accurate model of the ports
(``model/cbf/protocol.py``). That model is written from Interface alone. It
takes the report contents from the reference model (``cbf.api.report_beats``
and ``cbf.api.LATENCY``), so the bench checks the arithmetic bit for bit
against the reference model and the protocol against Interface.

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
differs from the expectation, or when the simulated time passes the run's
length (the watchdog). A passing run ends with ``BENCH PASS``.

The figures come from the block's own outputs. Each report that ends with
``out_last`` is paired, in order, with the first-beat cycle F of its group, and
its latency is the cycle of the last beat less F, plus one. A run that gives
reports prints ``FIGURE latency_min_cycles`` and ``FIGURE latency_max_cycles``.
The ``workload`` run also prints ``FIGURE interval_cycles``, the largest
spacing between the last beats of consecutive reports. Its groups are exactly
640 cycles apart and every one of them must report.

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

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - stimulus
     - findings
   * - ``workload``
     - 100 groups exactly 640 cycles apart, one for each combination of Nt
       (2 to 8), Nc (1 to min(4, Nt)) and codebook in random order, each
       with its header before it. Rayleigh channels at random scales, random
       data in beats k of Nt or more, one group in five with idle cycles
       inside its window. Gives the figures and the activity for power.
     - DR1
   * - ``angles``
     - For every codebook, channels built from a chosen V so that psi lands at
       0, 45 and 90 degrees and phi just above 0 and just below 2 pi, at
       Nt = 8 and some smaller Nt.
     - DR3
   * - ``protocol``
     - Too-soon groups at 8, 30 and 63 cycles after an accepted one, a group
       at 639 (rejected) and the group right after it (accepted), the eighth
       beat at offset 31, a header inside an accepted and inside a rejected
       group, groups closed by their window, a header at F + 32, each illegal
       header field, reserved bits set in a legal header, the illegal count
       saturating at 15, and 4,100 one-beat groups so that the sequence
       number wraps.
     - DR5, DR6, DR11
   * - ``reset``
     - Reset while idle, a beat in the first cycle after reset, a long reset,
       reset at each of the eight beats of an output burst, reset inside a
       window and while a drop pulse is pending, reset released at each beat
       position of a group in 640-cycle traffic (the next group must be
       accepted), and two-cycle resets at random points of traffic. Beats
       offered during reset must be ignored.
     - DR7
   * - ``channels``
     - All components at -32768, at 32767 and at alternating full scale, the
       zero channel, single small components, rank-1 channels at Nt = 2, 5
       and 8, rank 2 and nearly rank 2 at Nt = 3, equal singular values at
       Nt = 2, 4 and 8, and small and large random channels for every Nt.
     - DR10
   * - ``random``
     - 40,000 cycles of random traffic: groups at random spacing, truncated
       groups, legal and random headers, idle-cycle noise on ``in_data`` and
       ``in_header``, and resets of two to five cycles.
     - DR6, DR7

The wrappers of the single-port macros assert in every run that no read and
write meet in one cycle (DR5). DR2 is covered by the reference model's check
against a double-precision SVD, because a bench that compares the RTL with the
model cannot see a fault that both share.

Rerunning
---------

The files are regenerated with ``make cases`` (``python3 tests/gen_cases.py``),
which must be done whenever the reference model changes. ``make bench`` builds the bench on the RTL
through sign-off and runs every entry. Each run can then be repeated with the
command in its ``.log.cmd`` file beside the run's log in
``build/signoff/cbf/bench``. Sign-off supplies the models of the kit's clock
gate and corrects the kit's fakeram models, which OR a write into the old
word, so a build by hand needs the same two changes.
