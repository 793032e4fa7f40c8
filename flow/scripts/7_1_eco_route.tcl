# The ECO round's detailed route, in a session without the timer, on the
# database that 7_1_eco.tcl repaired; ECO_NAME names a further round.
set build build/cbf
set eco 7_1_eco
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
    set eco $::env(ECO_NAME)
}
source flow/scripts/stage_report.tcl
set ::stage_report_timing 0
set in [open $build/reports/${eco}_repair.txt]
set repair [read $in]
close $in
# a clean database was written by the repair session as it was
if {[dict exists $repair clean]} {
    exit
}
read_db $build/${eco}_repaired.odb
set block [ord::get_db_block]

# The router runs to its 16th iteration at most, as the routing stage's does,
# and stops earlier once no violation is left. On a routed database it can
# stop with DRT-1231 on a pin that no change touched: drt_retry.tcl then
# destroys that pin's net and routes again.

source flow/scripts/drt_retry.tcl

# A round that changed no wire (Vt swaps only) has nothing to route.
if {[dict get $repair nets_routed_again] == 0} {
    set route_retries 0
    set violations "none routed: no wire changed"
} else {
    set_thread_count 8
    set route_retries [route_retrying $build/logs/${eco}_route.log \
        -output_drc $build/reports/${eco}_route_drc.rpt -droute_end_iter 16 -verbose 1]

    set violations 0
    set drc [open $build/reports/${eco}_route_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $drc
    # A route with violations left does not pass on: the database is written
    # under another name, for reading, and the round fails.
    if {$violations > 0} {
        write_db $build/${eco}_unclean.odb
        error "routing: $violations router violations left after the router's last iteration ($build/reports/${eco}_route_drc.rpt); the database is $build/${eco}_unclean.odb"
    }
}

set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# The slack before is in extracted parasitics. The database is written
# before any extraction.
save_stage $eco [concat $repair [list \
    route_retries $route_retries \
    router_violations $violations]]
