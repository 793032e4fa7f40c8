set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build/5_1_global_route.odb
set block [ord::get_db_block]

# The thread count is pinned, since the router's result depends on it.
set_thread_count 8
# One call of the router, from the global route to its 16th iteration; it
# stops earlier once no violation is left. The router keeps its access
# points and its markers only within one call: started again on a routed
# database, in a call of its own, it stops with DRT-1231 on a scan flop's
# SE pin that no change touched, and the retry (drt_retry.tcl) routes that
# pin's scan enable leaf net again among the finished wires. After the 13th
# iteration, the 14th takes the 13th's costs, the 15th and 16th raise the
# cost of fixed shapes and run on the tiles around the violations that are
# left; the 17th would rip up and route every tile again.
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 16 \
    -verbose 1

# ASAP7 has no antenna rules; a repair would cost another detailed route.
set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]
for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route \
        -output_drc $build/reports/5_2_route_drc.rpt \
        -verbose 1
    set antennas [check_antennas -report_file $build/reports/5_2_antennas.txt]
}

# violations left by the router
set violations 0
set drc [open $build/reports/5_2_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc

# A route with violations left does not pass on: the database is written
# under another name, for reading, and the stage fails.
if {$violations > 0} {
    write_db $build/5_2_detail_route_unclean.odb
    error "routing: $violations router violations left after the router's last iteration ($build/reports/5_2_route_drc.rpt); the database is $build/5_2_detail_route_unclean.odb"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_def $build/5_2_detail_route.def
save_stage 5_2_detail_route [list router_violations $violations antenna_violations $antennas]
