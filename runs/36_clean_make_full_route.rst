36 Clean make with the routing stage that fails on violations left
===================================================================

A clean ``make build/cbf/5_2_detail_route.odb`` of commit ebcb364 from an
empty build folder at the flow's eight threads. At this commit the routing
stage runs the router once, to its 16th iteration at most, and fails with
any violation left, writing its database as ``5_2_detail_route_unclean.odb``
for reading; the routes of the ECO and mending rounds do the same. The RTL,
constraints and stages up to global route are those of runs 35 and 6ab84b2.

Stages
------

=====================  ===========  ========  ===========  =============  ============
stage                  ended        cells     utilization  setup SS (ps)  hold FF (ps)
=====================  ===========  ========  ===========  =============  ============
synthesis              13:26        112,133                -74.9          -17.9
global placement       13:47        119,310   51.4 %       -383.3         -15.3
repair (3_3)           14:30        120,748   51.9 %       -38.1          0.0
detailed placement     15:33        121,012   52.0 %       -41.9          0.0
clock tree (4_1)       18:21        124,119   53.0 %       -59.1          +9.9
global route (5_1)     not ended
=====================  ===========  ========  ===========  =============  ============

Setup and hold are the stage reports' figures on the flow's estimates. The
synthesis has the cell count of run 35's (112,133), the same text through
the same script. The clock tree stage with its setup
and hold repair took 2 h 48 min (15:33 to 18:21). Global route had started
and detailed routing was not reached within the working session, so this
run measures nothing of the routing stage.

CI beside it
------------

``.ci/run`` on a clean clone of commit ebcb364 with an empty HOME, run beside
this run's synthesis and placement: passed in 38 min 58 s; and of the commit that records this run, in
40 min 58 s, beside its clock tree and global route.

Outcome
-------

Whether this commit's synthesis routes to no violation by the router's 16th
iteration is still open. The full chain from synthesis to sign-off takes
9 to 12 hours at eight threads (this run: 5 h 05 min from synthesis to the
end of the clock tree; run 35: 3 h 06 min to global route and 2 h 34 min for the router's
first 13 iterations), longer than one working session, so a clean
``make signoff`` of this flow needs a build folder kept between sessions.
