Integration notes
=================

Nellore-CBF is one hardened block, placed and routed flat in ASAP7 on an
outline of 232.47 x 154.98 um, with one clock, one synchronous reset and
its supply on M8 and M9. The chip takes it as the views below and these
notes. The port behaviour is given in Interface. The figures below are those
of run 34 (run 32's layout after the mending and hold rounds) where a
section names it, and of run 28 (the RTL before the CORDIC's normalization)
otherwise. Run 34 does not sign off: setup at SS misses by 10.2 ps at 2
endpoints, so its views are for integration trials only.

Run 34's views
--------------

``make views`` built every view of run 34's final database
(``7_6_final``), and ``make check-views`` read them back:

- the abstract and the GDS pass the layout check (216 signal pins, 67 on
  the east edge, 19 on the south and 130 on the west; 549,899 filler
  cells in the GDS), and both modes' SDC, netlist and SPEF pass in OpenSTA
  (views_layout, views_func, views_shift), with setup at SS (-10.16 ps)
  and hold at FF (+0.26 ps) equal to the layout's own figures;
- the timing models pass views_model: without variation, every port's
  slack through the model is within 12.4 ps of the flat netlist's; clock
  insertion 220.6 / 317.3 ps at SS and 139.1 / 211.9 ps at FF (min / max,
  rising).

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/cbf/views``, and ``make views VIEW_SOURCE=6_2_final`` those of the
routed database before the ECO, as for run 07. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - view
   * - ``cbf.gds``
     - layout with filler cells, streamed by KLayout from the DEF with the
       kit's cell GDS. The six SRAM cells are empty, since the kit has no
       layout for them.
   * - ``cbf.lef``
     - abstract: every signal pin on its layer and edge, VDD and VSS on the M8
       and M9 straps, and one obstruction over the outline on each of M1 to M7
       and on the implant layers. M8 and M9 carry no obstruction, so that the
       chip's straps can land on the supply pins.
   * - ``cbf_ss.lib``, ``cbf_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written by
       ``write_timing_model`` in a session that loads only its own corner, with
       the layout's port timing and the clock pin's insertion delay. VDD and VSS
       are pg_pins, and the area is the outline's. The FF model's
       clock-to-output arcs carry each output's earliest arrival (Using the
       timing models).
   * - ``cbf.v``
     - gate-level netlist without filler and tap cells
   * - ``cbf_ss.spef``, ``cbf_ff.spef``
     - parasitics. The kit has one set of extraction rules, so the extraction
       writes one SPEF, and both files hold it.
   * - ``cbf_func.sdc``, ``cbf_shift.sdc``
     - constraints of the functional and the shift mode, written by
       ``write_sdc`` from ``flow/constraints`` on the layout, with every port
       budget referred to a named register clock pin. Both modes clock every
       register (Scan).
   * - ``cbf_scan_chains.txt``
     - scan chain order, from the scan input to the scan output

Pins
----

The tables below are generated from ``cbf.lef`` of run 21 (the frozen RTL's
outline and pins, which later runs of it keep) by ``doc/pins.py``.
Signal pins are on M4 to M7 only, and none is on the north edge.

.. include:: pins.inc

The chip's M8 and M9 straps must run over the block's at the same 21.6 um
pitch and positions, so that each one lands on a supply pin of its own net.
The chip must not route on M1 to M7 over the block.

Clock
-----

``clk`` runs at 960 MHz (1041.6 ps) in the functional mode and at 100 MHz in
scan shift. The constraints assume 30 ps of uncertainty for setup and 8 ps for
hold, with 5% on-chip variation on cells and nets and 10% on the SRAMs.

.. list-table:: Insertion delay of ``clk``, rising edge (run 28)
   :header-rows: 1

   * - source
     - SS
     - FF
   * - timing model, min / max
     - 191.1 / 269.4 ps
     - 120.6 / 174.3 ps
   * - layout, registers' min / mean / max (final stage)
     - 211.5 / 249.8 / 275.4 ps
     - 130.9 / 155.5 / 176.2 ps

The model is made with an ideal edge at ``clk`` and without on-chip variation.
The layout figures are the final stage's, with both. The port budgets count
from the registers' mean arrival, so the chip must clock the estimator's and
the packer's registers at that arrival (249.8 ps after ``clk`` at SS in run
28), or take their skew out of the 470 ps and 415 ps outside the block.

Port budgets
------------

Every budget counts from the clock arrival at the register nearest the mean of
all registers, which each mode's SDC names as its reference pin. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block, functional
     - outside the block, shift
     - minimum
   * - ``in_valid``, ``in_header``, ``in_data``
     - 470 ps input delay
     - 470 ps
     - 0
   * - ``out_valid``, ``out_last``, ``out_drop``, ``out_data``
     - 415 ps output delay
     - 415 ps
     - 0
   * - ``rst_n``, ``scan_in``
     - 520.8 ps input delay (half the period)
     - 5 ns
     - 0
   * - ``scan_out``
     - 520.8 ps output delay
     - 5 ns
     - 0
   * - ``scan_en``
     - 208.3 ps input delay (a fifth of the period)
     - held at 1
     - 0

Reset
-----

``rst_n`` must be sampled low at two consecutive rising edges at least. The
packer must share the reset. ``out_valid``, ``out_last`` and ``out_drop`` are
driven from flops that take ``rst_n`` straight from the pin, so all three are
low after the first edge at which ``rst_n`` is sampled low.

A reset in mid-traffic cuts a report in flight. Its beats stop after that edge
and it never gets ``out_last``, so the packer must discard the beats that it
has taken of a report that has not ended with ``out_last``. Reset also drops
every pending report and every ``out_drop`` pulse that has not yet been given,
and an open input group ends without a pulse. The sequence number restarts at
0. A beat at the first edge with ``rst_n`` high is accepted.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are shifted at
up to 100 MHz with ``scan_en`` high, which also opens the clock gates.
``scan_en`` must be low in the functional mode. The shift-mode constraints
(``cbf_shift.sdc``) hold the scan enable at 1 by case analysis only at the SE
pins of the scan flops, not at the ``scan_en`` port, so the test enables of
the clock gates stay free and every register behind a clock gate is clocked
and timed in the shift mode. The flow checks both modes for unconstrained
endpoints and unclocked registers. The chains are stitched by location after
global placement. The scan flop (``SDFHx1``) has only an inverted output, so
each flop inverts, and a chain of odd length inverts from input to output.

.. list-table:: Scan chains (8,479 scan flops)
   :header-rows: 1

   * - chain
     - flops
     - input to output
   * - 0
     - 1,059
     - inverting
   * - 1 to 7
     - 1,060
     - not inverting

The order of every chain is in ``cbf_scan_chains.txt``. The lengths are
those of run 32's stitch, after global placement. CI shifts the stitched
netlist through all eight chains and compares every bit (``check-scan``).

Power
-----

At the sign-off corner (TT), with the activity of the sustained run and in
the functional mode, run 28's database takes 83.7 mW: 27.3 mW in the six
SRAMs, 38.3 mW in combinational cells, 11.5 mW in sequential cells, 6.7 mW
in the clock tree, and 1.0 mW of leakage within these (sign-off, run 28).
The SRAMs' share is what their Liberty and the sign-off configuration state,
so it is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out.

The static drop is 1.06% (7.41 mV) on VDD and 1.09% (7.61 mV) on VSS
against the 3% limit, with ideal supplies at the block's M9 pins (sign-off,
run 28). It counts the SRAMs at their power in the sustained run. The
chip's own drop to these pins adds to the block's.

Using the timing models
-----------------------

``write_timing_model`` leaves on-chip variation out of the model by design, and
takes every input, the clock included, as an ideal edge. It also writes max
delays only. In the kit's FF libraries the min delays take each pin's lower
capacitance, so the block's outputs arrive 8.6 to 18.0 ps earlier at min than
at max on the same path. The FF model serves hold at the chip, so the view
writer lowers each output's clock-to-output arcs by that spread (16.6 ps at
most on run 28). Setup through the FF model is therefore up to 18 ps
optimistic, and hold through the SS model optimistic by the same kind of
spread; the chip should take setup from the SS model and hold from the FF
one.

``check-views`` puts each port through the model in a wrapper, under the
boundary that the flat netlist sees, and compares the slack with the flat
netlist's. Without variation in either, they agree to 12.4 ps (run 34).
Against the netlist with the constraints' variation the model is optimistic
by the figures below. The chip must keep these margins at the block's ports,
or time the block flat from ``cbf.v``, the SPEF and the SDC.

.. list-table:: Largest excess slack of the model over the flat netlist with variation (run 34)
   :header-rows: 1

   * - check
     - excess
     - port
   * - input setup at SS
     - 47.0 ps
     - ``scan_en``
   * - input hold at FF
     - 18.8 ps
     - ``scan_en``
   * - output setup at SS
     - 34.0 ps
     - ``out_data[27]``
   * - output hold at FF
     - 11.5 ps
     - ``scan_out[1]``

What was checked
----------------

``make check-views`` reads every view back. It fails on a view that is missing
or cannot be read, and ``make own-checks-faults`` shows it failing on a missing
folder, an abstract with one pin moved, and a timing model cut short.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - view
     - read back (run 28)
     - not checked
   * - GDS
     - KLayout: one top cell ``cbf`` on the outline, every pin shape and label
       equal to the abstract's, 547,865 filler cells. Sign-off's DRC (pass)
       and LVS (6 shorts) ran on the same GDS.
     - SRAM layouts (none in the kit), metal density fill
   * - LEF
     - KLayout: each port of the netlist has one pin on M2 to M7 on its
       planned edge, supplies on M8 and M9 only, obstructions on M1 to M7 and
       none on M8 and M9. OpenROAD reads it as the block's master in the
       wrapper.
     - antenna data (the abstract has none), a chip-level route to the pins
   * - Liberty
     - OpenSTA at both corners: pins and directions equal to the abstract's,
       setup and hold arcs on every input, a clock-to-output arc on every
       output, the insertion delay, and the port slacks in a wrapper against
       the flat netlist (above)
     - power tables (none), on-chip variation, dependence on input slew, a
       model of the shift mode, setup through the FF model and hold through
       the SS model
   * - netlist, SPEF, SDC
     - OpenSTA: the netlist linked against the cell libraries, each SPEF on
       its corner with parasitics on every loaded net, and each mode's SDC read
       without a warning. Setup at SS (+0.65 ps) and hold at FF (-1.94 ps)
       equal the layout's own figures.
     - simulation of this netlist (sign-off simulates its own), a minimum-RC
       extraction for FF
