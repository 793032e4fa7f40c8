set ::clock_tree_built 1
source flow/scripts/open.tcl
# DRT_FROM_PASS1=1 starts from the first pass's database, in a process of
# its own: in run 25 the second pass, in the process that had run the
# first, was killed out of memory as well (anon-rss 46.7 GiB at four
# threads).
set from_pass1 [expr {[info exists ::env(DRT_FROM_PASS1)] && $::env(DRT_FROM_PASS1) eq "1"}]
if {$from_pass1} {
    open_stage $build/5_2_detail_route_pass1.odb
} else {
    open_stage $build/5_1_global_route.odb
}
set block [ord::get_db_block]

# The thread count is pinned, since the router's result depends on it.
set_thread_count 8
# The first pass stops after the router's 13th iteration. In run 21 it
# reached 2 violations at its 14th and held them through its 19th, at
# about 1.5 minutes an iteration. In run 25 (resistance-aware global route)
# 31 were left at the 13th, and the 14th, the router's first on its
# stubborn tiles, grew past the machine's 47 GB at eight threads and was
# killed (anon-rss 46.7 GiB). The database is written after the first pass;
# a second pass at four threads (DRT_SECOND_PASS=1) can take what is left,
# and the ECO round routes its own changes.
if {!$from_pass1} {
    detailed_route \
        -output_drc $build/reports/5_2_route_drc.rpt \
        -droute_end_iter 13 \
        -verbose 1
    write_db $build/5_2_detail_route_pass1.odb
}
set_thread_count 4
# From the first pass's database, the router takes the access points that the
# first pass stored rather than computing them again among its wires. Either
# way, in run 25 a scan flop's SE pin stopped the router at the end of its
# first iteration (DRT-1231): see drt_retry.tcl.
set pass2_args {}
if {$from_pass1} {
    lappend pass2_args -no_pin_access
}
# The second pass runs only with DRT_SECOND_PASS=1; otherwise the first
# pass's route is the stage's. In run 25 (run 26 record) the second pass took
# its first two iterations at 25 minutes each (every tile again, at four
# threads), went from 31 to 21 violations by its 6th, and its 7th, on
# stubborn tiles, held 44.6 GB at four threads and had not ended after 25
# minutes, with up to nine more to come; it was stopped.
set route_retries 0
if {![info exists ::env(DRT_SECOND_PASS)] || $::env(DRT_SECOND_PASS) ne "1"} {
    puts "second pass not run (DRT_SECOND_PASS=1 runs it): the first pass's route stands"
} else {
    source flow/scripts/drt_retry.tcl
    set route_retries [route_retrying $build/logs/5_2_detail_route.log \
        -output_drc $build/reports/5_2_route_drc.rpt \
        -droute_end_iter 17 \
        -verbose 1 {*}$pass2_args]
}
set_thread_count 8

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

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_def $build/5_2_detail_route.def
save_stage 5_2_detail_route [list router_violations $violations antenna_violations $antennas route_retries $route_retries]
