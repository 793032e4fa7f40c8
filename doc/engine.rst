Engine
======

The engine runs one fixed program for every subcarrier. The program is a
sequence of wide microwords, one for each slot of a context, held in a ROM
that the reference model's assembler writes (``rtl/cbf_program.sv``). Its
timing never depends on the data. Decisions that depend on the data, such as
the sort and the zero cases, are made by predicates that select values or
suppress writes, never by branches. The QR sweeps run in the sweep sequencer's
hardware bulge chase (Sweep sequencer), which the program starts at one fixed
slot and whose results it reads at another.

Slots and contexts
------------------

A free-running phase counter gives each cycle to one context: cycle n belongs
to context (n mod CONTEXTS). All shared units (the lanes, the reciprocal
square root, the CORDIC, the register-file ports) work for the context that
owns the cycle in which an operation issues. A slot is one cycle owned by a
context, so at CONTEXTS = 2 consecutive slots of a context are two cycles
apart.

A context starts at the first cycle owned by it at or after F + 34, where F is
the cycle of its group's first beat. That is slot 0. The program counter then
counts slots from 0 to P - 1, and the context is idle again after slot P - 1.

Storage of a context
--------------------

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - read by
     - written by
   * - register-file bank
     - 32 words
     - lane operand ports
     - normalizer, lane 0 (write port 0), lane 1 (write port 1)
   * - scalar registers S0 to S15
     - 16 words
     - lanes, reciprocal square root, CORDIC, ALUs, memory writes, report
     - every unit
   * - predicates P0 to P7
     - 8 bits
     - ALUs, every predicated write, report
     - ALUs (P0 is always 1 and is never written)
   * - lane accumulators
     - two of 40 bits a part
     - lanes
     - lanes
   * - Householder-vector macro
     - 128 words of 64 bits
     - memory field ``mh``
     - memory field ``mh``
   * - vector-matrix macro
     - 128 words of 64 bits
     - memory field ``mv``
     - memory field ``mv``

A word is 32 bits, a complex value with the real part in bits 15 to 0 and the
imaginary part in bits 31 to 16, both signed. A macro word holds two words,
the first in bits 31 to 0.

The constant table C0 to C15 is part of the program and is the same for every
context.

Copies of the context select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register that holds the owner of the cycle selects the context of every
register-file and scalar-file read, and the normalizer's load flag selects
each register-file write port between the load and the lanes. One flop each
drove these selects across both files, and they were the two worst setup
paths of the first routed layout (run 06). The sequencer and the normalizer
therefore keep copies that take the same next state, reset included, each in
an instance of its own (``cbf_copy_register``) so that synthesis does not
merge them:

* the owner, one-hot, for each of the four register-file read ports;
* the owner, binary, for each quarter (four registers) of the scalar file;
* the load flag, three for each register-file write port (its controls, and
  the low and the high half of its data).
* the register-file read address of each of the four read ports, beside the
  microword's own field, since the microword register sits with the sequencer
  and its address bits crossed the die to the register file (run 10: about
  90 ps on the worst routed paths of run 07).

Two more pipelines keep their twins apart in the same way: the rounding shift
of each lane, registered once for the real and once for the imaginary part,
and the two-stage context of each macro read port. Each lane's round stage also
keeps four copies of its product-path select and of its context select, one
for each half of each part of the 40-bit result, since one flop each drove 80
multiplexer bits through three buffers (about 120 ps at the first synthesis
of the second engine). Synthesis merges equal
registers of one module, and a merged register has no partner when sign-off
compares the final netlist with the RTL, so the words that it feeds cannot be
proved.

Assertions in the sequencer and the normalizer hold every copy equal to its
register in every cycle once reset has acted; every bench run executes them.

Operand addresses
-----------------

.. list-table::
   :header-rows: 1

   * - field width
     - address
     - operand
   * - 6 bits (lane a, lane b, lane dst)
     - 0 to 31
     - register-file word of the context
   * -
     - 32 to 47
     - S0 to S15
   * -
     - 48 to 63
     - C0 to C15 (as a destination: no write)
   * - 5 bits (reciprocal square root, CORDIC, ALU sources)
     - 0 to 15
     - S0 to S15
   * -
     - 16 to 31
     - C0 to C15
   * - 4 bits (all other destinations and sources)
     - 0 to 15
     - S0 to S15

After reset and at slot 0 the register-file bank holds the normalized channel
in word 4k + r (H[r][k]), the scalar registers and predicates P1 to P7 are
undefined, and the accumulators are undefined. The program reads nothing that
it has not written.

Visibility and latency
----------------------

An operation issued in slot t reads its sources as they stand at slot t, and
its result is visible to operations issued in slot t + latency and later.

.. list-table::
   :header-rows: 1

   * - unit
     - latency in slots
     - cycles at CONTEXTS = 2
   * - ALU (two a slot)
     - 1
     - 2
   * - lane (two a slot)
     - 2
     - 4
   * - memory read
     - 2
     - 4
   * - reciprocal square root
     - 3
     - 6
   * - CORDIC
     - 6
     - 12

The assembler rejects a program that reads a destination in the slots between
the issue of a write to it and its visibility, or in which two writes to one
destination become visible in the same slot. The hardware may therefore land
each write at any cycle inside that window.

Predicated writes
-----------------

Every field that writes has a 4-bit predicate select ``pr``: bit 3 inverts
and bits 2 to 0 name the predicate. The write happens when P[pr[2:0]] xor
pr[3] is 1, with the predicate read at issue. A suppressed write leaves its
destination unchanged. A lane whose write is suppressed still updates its
accumulator.

Lane operation
--------------

Each lane takes operand a from read port 2k and operand b from port 2k + 1.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``en``
     - 1
     - issue an operation
   * - ``acc``
     - 1
     - 0: the accumulator starts from zero; 1: it adds to its value
   * - ``wr``
     - 1
     - round and write the accumulator after this product is added
   * - ``a``, ``b``
     - 6 each
     - operand addresses
   * - ``ca``, ``cb``
     - 1 each
     - conjugate a, conjugate b
   * - ``neg``
     - 1
     - subtract the product
   * - ``bm``
     - 2
     - 0: complex b; 1: unit, the product is a times 2^15 exactly; 2: scale,
       b is a reciprocal square root word (m, s), the product is a times m and
       s is added to the shift; 3: wide, as 0 but the result is the real part
       alone as a 32-bit word (below)
   * - ``sh``
     - 5
     - right shift of the result
   * - ``dst``
     - 6
     - destination address
   * - ``pr``
     - 4
     - write predicate

The arithmetic is exact on integers. With a' and b' the conjugated operands,
the product p = a' times b' has parts of up to 33 bits, and p is negated when
``neg`` is set. The accumulator is 40 bits for each part and wraps. The result
of each part is

  shift = sh + (s if bm = 2), clamped to 0 to 39

  r = (acc + 2^(shift - 1)) >> shift for a shift above 0, else acc

  result = r saturated to -32768 to 32767

where >> is an arithmetic shift, so the rounding is half up. In wide mode the
word written is the real part's r saturated to -2^31 to 2^31 - 1, all 32 bits
of it, and the imaginary part is dropped. It carries a sum of squared
magnitudes to the reciprocal square root without losing its low bits.

Reciprocal square root
----------------------

Fields ``en``, ``wide``, ``src`` (5 bits), ``dst`` (4 bits), ``pr``. For an
input word z:

1. M = re^2 + im^2, an integer of up to 31 bits, or with ``wide`` set the
   word itself taken as an unsigned 32-bit integer. If M = 0 the result is
   (0, 0).
2. s = floor(log4 M), that is (bit length of M - 1) >> 1.
3. N = M << (30 - 2s), which lies in [2^30, 2^32), since s is at most 15.
4. i = N >> 26, an index from 16 to 63, and r0 = T[i] with
   T[i] = min(32767, floor(131072 / sqrt(i + 0.5) + 0.5)).
5. q = (r0 * r0) >> 15, n = N >> 16, t = (n * q) >> 14, h = 98304 - t.
6. m = (r0 * h) >> 16, clamped to 0 to 32767.

The result word is (m, s): m in the real part and s in the imaginary part.
1 / sqrt(M) is then close to m * 2^-(15 + s), so a lane in scale mode with
shift field 15 - K gives a * 2^K / |z|.

CORDIC
------

Fields ``en``, ``src`` (5 bits), ``dst`` (4 bits), ``pr``. Vectoring of an
input word z = (x, y), two signed 16-bit parts, with two guard bits on the
data and on the angle:

1. If x and y are both zero, the result is angle 0 and magnitude 0, and the
   steps below do not apply.
2. n is the number of leading sign bits that x and y share, the smaller of
   their redundant sign bits (the bits below the sign bit that equal it, 0 to
   15). Both parts are shifted left by n, which does not change the angle.
3. If x < 0, then X = -4x, Y = -4y and Z = 2^17; else X = 4x, Y = 4y and
   Z = 0, with the shifted x and y.
4. For i = 0 to 15: if Y >= 0, then X, Y, Z become X + (Y >> i),
   Y - (X >> i), Z + a[i]; else X - (Y >> i), Y + (X >> i), Z - a[i]. Both
   new values use the old X and Y, >> is arithmetic, and
   a[i] = floor(atan(2^-i) / (2 pi) * 2^18 + 0.5).
5. The angle is A = (Z >> 2) mod 2^16, and the magnitude is
   min(32767, X >> (3 + n)), about 0.823 times the magnitude of z.

The result word is (magnitude, A): the magnitude in the real part and A in the
imaginary part. The angle 0 of a zero input is the phase that the program
replays for a zero entry (unit word 1.0) and the identity rotation that it
replays for a zero pair. The shift keeps the precision of a small input, so
the angle of an input of a few units, such as (0, 1), is within 2 units of
its exact angle (2^16 units a turn). The program therefore takes the phase
reference and every psi from the CORDIC without a select.

The unit has eleven register stages: the operand, the shifted and folded
values, eight stages of two iterations each (0 and 1 up to 14 and 15), and
the result with the magnitude shifted back and saturated.

ALU operations
--------------

Each of the two ALUs has the fields ``op`` (4 bits), ``a`` and ``b`` (5 bits
each), ``dst`` (4 bits), ``p`` (3 bits), ``imm`` (6 bits) and ``pr``. Parts
are the 16-bit halves of a word, and an operation on parts acts on the real
and the imaginary part alike.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - result
   * - 0
     - NOP
     - nothing
   * - 1
     - MOV
     - dst = a
   * - 2
     - SEL
     - dst = a if P[p] else b
   * - 3
     - PACK
     - dst = (part(a, imm[1:0]), part(b, imm[3:2])), where part 0 is re, 1
       is im, 2 is -re and 3 is -im, each negation saturated
   * - 4
     - ADD
     - parts a + b, wrapping
   * - 5
     - SUB
     - parts a - b, wrapping
   * - 6
     - ADDS
     - parts a + b, saturated
   * - 7
     - SUBS
     - parts a - b, saturated
   * - 8
     - ABS
     - parts |a|, saturated
   * - 9
     - SHR
     - parts a >> imm[3:0] arithmetic (floor) when imm[4] is 0, parts
       a << imm[3:0] saturated when imm[4] is 1
   * - 10
     - MAX
     - parts max(a, b) signed
   * - 11
     - MIN
     - parts min(a, b) signed
   * - 12
     - CMP
     - P[p] = condition of a.re and b.re: imm 0 a < b, 1 a <= b, 2 a = b,
       3 |a| < |b|, 4 |a| <= |b|, 5 a.re = 0 and a.im = 0, others 0
   * - 13
     - CFG
     - P[p] = condition of the context's configuration: with k = imm[3:0],
       imm[5:4] 0 k < Nt, 1 k < Nc, 2 k = Nt, 3 k = Nc
   * - 14
     - PSET
     - P[p] = P[a[2:0]] op P[b[2:0]] with imm[1:0] 0 and, 1 or, 2 and not,
       3 xor
   * - 15
     - reserved
     - nothing

CMP, CFG and PSET write P[p] under their predicate ``pr``. Writing P0 has no
effect. For |a| in CMP, |-32768| is 32768.

Memory fields
-------------

``mh`` accesses the Householder-vector macro and ``mv`` the vector-matrix
macro of the context. Each has ``en``, ``we``, ``addr`` (7 bits), ``a`` and
``b`` (4 bits each), and ``pr`` (for a write, and for the registers written by
a read). A write stores (S[a], S[b]) at addr. A read loads the word at addr
into S[a] (bits 31 to 0) and S[b] (bits 63 to 32), visible two slots later. A
read issued in a later slot than a write to the same address returns the
written word.
A read and a write of one macro in one slot are rejected by the assembler.

Report field
------------

The report field has ``en``, ``kind`` (3 bits), ``a`` and ``b`` (4 bits
each) and ``p`` (3 bits).

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - kind
     - name
     - action
   * - 0
     - HEADER
     - write beat 0 of the context's report, with P[p] as the not-converged
       bit
   * - 1
     - SIGLO
     - hold S[a].re and S[b].re as singular values 1 and 2
   * - 2
     - SIGHI
     - write beat 1 from the held values and S[a].re and S[b].re as
       singular values 3 and 4
   * - 3
     - PHI
     - if P[p], append the phi index of S[a].im (bphi bits)
   * - 4
     - PSI
     - if P[p], append the psi index of S[a].im (bpsi bits)
   * - 5
     - PAD
     - if fewer than eight beats have been written, write the partial beat
       with zeros above the appended bits and start an empty one
   * - 6, 7
     - reserved
     - nothing

The packer starts each program at beat 2 with an empty stream. When an append
fills 64 bits it writes that beat and keeps the remaining bits. The program
ends with six PAD operations, so beats 2 to 7 are always written.

Loading the bank
----------------

The normalizer writes the 32 words of context c's bank through the two
register-file write ports in the cycles S + 1, S + 3, ..., S + 31, two words in
each, where S is the cycle of slot 0. These are the cycles in which context
c's own lane results would land, which the other context never uses. The
program therefore writes no register-file word from a lane issued before slot
16, and reads none before slot 16.

Sweep sequencer
---------------

The sweep sequencer runs the implicit-shift QR sweeps of a context in hardware. The program hands the real
lower bidiagonal B over in one slot and reads the singular values and the 4x4 matrix Z back WINDOW slots later.
In between, the sequencer issues its own operations on the lanes and on the reciprocal square root unit at fixed
offsets (the claims below), and the program keeps those units free at those offsets. No ALU operation and no
microword takes part. The reference model is ``model/cbf/chase.py``.

The chase works on A = B^T, which is upper bidiagonal with the same entries: diagonal d1 to d4 and
superdiagonal e1 to e3. Left rotations of A are right rotations of B and are accumulated into Z, so that
B = W diag(sigma) Z^T. W is not formed.

Frames
~~~~~~

Time in the window is divided into frames of 10 slots. A frame is one of three kinds, chosen when it starts:

* a position frame at position i, in which a right rotation on columns i and i + 1 issues at frame offset 0 and
  a left rotation on rows i and i + 1 issues at offset 5,
* a shift frame, which chooses the next window and forms its shift and start direction,
* an idle frame, once every off-diagonal entry is zero or the next sweep does not fit in the frames left.

A sweep over the window [lo, hi] is one shift frame followed by position frames lo to hi - 1. The first frame
after the hand-over is a shift frame. Every shift is therefore exposed, which costs one frame a sweep. A shift
formed beside the last position frame of the sweep before would need six more lane slots in that frame, and
since the claim is the union over all frames, it would take them from every frame.

The budget is FRAMES = 25 frames, so WINDOW = 10 x 25 + 4 = 254 slots, and a context spends at most 48
rotations (24 position frames). A sweep starts only when its shift frame and all its position frames fit in the
frames that are left. A chase that converges early idles to the end of the window, so the return slot does not
depend on the data.

Rotation chain
~~~~~~~~~~~~~~

Each rotation takes a direction (F, G), a 16-bit pair whose larger magnitude lies in [2^14, 2^15), and rotates
pairs x + iy into (x + iy)(c - is), where (c, s) = (F, G) / |F + iG|. The chain takes 5 slots:

.. list-table::
   :header-rows: 1

   * - offset
     - unit
     - operation
   * - 0
     - reciprocal square root
     - (m, s) of F + iG
   * - 0
     - lane 0, lane 1
     - products X conj(F + iG) and Y conj(F + iG), exact, where X is the full pair and Y = (0, y) the pair
       that takes the new bulge
   * - 2
     - sequencer
     - direction of the next rotation from the real parts of both products (below)
   * - 3
     - lane 0, lane 1
     - the real parts and the imaginary parts of both products, each rounded at 2^15 and multiplied by m with
       a right shift of s: the true-scale pair A (bulge side) and the pair B, which is the next rotation's X
   * - 4
     - lane 0, left rotations only
     - (c, s) in Q14, (F, G) times m shifted by s + 1, for the Z update

The direction is the important step. The real parts of the two products are kept exact (up to 34 bits) and
brought to 16 bits by a leading-zero count over both, with a shift that rounds half up and saturates, so a part
that rounds up to 2^15 becomes 32767. Near convergence the
bulge is a few units against entries of thousands, and rounding it to whole units, as the true-scale word A is,
stops the chase: in the model every e then stayed at 20 to 40 units and no sweep reduced it further. Normalized
this way, the bulge keeps its bits relative to the other component.

Each product of X or Y is rounded once, at 2^15, before the scaling. Because the direction is normalized first,
this rounding costs at most one unit of the result (RV4: the pair (3, 2) acting on (12000, 5) gives 9988, where
the exact value is 9987.3). A zero direction gives the reciprocal square root word (0, 0), and the sequencer
then passes X and Y unchanged and uses (c, s) = (16384, 0), so the rotation is the identity.

The magnitude r of each rotation, the final value of e(i-1) after a right rotation and of d(i) after a left
rotation, does not use a lane. It is taken from the true-scale pair A before the rotation: its reciprocal square
root gives (m', s'), the reciprocal square root of the word (m', 0) gives 1 / m' as (m2, s2), and r is m2
shifted by s2 + k - s', where k is the normalizing shift of A. Both reciprocal square roots issue in the slots
that the chain leaves free, so r is ready 7 slots after the rotation issues.

A chase step on a lane is one complex product, rounded and saturated, on a product path that does not read or
write the context's accumulator. A microcode chain on the same lane may therefore run across the chase's slots
(RV1).

Position frame
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - lane 0
     - lane 1
     - reciprocal square root
   * - 0
     - right: X = (d(i), e(i))
     - right: Y = (0, d(i+1))
     - right: direction
   * - 1
     - Z, left rotation of the frame before
     - Z, left rotation of the frame before
     - magnitude of A before the right rotation
   * - 2
     - Z
     - Z
     -
   * - 3
     - right: scale A
     - right: scale B
     -
   * - 4
     -
     -
     - magnitude, second step: e(i-1) ready at 7
   * - 5
     - left: X = (e(i), d(i+1))
     - left: Y = (0, e(i+1)), not in the last frame
     - left: direction
   * - 6
     -
     -
     - magnitude of A before the left rotation
   * - 8
     - left: scale A, or (e(i), d(i+1)) in the last frame
     - left: scale B, not in the last frame
     -
   * - 9
     - left: (c, s)
     -
     - magnitude, second step: d(i) ready at 12

The Z update of a left rotation on rows i and i + 1 replaces columns i and i + 1 of Z row by row with
(z(r, i) + i z(r, i+1)) conj(c + is), rounded at 2^14, at offsets 1 and 2 of the next frame. Z starts as
the identity in Q14.

Shift frame
~~~~~~~~~~~

The window's bottom entry is written at offset 0 of the shift frame and the last diagonal entry of the sweep
before at offset 2. The frame then:

1. takes the window [lo, hi] as the lowest run of nonzero off-diagonal entries (hi is one past the lowest
   nonzero e, lo the top of its run); an interior zero splits the matrix and the block above waits,
2. forms p = (d(hi-1) + d(hi), e(hi-1)) and q = (d(hi-1) - d(hi), e(hi-1)), and their magnitudes from one
   reciprocal square root each (offsets 2 and 3), an exact product of each with its own normalized copy
   (offset 3, rounded at 2^16) and a scale step (offset 5 on lane 0 and offset 6 on lane 1, shift s - 1),
3. takes sigma = (| |p| - |q| | + 1) >> 1, the smaller singular value of the bottom 2x2 block,
4. forms the start direction from the exact products (|d(lo)| - sigma)(|d(lo)| + sigma) and d(lo) e(lo)
   (offset 8, both lanes), normalized like a rotation's direction.

If a diagonal entry of the window is at most 4 units, the start direction is (d(lo), e(lo)) and the sweep runs
without a shift, which moves the zero to the bottom of the window, where it deflates. A 2x2 window has the exact
shift of its own block, so one sweep nearly always deflates it. The bottom test of that sweep uses the
diagonal entries from before the left rotation, so a small share of 2x2 windows takes a second sweep, which the
budget covers.

Deflation
~~~~~~~~~

An off-diagonal entry is compared with a threshold made from its neighbours in the slot in which it is written,
and set to zero if

  |e| <= 8 + (max(|left|, |right|) >> 9)

where left and right are the diagonal registers beside it as they stand in that slot. e(i-1) is written at
offset 7 of position frame i, when d(i-1) is final and d(i) holds the value after the right rotation. The
bottom entry of a sweep is written at offset 10 of its last frame, beside d(hi-1) and d(hi) before the left
rotation. A zero bottom entry shrinks the next window from the bottom, and the next shift frame forms the shift
of the new bottom block.

Block scale
~~~~~~~~~~~

At the hand-over the sequencer shifts every entry by the same amount k, chosen so that the largest row or
column sum of magnitudes, max(|d(i)| + |e(i)|, |d(i+1)| + |e(i)|, |d(4)|), lies in [2^13, 2^14). That sum bounds
the largest singular value, so every entry and every pair stays below 2^14 throughout the chase and no lane
result saturates. A right shift rounds half up. A zero B keeps k = 0.

Hand-over and results
~~~~~~~~~~~~~~~~~~~~~

The hand-over reads four scalar words in its slot (offset 0). The results are visible to the program from
offset WINDOW = 254.

.. list-table::
   :header-rows: 1

   * - word
     - real part
     - imaginary part
   * - input 0 to 2
     - d(i+1)
     - e(i+1)
   * - input 3
     - d4
     - ignored
   * - result 0
     - sigma1
     - sigma2
   * - result 1
     - sigma3
     - sigma4
   * - results 2 to 5
     - z(0, k), k = 0 to 3
     - z(1, k)
   * - results 6 to 9
     - z(2, k)
     - z(3, k)
   * - result 10
     - 16384
     - 14 + k, a scale-mode word that takes sigma back to the channel scale
   * - result 11
     - 1 if every off-diagonal entry is zero
     - 0

The inputs are 16-bit integers on the scale of the normalized channel, B(i, i) = d(i) and B(i+1, i) = e(i).
The singular values come back at the block scale, unsorted, with the signs that the chase leaves, and Z in Q14.

Claims
~~~~~~

The sequencer takes these offsets of every frame, in frames 0 to 24, and lanes 0 and 1 at offsets 251 and 252
for the last Z update. The program must leave the units free at those offsets, however the chase runs.

.. list-table::
   :header-rows: 1

   * - unit
     - claimed frame offsets
     - free frame offsets
     - claimed in the window
   * - lane 0
     - 0, 1, 2, 3, 5, 8, 9
     - 4, 6, 7
     - 177 of 254
   * - lane 1
     - 0, 1, 2, 3, 5, 6, 8
     - 4, 7, 9
     - 177 of 254
   * - reciprocal square root
     - 0, 1, 2, 3, 4, 5, 6, 9
     - 7, 8
     - 200 of 254

The lanes leave 154 slots to the program inside the window. The CORDIC is not used.

Timing hazards
~~~~~~~~~~~~~~

The direction normalizer (leading-zero count over two products of up to 34 bits and a rounding shift) and the
pair normalizer before each magnitude sit between a lane or unit result and the next issue, in the same slot as
the forwarding path. The 34-bit compare and shift must fit in the two cycles of a slot at CONTEXTS = 2.

The pair normalizer works on each context's held pair on its own, and the receive half's context selects
between the two results. The select drives half of the chase's state through a buffer tree and arrived 240 ps
into the cycle at placement (run 12), so it joins after the leading-zero count and the shift instead of ahead
of them.

Each lane has two clock gates with the same enable: one for the datapath and one for the valid, write and
destination pipeline, which the placer puts beside the register file's write ports. With one gate, lane 1's
gated tree spanned both places and had 163 ps of slew at its clock pins after the tree was built (run 12).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/check_convergence.py --count 20000``
     - pass; not converged at 25 frames: 0 at Nt = 2 and 3, 0.11% at 4, 0.28% at 5, 0.45% at 6, 0.66% at 7,
       0.67% at 8 (limit 1%), 16.0 frames on average at Nt = 8
   * - ``python3 model/check_chase.py``
     - pass; against a double-precision SVD of the same B, at most 0.0018 of the largest singular value on
       sigma, 0.0037 of its square on the residual B^T B z - sigma^2 z, 0.0021 on Z^T Z - I, for Nt = 2 to 8;
       directed cases pass; 502 of 554 claimed unit slots used on random data, none outside the claims; fails with
       ``--bad-input``

``check_convergence.py`` takes B from a double-precision reduction of the normalized channel in the engine's
order, rounded to the hand-over format, not from the program.

Microword layout
----------------

Fields are packed from bit 0 upwards in the order below, and each field's
sub-fields in the order given in its section.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - sub-fields from the lowest bit
   * - lane 0
     - 34 to 0
     - en, acc, wr, a[6], b[6], ca, cb, neg, bm[2], sh[5], dst[6], pr[4]
   * - lane 1
     - 69 to 35
     - as lane 0
   * - reciprocal square root
     - 84 to 70
     - en, wide, src[5], dst[4], pr[4]
   * - CORDIC
     - 98 to 85
     - en, src[5], dst[4], pr[4]
   * - ALU 0
     - 129 to 99
     - op[4], a[5], b[5], dst[4], p[3], imm[6], pr[4]
   * - ALU 1
     - 160 to 130
     - as ALU 0
   * - ``mh``
     - 181 to 161
     - en, we, addr[7], a[4], b[4], pr[4]
   * - ``mv``
     - 202 to 182
     - as ``mh``
   * - report
     - 217 to 203
     - en, kind[3], a[4], b[4], p[3]
   * - chase
     - 218
     - en, the hand-over to the sweep sequencer

The microword has 219 bits. The assembler also gives the program length P,
the latency L, and the constant table, and it reports the use of each field
and the largest number of live register-file words of a context in any slot.
