35 Clean make to the detailed route, and two routing repairs
=============================================================

A clean clone of commit 6ab84b2, built with ``make`` from an empty build
folder at the flow's eight threads, through the detailed route
(``5_2_detail_route``); then two repairs of its router's leftover
violations, each a scratch stage on that database in a session without the
timer, and neither part of the flow. The stages after the detailed route
(fill, ECO, mending and hold rounds, final stage) and sign-off were not run
on this layout.

Stages
------

Synthesis of this commit's text: 112,133 cells. Global route
(``5_1_global_route``): 124,862 cells, utilization 53.2 %, overflow 0,
setup -7.0 ps (TNS -19.7 ps) at SS and hold +10.0 ps at FF on the
global-route estimate. Synthesis through global route took 06:17 to 09:23;
the detailed route, started again at 14:30, took 2 h 34 min at a peak of
42.5 GB.

Detailed route
--------------

Violations after each iteration: 87,285 (0th), 37,542 (1st), then down to
956 at the 5th and 16 at the 12th and 13th (guides-tiles iterations). The
16 left (``5_2_route_drc.rpt``)::

    Short                  M2  111.92 111.65, 98.82 114.35, 135.45 103.21, 145.33 101.97
    Lef58SpacingEndOfLine  M2  148.27 104.33;  M3 134.28 101.73;  M4 148.60 102.96
    Lef58EolKeepOut        M2  148.27 104.33 (3);  M3 134.28 101.73 (3);  M4 148.60 102.96 (3)

The places at 148.27, 104.33 um (M2, nets ``u_engine/u_scalar_file/_14213_``
and ``net35852``) and 148.60, 102.96 um (M4, ``u_engine/net33628`` and
``u_engine/u_scalar_file/net33193``) are those that sign-off's routing check
named on the final database of a clean ``make signoff`` of the same commit
(three Lef58EolKeepOut on M2, three on M4, one Lef58SpacingEndOfLine on M2,
and one more item). The flow's ECO round changes no wire (Vt swaps), and the
mending round's route, which stops after its 7th iteration, leaves them.

Repair 1: the router again on the whole database
------------------------------------------------

``detailed_route -droute_end_iter 16`` on ``5_2_detail_route.odb``, access
points computed afresh. The router stopped at the end of its first
iteration with DRT-1231 (no access point for the scan enable pin of
``u_engine/g_lane[1].u_lane/result_destination[0]``); ``drt_retry.tcl``
destroyed the wires of ``scan_enable_leaf_1_12_net`` and the route ran
again: 177 violations after the 0th iteration, 82 after the 3rd, then 60
from the 6th through the 16th (56 Metal Spacing, 4 Short). Worse than the 16
it started from.

The router's checker alone (``drt::check_drc``) on the whole database held
over 48 GB and was killed out of memory; taken in 4 by 4 parts of the die,
it reported 1,967 markers in the first 12 parts (1,229 Lef58EolKeepOut, 236
Metal Spacing, 195 Corner Spacing, 192 Lef58SpacingEndOfLine, 110 Min Width,
4 Short) where the router counted 16. Sign-off's manual has the bare checker
report false markers at its tiles' edges; these markers were not sorted
further.

Repair 2: the nets at the violations routed again
-------------------------------------------------

For each of the 16 violations, the wires of the signal net with the fewest
pins among those it names were destroyed (7 nets: ``_04162_``,
``net36769``, ``net33633``, ``net33378``, ``_14213_``, ``net33059``,
``net33628``), then ``detailed_route -droute_end_iter 16 -no_pin_access``
with the access points that the detailed route stored. DRT-1231 again on the
same scan enable pin, and the same leaf net destroyed; then 904 violations
after the 0th iteration, 519, 490, 378 (3rd), 355, 346, 346, 345, and 341
from the 8th through the 15th, when the run was stopped.

Outcome
-------

Neither repair is taken into the flow: both left more violations than the
detailed route had. The four routing items that sign-off fails on a clean
make are on the pending list with these figures; the fourth name
(Lef58SpacingEndOfLine on M4) is inferred from this report, where that
violation sits with the M4 keep-out markers, and was not read from
sign-off. What both repairs share is the retry on DRT-1231, which routes a
scan enable leaf net of many loads again among the finished wires; a repair
that avoids it, or a routing stage that leaves no violation, is still to
be found.
