Integration notes
=================

Nellore-CBF is one hardened block, placed and routed flat in ASAP7 on an
outline of 232.47 x 154.98 um (the frozen RTL's), with one clock, one
synchronous reset and its supply on M8 and M9. The chip takes it as the views
below and these notes. The port behaviour is given in Interface. The figures
in the sections below are still those of run 07, the first engine on an
outline of 207.36 x 138.24 um, except where a section names run 21, run 22
or the frozen RTL; the
release run will replace them. Neither run signs off, so the views are for
integration trials only. The ports, the supply grid, reset and scan carry
over; outline, timing and power differ.

Run 22's views
--------------

``make views`` built every view of run 22's final database (``7_2_final``,
the frozen RTL after one ECO round; setup at SS -66.2 ps, so not for
sign-off), and ``make own-checks`` read them back:

- the abstract and the GDS pass the layout check, and both modes' SDC,
  netlist and SPEF pass in OpenSTA (views_layout, views_func, views_shift);
- clock insertion in the timing models: 201.4 / 292.8 ps at SS and
  130.1 / 197.4 ps at FF (min / max, rising);
- the timing-model check fails as on run 21's views: at ``scan_out[0]`` the
  FF model's output hold slack is 115.4 ps against 99.2 ps in the netlist
  without variation, 16.1 ps apart where the check allows 15, and 29.5 ps
  apart with variation.

The view session at FF leaves the input drivers out of its constraints on
purpose, so its own hold figure is that of ports with ideal transitions:
+1.3 ps on run 22's database, and on run 21's -7.8 ps at the ``in_valid``
input. With the drivers, the same session read what sign-off reads (run 21
record). Run 21's views (before the ECO) gave the same read-back,
with 201.0 / 292.5 and 129.7 / 197.1 ps of insertion.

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
       are pg_pins, and the area is the outline's.
   * - ``cbf.v``
     - gate-level netlist without filler and tap cells
   * - ``cbf_ss.spef``, ``cbf_ff.spef``
     - parasitics. The kit has one set of extraction rules, so the extraction
       writes one SPEF, and both files hold it.
   * - ``cbf_func.sdc``, ``cbf_shift.sdc``
     - constraints of the functional and the shift mode, written by
       ``write_sdc`` from ``flow/constraints`` on the layout, with every port
       budget referred to a named register clock pin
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

.. list-table:: Insertion delay of ``clk``, rising edge (run 21, the frozen RTL routed)
   :header-rows: 1

   * - source
     - SS
     - FF
   * - timing model, min / max
     - 201.0 / 292.5 ps
     - 129.7 / 197.1 ps
   * - layout, registers' min / mean / max (final stage)
     - 221.8 / 264.3 / 297.6 ps
     - 140.4 / 169.1 / 198.4 ps

The model is made with an ideal edge at ``clk`` and without on-chip variation.
The layout figures are the final stage's, with both. Run 07's were 188.3 /
284.9 ps (model) and 252.9 ps (mean) at SS. The port budgets count from the registers' mean
arrival, so the chip must clock the estimator's and the packer's registers at
that arrival (264.3 ps after ``clk`` at SS in run 21), or take their skew out of the
470 ps and 415 ps outside the block.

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

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are shifted with
``scan_en`` held high at up to 100 MHz in the shift mode (``cbf_shift.sdc``),
with the clock gates open. ``scan_en`` must be low in the functional mode. The
chains are stitched by location after global placement. The scan flop
(``SDFHx1``) has only an inverted output, so each flop inverts, and a chain of
odd length inverts from input to output.

.. list-table:: Scan chains (frozen RTL, 8,373 scan flops)
   :header-rows: 1

   * - chain
     - flops
     - input to output
   * - 0, 2, 5
     - 1,046
     - not inverting
   * - 1, 3, 4, 6, 7
     - 1,047
     - inverting

The order of every chain is in ``cbf_scan_chains.txt``. The lengths are
those of the frozen RTL's stitch (run 20's placement, and CI's global
placement of commit ae7acca, which stitched the same lengths). CI's shift
simulation of that stitched netlist through all eight chains found no wrong
bit (``check-scan``); run 07's, on the first engine's 6,555 flops, found
none either.

Power
-----

At the sign-off corner, with the activity of the sustained run and in the
functional mode, run 22's database (the frozen RTL after one ECO round)
takes 83.9 mW, of which 27.3 mW is the six SRAMs, 6.7 mW the clock tree and
1.0 mW leakage (sign-off, run 22). The SRAMs' share is what their Liberty
and the sign-off configuration state, so it is an estimate. The activity
comes from a simulation without cell delays, so glitch power is left out.

The static drop is 1.06% (7.41 mV) on VDD and 1.09% (7.61 mV) on VSS
against the 3% limit, with ideal supplies at the block's M9 pins (sign-off,
run 22). It counts the SRAMs at their power in the sustained run. Run 07,
the first engine, gave 62.1 mW and 1.05% on VDD. The chip's own drop to
these pins adds to the block's.

Using the timing models
-----------------------

``write_timing_model`` leaves on-chip variation out of the model by design, and
takes every input, the clock included, as an ideal edge. ``check-views`` puts
each port through the model in a wrapper, under the boundary that the flat
netlist sees, and compares the slack with the flat netlist's. Without
variation in either, they agree to 10.6 ps. Against the netlist with the
constraints' variation the model is optimistic by the figures below. The chip
must keep these margins at the block's ports, or time the block flat from
``cbf.v``, the SPEF and the SDC.

.. list-table:: Excess slack of the model over the flat netlist with variation (run 07)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - ``in_valid``, ``in_header``, ``in_data``
     - 32.5 ps
     - 13.8 ps
   * - ``out_valid``, ``out_last``, ``out_drop``, ``out_data``
     - 30.9 ps
     - 18.9 ps
   * - ``rst_n``, ``scan_in``
     - 24.9 ps
     - 14.6 ps
   * - ``scan_en``
     - 48.1 ps
     - 21.4 ps
   * - ``scan_out``
     - 29.5 ps
     - 22.2 ps

What was checked
----------------

``make check-views`` reads every view back. It fails on a view that is missing
or cannot be read, and ``make own-checks-faults`` shows it failing on a missing
folder, an abstract with one pin moved, and a timing model cut short.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - view
     - read back (run 07)
     - not checked
   * - GDS
     - KLayout: one top cell ``cbf`` on the outline, every pin shape and label
       equal to the abstract's, 446,564 filler cells. Sign-off's DRC and LVS
       ran on the same GDS.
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
       model of the shift mode
   * - netlist, SPEF, SDC
     - OpenSTA: the netlist linked against the cell libraries, each SPEF on
       its corner with parasitics on every loaded net, and each mode's SDC read
       without a warning. Setup at SS (-113.86 ps) and hold at FF (-0.61 ps)
       equal the layout's own figures.
     - simulation of this netlist (sign-off simulates its own), a minimum-RC
       extraction for FF
