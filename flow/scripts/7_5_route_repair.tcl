# The last routing repair, on the hold round's database, in two sessions
# without the timer (ROUTE_REPAIR_STEP=check, then route). No routing stage
# before it is left to stand with the router's violations: the routing stage
# stops after the router's 13th iteration and each ECO route after its 7th,
# whatever is left, and a round that changes no wire routes nothing.
#  check: the router's own checker reads the whole database, as it is.
#  route: a database with no violation passes through with its wires as they
#         are. Otherwise the router runs again on the routed database: its
#         first three iterations route only nets without wires (none here)
#         and keep every other wire, and from the fourth on it rips up and
#         routes again the nets at each violation, as in any detailed route.
set build build/cbf
set source 7_5_hold_vt
set stage 7_5_route_repair
set step $::env(ROUTE_REPAIR_STEP)
if {$step ni {check route}} {
    error "route repair: ROUTE_REPAIR_STEP is check or route, not '$step'"
}
source flow/scripts/stage_report.tcl
set ::stage_report_timing 0
read_db $build/$source.odb
set block [ord::get_db_block]
set_thread_count 8

# violations in a report of the router's checker
proc report_violations {file_name} {
    if {![file exists $file_name]} {
        error "route repair: no checker report $file_name"
    }
    set violations 0
    set drc [open $file_name]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $drc
    return $violations
}

if {$step eq "check"} {
    file delete $build/reports/${stage}_check.rpt
    drt::check_drc -output_file $build/reports/${stage}_check.rpt
    puts "route repair: [report_violations $build/reports/${stage}_check.rpt] violations found by the router's checker on $source"
    exit
}

set found [report_violations $build/reports/${stage}_check.rpt]
set route_retries 0
if {$found == 0} {
    set violations 0
    set routed "no: no violation found"
} else {
    # Fillers carry no signal shape; they leave before the route, as in the
    # ECO route, and are placed again after. The router stops after its 16th
    # iteration; its 4th to 6th took run 33's ECO route from 649 violations
    # to none.
    remove_fillers
    source flow/scripts/drt_retry.tcl
    set route_retries [route_retrying $build/logs/${stage}.log \
        -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 16 -verbose 1]
    set violations [report_violations $build/reports/${stage}_drc.rpt]
    set routed "yes: $found violations found"
    if {$violations > 0} {
        puts "route repair: $violations violations left by the router (see $build/reports/${stage}_drc.rpt)"
    }
    set fillers {}
    foreach flavour {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    check_placement
    global_connect
}

# The database is written before any extraction.
save_stage $stage [list \
    checker_violations $found \
    routed_again $routed \
    route_retries $route_retries \
    router_violations $violations]
