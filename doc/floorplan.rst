Floorplan, clocking and power
=============================

The block is hardened flat in ASAP7 as one rectangle, 1.5 times as wide as it
is tall. Data enters on the west edge from the channel estimator, passes east
through the capture logic, the register file and the lanes, and leaves on the
east edge to the MAC's feedback packer. The clock, the reset and the scan ports
enter from the south. The flow is OpenROAD-flow-scripts for synthesis and the
project's own OpenROAD scripts from the floorplan on (``flow/scripts``).

Outline
-------

The core is sized for 48% utilization by the synthesized standard cells and the
six macros. With ``A`` the area of both at synthesis, the core area is
``A / 0.48``. The core is inset ``m`` = 1.08 um (four rows) from the die on every
side, so the die height ``h`` solves

.. code-block:: text

   (1.5 h - 2 m) (h - 2 m) = A / 0.48
   h = (2.5 m + sqrt(0.25 m^2 + 1.5 A / 0.48)) / 1.5

The height is then rounded up to a pair of rows (0.54 um). The width, 1.5 h, is
then a whole number of 0.054 um sites, and the core holds whole rows.

The second engine's RTL is frozen at commit 0501c66, where the bench passes
on the SVD program and the placement meets the placement gate (-46.9 ps
against -52 ps, run 20). The rule gave that synthesis 232.47 x 154.98 um, and
the floorplan stage fixes that outline: it prints the rule's outline beside
the fixed one and stops when a synthesis would need a taller die. The first engine's
freeze (commit c53becc, 207.36 x 138.24 um) was withdrawn with the first engine.

.. list-table:: Fixed outline (synthesis of commit 0501c66)
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 111,642 cells, 13,250 um2
   * - macros
     - 3,551 um2
   * - die
     - 232.470 x 154.980 um, 36,028.2 um2
   * - core
     - 230.310 x 152.820 um

Cell count
----------

.. list-table:: Cells by unit at the synthesis of commit 0501c66, without the six macros
   :header-rows: 1

   * - unit
     - cells
     - share
   * - sweep sequencer's chase
     - 22,101
     - 19.8%
   * - scalar file
     - 19,003
     - 17.0%
   * - lanes (two)
     - 16,248
     - 14.6%
   * - register file
     - 16,155
     - 14.5%
   * - CORDIC
     - 8,507
     - 7.6%
   * - sequencer with the program ROM
     - 8,419
     - 7.5%
   * - reciprocal square root
     - 6,960
     - 6.2%
   * - ALUs (two)
     - 5,348
     - 4.8%
   * - capture
     - 1,379
     - 1.2%
   * - output
     - 626
     - 0.6%
   * - packer (1,830), context macro wrappers (1,230) and engine glue
     - 4,740
     - 4.2%
   * - normalizer (2,102), reset, buffer wrappers and top
     - 2,156
     - 1.9%
   * - total
     - 111,642
     -

The requirements ask for about 50,000 cells, and the block has more than
twice that. The first engine had 79,473 at synthesis, with 1,369 in its
sequencer, whose ROM held a 557-word exercise program; the SVD program's ROM
takes about 7,000 cells more. The chase keeps the state of both contexts (its
4x4 Z alone is 512 flops), and the scalar file serves 16 read and 10 write
ports (design review DW2).

Macros
------

Every kit macro has its signal pins on the left edge, on M4, and blocks M1 to M4.
Each macro is placed against the core edge that the data flow gives it, so that
no short row is left between a macro and the edge. The delay buffer is mirrored
so that its pins face east, towards the capture logic. Every other macro is
placed unmirrored, with its pins facing west.

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size (um)
     - place
     - orientation
   * - delay buffer
     - fakeram_256x128
     - 16.72 x 84.0
     - west edge, centred
     - MY, pins east
   * - report buffer
     - fakeram_256x64
     - 16.72 x 42.0
     - east edge, centred
     - R0, pins west
   * - context 0 Householder vectors
     - fakeram7_128x64
     - 16.72 x 21.6
     - north edge, west of the centre line
     - R0, pins west
   * - context 0 vector matrix
     - fakeram7_128x64
     - 16.72 x 21.6
     - north edge, east of the centre line
     - R0, pins west
   * - context 1 Householder vectors
     - fakeram7_128x64
     - 16.72 x 21.6
     - south edge, west of the centre line
     - R0, pins west
   * - context 1 vector matrix
     - fakeram7_128x64
     - 16.72 x 21.6
     - south edge, east of the centre line
     - R0, pins west

Each context's pair stands either side of a 12 um channel centred on the die's
vertical centre line. The Householder-vector macro lies over the register file
in the middle of the die, and the vector-matrix macro over the lanes east of it.
The channel carries the vector-matrix macro's pins, and in the south it takes the
clock in from its pin. The Householder-vector macro's pins face the open core.
The delay buffer's pins face the capture logic and the report buffer's the
output registers. Every pin edge therefore has at least 8 um of clear core in
front of it.

A macro stands on the site grid horizontally and on the 0.048 um M4 track grid
vertically, so that its pins are on tracks. Rows are cut 2.16 um (eight rows)
round every macro. The channels are not blocked, because every fakeram input
needs about 50 ps of hold at each corner, which takes some five buffers placed
near its pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span
   * - ``in_valid``, ``in_header``, ``in_data[127:0]``
     - west
     - M6
     - the delay buffer's height, the controls in the middle of the data
   * - ``out_data[63:0]``
     - east
     - M6
     - the report buffer's height
   * - ``out_valid``, ``out_last``, ``out_drop``
     - east
     - M4
     - 3 um to 6 um above the report buffer
   * - ``rst_n``, ``clk``, ``scan_en``
     - south
     - M7
     - 6 um centred on the die, ``clk`` in the middle
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - beside the context 1 macros, 4 um clear of them, chain 0 westmost

The west and east data pins lie over macros, which block M1 to M4, so they are on
M6. The pins are spread evenly over their span and stand on their layer's
tracks. The clock, reset and scan enable use M7, which has the lowest resistance
of the signal layers, for their long trees.

Clocking and constraints
------------------------

The block has one clock, ``clk``, and no asynchronous domain. The constraints
are in ``flow/constraints``: ``cbf.sdc`` holds them, and a file for each mode sets
its period and scan enable.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - period
     - ``scan_en``
   * - func
     - ``cbf_func.sdc``
     - 1041.6 ps
     - free
   * - shift
     - ``cbf_shift.sdc``
     - 10000 ps
     - 1 by case analysis

The functional mode leaves the scan enable free, so the flow also times and
repairs the shift paths at the functional period. Both modes have 30 ps of setup
and 8 ps of hold uncertainty, and derate cells and nets by 5% early and late.
The SRAMs have a typical view only, so their cell delays are derated by 10%.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock itself before the tree is built.

.. list-table:: Port budgets, as a share of the period where so given
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - reason
   * - ``in_*``
     - 470 ps, min 0
     -
     - the specification's budget
   * - ``out_*``
     -
     - 415 ps, min 0
     - the specification's budget
   * - ``rst_n``, ``scan_in[*]``
     - 50%, min 0
     -
     - from a register of the SoC's reset or test controller
   * - ``scan_en``
     - 20%, min 0
     -
     - from a register of the test controller beside the block
   * - ``scan_out[*]``
     -
     - 50%, min 0
     - to a register of the test controller

Half the period is left to the SoC for the reset and scan data ports. The
block's half carries the reset to its registers in each region, across a die of
207 by 138 um. The scan enable has the block's largest tree, to every scan flop
and clock gate, so the test controller registers it beside the block and the
block keeps four fifths of the period for the tree. No timing exception is
needed in either mode beyond the scan enable's case analysis in shift.

Scan
----

Every flop becomes a scan flop of the same drive and flavour after the
floorplan (``2_4_scan_swap.tcl``). ASAP7's ``SDFHx*`` holds and drives ``QN``
exactly as ``DFFHQNx*`` does, so the function is kept. In shift the flop loads
the inverse of ``SI``, so every chain inverts at every stage. Synthesis is barred
from ``DFFHQx4``, which has no scan twin.

After global placement the scan flops are sorted west to east and cut into
eight strips of equal count (``3_2_scan_stitch.tcl``). Chain ``i`` runs from
``scan_in[i]`` north through the west half of strip ``i`` and back south through
its east half to ``scan_out[i]``, so the chains differ in length by one flop at
most. ``scan_en`` reaches the scan flops through a tree built by location: a
trunk buffer at the middle of each strip, and a leaf buffer for every 40 flops
along the chain, at the middle of its flops. The clock gates' test enables stay
on the port's buffer. The RTL ties ``scan_out`` low, and each port's tie gives
way to a buffer from its chain's last flop. Every scan port gets a buffer at its
pin. One clock serves
every chain, so no lockup latch is needed. The chain order is written to
``build/cbf/scan_chains.txt`` for the shift test.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.27
     - 0.54
     - 0
   * - M5
     - vertical
     - 0.12
     - 0.216
     - 1.8
     - 0.297
   * - M6
     - horizontal
     - 0.288
     - 0.384
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 10.8
     - 2.7
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 21.6
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 10.8
     - 21.6
     - 5.4

The rails and the M6 straps are the kit's. M7 halves the run along each M6
strap to the next via up. M8 and M9 stand at the chip's 21.6 um pitch, four
times the M6 straps' pitch, and are the block's supply pins. Signals stay
on M1 to M7. The macros join the grid from their M4 supply pins through vias to
the M5 straps above them. The M5 straps repeat every 50 M3 tracks, and their
offset and spacing put the M3 landing of every M2 to M5 via stack centred on
an M3 track, so that each landing blocks three tracks rather than four. The vias between M6 and M7 are cut at a pitch of
0.078 um and those between M8 and M9 at 0.114 um, since the default arrays break
the deck's cut spacing there. The kit gives M8 and M9 no resistance, so the flow
sets 8.4 and 8.9 mohm per square for its own grid analysis.

The static drop may reach 3% on each rail, counting 3 mW for the delay buffer,
2 mW for the report buffer and 1.5 mW for each 128x64 macro. Most of the drop
lies in the rails' run to the nearest M5 strap, under the lanes, whose cells are
the densest and busiest. The M5 straps are therefore three times as dense as the
kit's. The table gives OpenROAD's estimate on the placed design at the slow
corner, with every input toggling in one cycle of ten (139 mW in all). It rests
on that assumed activity and on the SRAMs' typical views, so it is only an
estimate. Sign-off measures the drop with the workload's activity. Should that
exceed 3%, M6 straps at 2.7 um are the next step.

.. list-table:: Estimated worst drop on VDD
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - worst drop
     - average drop
   * - 5.4 um (kit)
     - 5.4 um
     - 7.7%
     - 0.7%
   * - 2.7 um
     - 5.4 um
     - 4.5%
     - 0.5%
   * - 1.8 um (used)
     - 5.4 um
     - 3.6%
     - 0.4%
   * - 1.8 um
     - 2.7 um
     - 3.1%
     - 0.3%

Synthesis
---------

Synthesis is OpenROAD-flow-scripts' Yosys flow (``flow/config.mk``), reading the
SystemVerilog through ``read_slang`` at the slow corner. The hierarchy is kept,
so that every cell keeps its unit's name. The stock adder map (FAx1, HAxp5) and
the ABC pass inside Yosys's own synth are left out, since products and
accumulators map faster without them. LVT is the main flavour and RVT is also mapped. SLVT is barred from
mapping, which gave it a third of the cells and grew the netlist by a quarter.
Timing repair then uses SLVT only where a path needs it. ``DFFHQx4`` is barred
because it has no scan twin.

Placement
---------

.. list-table:: Settings by stage
   :header-rows: 1

   * - stage
     - script
     - settings
   * - floorplan
     - ``2_1_floorplan.tcl``
     - outline, macros, rows cut 2.16 um round macros, pins
   * - taps
     - ``2_2_tapcell.tcl``
     - ``TAPCELL_ASAP7_75t_L`` every 25 um and as end caps
   * - power grid
     - ``2_3_pdn.tcl``
     - the grid above, ``check_power_grid`` on both nets
   * - scan swap
     - ``2_4_scan_swap.tcl``
     - every flop to its scan twin
   * - global placement
     - ``3_1_global_place.tcl``
     - synthesis buffers removed, port buffers, density 0.60, timing and routability driven
   * - scan stitch
     - ``3_2_scan_stitch.tcl``
     - eight chains by location, the scan enable tree
   * - repair
     - ``3_3_repair.tcl``
     - ``repair_design``, legalization, then setup repair with a 10 ps margin and hold repair, at both corners
   * - detailed placement
     - ``3_4_detail_place.tcl``
     - legalization and mirroring, then two rounds of repair on the global-route estimate (a fresh route with the global-route stage's layer adjustments, ``repair_design``, setup repair to a 20 ps margin, legalization), and the checks below

Every stage reads the slow (SS, 0.63 V, 100 C) and fast (FF) corners of the LVT,
RVT and SLVT libraries, with the macros' typical views at both. Signals route on
M2 to M7 and clocks on M4 to M7, with clock wires estimated on M5. Every stage
writes ``build/cbf/STAGE.odb`` and a summary in ``build/cbf/reports/STAGE.txt``.

``make place`` stops when a constraint names nothing, when ``check_setup`` finds
an unconstrained endpoint or an unclocked register in the functional mode, when a
macro leaves the core or overlaps another, when ``check_placement`` fails, or
when a supply pin or shape is not on the grid. OpenSTA passes no clock edge
through a clock gate whose test enable is held high, so the shift mode is only
read for its constraints there and is timed by sign-off.

``make flow-check`` holds the placed design to this plan with
``flow/check_floorplan.tcl``: the aspect ratio and starting utilization, each
macro's orientation, pin side, edge, keep-out and channel, the edge and layer of
every port group, the eight chains and their balance, the scan enable on every
scan flop, and the signal and supply layers against the specification's limits.

Clock tree and routing
----------------------

.. list-table:: Settings by stage
   :header-rows: 1

   * - stage
     - script
     - settings
   * - clock tree
     - ``4_1_cts.tcl``
     - SRAM clock pins off the tree while it is built; ``BUFx16f`` root,
       ``BUFx4`` to ``BUFx12f`` buffers every 40 um, sink clusters of 16 within
       30 um; a ``BUFx16f`` at the clock pin; each SRAM clock pin on a
       ``BUFx12f`` of its own, tapped from the tree net that brings it nearest
       the registers' mean arrival; 20 round-stage registers of each lane one
       tree level earlier (``lane_skew.tcl``); setup repair without buffering
       on the worst fifth of the failing endpoints, hold repair to a 10 ps
       margin at FF
   * - global route
     - ``5_1_global_route.tcl``
     - buffer chains of three or more removed; capacity kept back on M2
       (45%), M3 (30%) and M4 to M7 (15%); ``repair_design`` with a 20 ps slew
       margin, then setup repair without buffering on the worst fifth of the
       failing endpoints and hold repair, each on the global-route estimate
       and outside the router's incremental mode, with only the legalized
       cells routed again
   * - detailed route
     - ``5_2_detail_route.tcl``
     - eight threads, pinned, since the router's result depends on the count;
       one call of the router, to its 16th iteration at most; with any
       violation left the stage fails and writes
       ``5_2_detail_route_unclean.odb`` for reading, and so does a round's
       route (``7_1_eco_route.tcl``, also to its 16th iteration at most)
   * - fill and final
     - ``6_1_fill.tcl``, ``6_2_final.tcl``
     - plain fillers in each flavour; netlist, DEF and SDC, then the
       extraction with the platform's via resistances, one SPEF for both
       corners
   * - ECO
     - ``7_1_eco.tcl``
     - setup repair by Vt swaps on the routed database's own extraction;
       a swapped cell keeps its footprint, so every wire stays
   * - mending
     - ``7_3_mend.tcl``
     - on the ECO round's extraction: a leaf buffer beside each register
       whose clock pin is over 50 ps on the typical estimate, the largest
       drive of its function and Vt for each driver of a pin over the slew
       limit at SS, and a split of each net of 24 loads or more on a failing
       setup path (its loads nearer the failing ones than the driver move
       behind a new buffer); only new and resized cells legalized, only their
       nets routed again (``7_1_eco_route.tcl``)
   * - hold by Vt
     - ``7_5_hold_vt.tcl``
     - on the mended database's extraction, for each endpoint missing hold
       at FF, step by step: its register's leaf buffer and that leaf's
       parent to SLVT, its launching register to RVT, the parent's parent
       to SLVT, its launching register's leaf to RVT, the next capture
       buffer up to SLVT; a step that costs setup or hold is undone; every
       wire kept

The clock tree and global-route stages repair a fifth of the failing
endpoints because a repair of all of them ran for over an hour on the second
engine's trees with WNS unchanged after its first minutes (run 21). The ECO
stage is meant to take the rest on the extraction.
