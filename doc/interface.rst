Interface
=========

The block has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every input is sampled on the rising edge of ``clk`` and every
output changes only after a rising edge. Cycle numbers in this document count
rising edges. A beat "at cycle n" is one that is sampled at edge n. An
output at cycle n is the value that follows edge n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 960 MHz in the functional mode and 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a beat in this cycle
   * - ``in_header``
     - in
     - 1
     - the beat is a header beat (read only with ``in_valid``)
   * - ``in_data``
     - in
     - 128
     - beat payload
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a report beat in this cycle
   * - ``out_last``
     - out
     - 1
     - the beat is the eighth beat of its report
   * - ``out_drop``
     - out
     - 1
     - one pulse for each dropped group
   * - ``out_data``
     - out
     - 64
     - report beat payload
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in the functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (tied low in the RTL, driven by the chains after
       stitching)

There is no back-pressure on either side. The estimator must keep the spacing
rule below, and the packer must accept a beat in every cycle in which
``out_valid`` is high.

Every input is registered in the first row of flops at the west edge, and
every output is driven straight from a flop at the east edge.

Input beats
-----------

A data beat (``in_valid`` high, ``in_header`` low) carries one transmit column
of the channel estimate H, four complex samples of 16-bit two's complement.

.. list-table::
   :header-rows: 1

   * - bits of ``in_data``
     - content
   * - ``[32*r+15 : 32*r]``
     - real part of H[r][k], receive chain r = 0 to 3
   * - ``[32*r+31 : 32*r+16]``
     - imaginary part of H[r][k]

The k-th data beat of a group (k = 0 to 7) is column k of H. Beats with
k of Nt or more are accepted and counted like the others, but their samples
are ignored and replaced by zero before the exponent is found and before the
beat is written to the delay buffer. The estimator may leave any value there.

A header beat (``in_valid`` and ``in_header`` high) carries the configuration.

.. list-table::
   :header-rows: 1

   * - bits of ``in_data``
     - field
     - legal values
   * - ``[3:0]``
     - Nt, transmit streams
     - 2 to 8
   * - ``[6:4]``
     - Nc, reported columns
     - 1 to min(4, Nt)
   * - ``[10:8]``
     - codebook
     - 0 to 3, see below
   * - ``[23:16]``
     - sounding tag
     - any
   * - all other bits
     - reserved
     - ignored

.. list-table::
   :header-rows: 1

   * - codebook
     - bpsi
     - bphi
   * - 0
     - 2
     - 4
   * - 1
     - 4
     - 6
   * - 2
     - 5
     - 7
   * - 3
     - 7
     - 9

A legal header replaces the whole configuration. It takes effect for groups
that open after it, and every group keeps the configuration that was in force
at its first beat. A header with any illegal field leaves the configuration
unchanged. It increments the illegal-header count, which saturates at 15. The
count is copied into the context of the next group that completes, at its
eighth beat, and cleared there, so it is reported by that group's report. After reset the configuration is
Nt = 8, Nc = 4, codebook 3 and tag 0, and the illegal-header count is 0.

Groups and the drop rule
------------------------

Data beats are grouped in eights. A group opens at a data beat when no group
is open. The beat at which it opens is its first beat, at cycle F. The group
closes

* after its eighth beat, which makes it complete if it was accepted,
* at cycle F + 32 if it has fewer than eight beats by then (its window is
  cycles F to F + 31), or
* at a header beat, legal or not, which belongs to no group.

A data beat at cycle F + 32 or later, or after a header, opens the next group.
Idle cycles inside a window are allowed.

Every group takes the next sequence number, a 12-bit count that starts at 0
after reset and wraps.

A group is accepted at its first beat when no group has completed since reset,
or when F is at least the spacing after the first beat of the last group that
completed. The spacing is 888 cycles in this release (``SPACING`` of the
program package). It is the larger of 1280 / CONTEXTS and the smallest
distance at which a context is free again after its program's last slot and
write-back, so it follows the program's length; at the 865 slots of the SVD
program a context is busy until about F + 1,776. A group that does not complete never becomes the
reference, so a truncated group cannot cause the next group to be rejected.

A group is dropped when it is rejected at its first beat or when it closes
incomplete. A dropped group

* writes none of its beats where any later step reads them,
* claims no context,
* gives exactly one ``out_drop`` pulse, and
* still uses its sequence number, so the packer sees a gap in the sequence
  numbers of the reports.

``out_drop`` is high for one cycle for each dropped group. For a rejected
group the pulse is at cycle F + 1. For a group that closes incomplete it is in
the cycle after the one in which it closes. Two pulses never fall in one cycle.
A group that closes incomplete was accepted, so a group that opens right after
it is judged against the same reference and is accepted too. A drop
pulse is not ordered against the report beats, and may be high in a cycle in
which ``out_valid`` is high. The packer identifies the dropped group by the
gap in sequence numbers.

Each complete group takes the next context in turn (context 0, then 1, then
0). A context is free again CONTEXTS spacings after its group's first beat, so
the spacing rule ensures that a complete group always finds its context free.

Latency and the output stream
-----------------------------

A complete group with its first beat at cycle F gives its report on eight
consecutive cycles, at cycles F + L - 8 to F + L - 1, whatever the data, the
configuration or the spacing. L is 1,776 cycles in this release, the smallest
at which the SVD program's last report write lands a cycle before the output
reads it. The latency figure of the bench is (cycle of the last report beat) -
F + 1, which equals L.

During a report beat ``out_valid`` is high, and ``out_last`` is high at the
eighth beat only. Between reports ``out_valid`` and ``out_last`` are low and
``out_data`` is zero. Reports leave in the order of their first beats, and two
reports never overlap, because their groups' first beats are at least one
spacing apart.

Report format
-------------

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - ``[11:0]``
     - sequence number of the group
   * - 0
     - ``[19:12]``
     - sounding tag
   * - 0
     - ``[23:20]``
     - Nt
   * - 0
     - ``[26:24]``
     - Nc
   * - 0
     - ``[28:27]``
     - codebook
   * - 0
     - ``[32:29]``
     - exponent e (see below)
   * - 0
     - ``[33]``
     - not converged: the sweep budget ended before every off-diagonal entry
       had been deflated
   * - 0
     - ``[37:34]``
     - illegal headers since the previous complete group (saturates at 15)
   * - 0
     - ``[63:38]``
     - zero
   * - 1
     - ``[16*i+15 : 16*i]``
     - singular value i + 1 (i = 0 to 3), unsigned, in descending order, on
       the scale of the normalized channel. Values past min(4, Nt) are zero.
   * - 2 to 7
     - all
     - the angle stream, bit 0 of the stream at bit 0 of beat 2, then zero
       padding

The exponent e is the number of leading sign bits, less one, that all 64
components of the group share (15 for an all-zero channel). The normalized
channel is H times 2^(e - 3). Where e is below 3 the components are shifted
right with rounding half up.

The angle stream holds, for each column i = 1 to min(Nc, Nt - 1) in turn, the
phi indices phi(i,i) to phi(Nt-1,i) of bphi bits, then the psi indices
psi(i+1,i) to psi(Nt,i) of bpsi bits, in the order of the IEEE 802.11
Compressed Beamforming Report, each field least significant bit first. The
largest stream (Nt = 8, Nc = 4, codebook 3) is 352 bits, within the 384 bits of
beats 2 to 7.

A report whose not-converged bit is clear meets the limits below against a
double-precision SVD of the normalized channel, taken as the first Nt columns
of H times 2^(e - 3) without rounding. Each of the Nc reported columns is
rebuilt from its indices at the reconstruction points (Angle quantization).
The error of column k is the RMS value over its Nt rows of its component
outside the span of the right singular vectors that share singular value k,
that is, whose singular values differ from it by at most 0.01 times the
largest. Its reference error is the same measure for column k rebuilt from the
indices of the exact V, in which the angles that V leaves free and the angles
on a quantizer step take the reported indices (Verification, Accuracy of the
cases).

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - quantity
     - limit
     - where it holds
   * - singular values 1 to min(4, Nt)
     - within 0.004 times the largest exact singular value
     - in every report
   * - column error
     - 1.25 times the reference error, plus 0.005
     - for each column of the directed channels (Verification, Runs), and
       for Rayleigh channels as the RMS over all their columns at one
       codebook against the RMS of their reference errors

Angle quantization
------------------

Angles leave the CORDIC as binary angles A of 16 bits, 2^16 units a turn.

* phi index: A >> (16 - bphi), taken as unsigned.
* psi index: A is taken as signed. A negative A gives 0. Otherwise the index
  is min(A >> (14 - bpsi), 2^bpsi - 1), since psi spans a quarter turn and
  the value at exactly pi/2 must not wrap to 0.

These indices select the reconstruction points of the standard, which lie at
the middle of each step, so truncation gives the nearest point.

Reset
-----

``rst_n`` is registered once, in parallel copies, and the copies reset the
logic of the block one cycle later. A reset of at least two cycles (``rst_n``
sampled low at two consecutive edges) brings the block to the state below from
any start state. A shorter pulse is not supported.

.. list-table::
   :header-rows: 1

   * - cycle (first low sample at cycle 0)
     - behaviour
   * - 0
     - the beat at this edge, if any, is ignored. ``out_valid``,
       ``out_last`` and ``out_drop`` are low and ``out_data`` is zero after
       this edge
   * - 1
     - all control state is cleared at this edge, clock gates are held open
       so that the registers behind them are cleared too
   * - first edge with ``rst_n`` high
     - a beat at this edge is accepted as the first beat after reset

While ``rst_n`` is low no beat is accepted and no output beat leaves. Reset
discards every context, every pending report and drop pulse, and an open
group, and it restores the default configuration, the sequence number 0 and
the spacing reference. A report that is cut by reset ends without
``out_last``. The packer shares the reset and must discard a report that has
not ended with ``out_last``. No state of the block relies on the contents of
its memories after reset.

Shared resources
----------------

Each resource that two requests can meet on is listed with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - resource
     - outcome
   * - delay buffer (single port)
     - Capture writes the beats of accepted groups at cycles F + 1 to
       F + 32. The normalizer reads a complete group every fourth cycle from its
       start S (F + 34 or F + 35) to S + 28, at most F + 63. The next group that can write is accepted at least one spacing
       after F, and a rejected group writes nothing, so a read and a write
       never meet. A group accepted but truncated writes into the slot that
       the next complete group will overwrite before it is read.
   * - report buffer (single port)
     - A context writes its report at fixed offsets from its start, all
       within 320 cycles before F + L - 8. The output reads a report at
       F + L - 9 to F + L - 2. Two groups that complete are at least one
       spacing apart, and the spacing is at least 320 cycles plus the eight
       read cycles, so a write and a read never meet.
   * - register-file write ports
     - The normalizer owns both write ports of a context's bank in the
       context's slots during load. The program issues no register-file write
       there. Elsewhere the two lanes own one port each.
   * - contexts
     - A complete group takes the next context in turn. The spacing rule
       ensures that it is free. A group claims its context at its eighth
       beat, and a dropped group claims none.
   * - illegal-header count
     - Only one beat arrives in a cycle, so a header and the eighth beat that
       copies the count never meet.
