# Routing repair on a routed database, in two sessions without the timer
# (ROUTE_REPAIR_STEP = route, then reroute), from the database that
# ROUTE_REPAIR_SOURCE names to ROUTE_REPAIR_NAME. The routing stage stops after
# the router's 13th iteration and each ECO route after its 7th, whatever is
# left, and a round that changes no wire routes nothing; the flow repairs the
# routing stage's database (5_3_route_repair) and the hold round's
# (7_5_route_repair), the last before the final files.
#  route:   the router runs again on the routed database. Its first iteration
#           routes only nets without wires (none here), keeps every other
#           wire and counts the violations; with none it stops there.
#           Otherwise its second and third do the same, and from the fourth
#           on it rips up and routes again the nets at each violation, as in
#           any detailed route.
#  reroute: where the route left violations, the wires of every signal net
#           that they name are destroyed, and the router runs again: those
#           nets are routed afresh on their own guides among the other wires
#           in its first three iterations, and the violations left are
#           repaired from the fourth.
# A violation left after the reroute stays in the stage's report
# (router_violations), for sign-off's routing check to judge. The router's
# checker alone (drt::check_drc) is no gate here. On run 35's routing
# stage's database, where the router counted 16 violations, the checker held
# over 48 GB on the whole die and was killed out of memory; taken in 4 by 4
# parts, it reported 1,967 markers in the first 12 parts (1,229 of them
# Lef58EolKeepOut), and sign-off's manual has the bare checker report false
# markers at its tiles' edges.
set build build/cbf
foreach name {ROUTE_REPAIR_SOURCE ROUTE_REPAIR_NAME ROUTE_REPAIR_STEP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route repair: $name is not set"
    }
}
set source $::env(ROUTE_REPAIR_SOURCE)
set stage $::env(ROUTE_REPAIR_NAME)
set step $::env(ROUTE_REPAIR_STEP)
if {$step ni {route reroute}} {
    error "route repair: ROUTE_REPAIR_STEP is route or reroute, not '$step'"
}
source flow/scripts/stage_report.tcl
set ::stage_report_timing 0
set_thread_count 8

# The violations in the router's report; the session deletes the report
# before the router runs, so that none is read from an earlier run.
proc report_violations {file_name} {
    if {![file exists $file_name]} {
        error "route repair: no report $file_name"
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

# the signal nets that a report's violations name
proc report_nets {file_name} {
    set block [ord::get_db_block]
    set nets [dict create]
    set drc [open $file_name]
    while {[gets $drc line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\/ /} $name]]
            }
            if {$net eq "NULL"} {
                error "route repair: net $name of $file_name is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    close $drc
    return $nets
}

# Fillers carry no signal shape; a database that has them loses them before
# the route, as in the ECO route, and has them placed again after.
proc route_again {log_name drc_name} {
    global build
    set fillers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr fillers
        }
    }
    if {$fillers} {
        remove_fillers
    }
    # The router stops after its 16th iteration: its 17th would rip up and
    # route again every tile of the die.
    file delete $build/reports/$drc_name
    source flow/scripts/drt_retry.tcl
    set retries [route_retrying $build/logs/$log_name.log \
        -output_drc $build/reports/$drc_name -droute_end_iter 16 -verbose 1]
    if {$fillers} {
        set masters {}
        foreach flavour {L R SL} {
            lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
        }
        filler_placement $masters
        check_placement
        global_connect
    }
    return $retries
}

if {$step eq "route"} {
    read_db $build/$source.odb
    set route_retries [route_again $stage ${stage}_drc.rpt]
    set violations [report_violations $build/reports/${stage}_drc.rpt]
    # the count after the router's first iteration, from its log
    set log [open $build/logs/$stage.log]
    set text [read $log]
    close $log
    if {![regexp {Start 0th optimization iteration.*?Number of violations = (\d+)} $text -> found]} {
        error "route repair: no count of the first iteration in $build/logs/$stage.log"
    }
    puts "route repair: $found violations found, $violations left by the router"
    # The database is written before any extraction. The figures go to the
    # reroute session too, as a Tcl dictionary.
    set report [list \
        violations_found $found \
        route_retries $route_retries \
        route_violations $violations \
        rerouted_nets none \
        router_violations $violations]
    set out [open $build/reports/${stage}_route.dict w]
    puts $out $report
    close $out
    save_stage $stage $report
    exit
}

# reroute
set in [open $build/reports/${stage}_route.dict]
set report [read $in]
close $in
if {![dict exists $report route_violations]} {
    error "route repair: no route_violations in $build/reports/${stage}_route.dict"
}
if {[dict get $report route_violations] == 0} {
    puts "route repair: no violation left by the route, nothing to route again"
    exit
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set nets [report_nets $build/reports/${stage}_drc.rpt]
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route repair: wires of $name destroyed"
}
set reroute_retries [route_again ${stage}_reroute ${stage}_reroute_drc.rpt]
set violations [report_violations $build/reports/${stage}_reroute_drc.rpt]
puts "route repair: $violations violations left after the reroute"
dict set report rerouted_nets [dict size $nets]
dict set report route_retries [expr {[dict get $report route_retries] + $reroute_retries}]
dict set report router_violations $violations
save_stage $stage $report
