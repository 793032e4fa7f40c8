# Routing repair on a routed database, in a session without the timer, from
# the database that ROUTE_REPAIR_SOURCE names to ROUTE_REPAIR_NAME. The
# routing stage stops after the router's 13th iteration and each ECO route
# after its 7th, whatever is left, and a round that changes no wire routes
# nothing; the flow repairs the routing stage's database (5_3_route_repair)
# and the hold round's (7_5_route_repair), the last before the final files.
#
# The violations are those of the router's report of the last detailed route
# that wrote the source's wires: the newest of the reports that
# ROUTE_REPAIR_DRC names (in build/cbf/reports). A database with none passes
# through with its wires. Otherwise, of the signal nets that each violation
# names, the one with the fewest pins loses its wires, and the router runs
# on the routed database with the access points that its earlier runs
# stored: its first three iterations route those nets afresh on their own
# guides among the other wires, and from the fourth on it rips up and routes
# again the nets at each violation left, up to its 16th iteration (its 17th
# would rip up and route again every tile of the die). The count that it
# leaves is the stage report's router_violations, and its report is the
# stage's (${name}_drc.rpt), empty where nothing was routed.
#
# On run 35's routing stage's database (16 violations), the router run again
# on the whole database with its access points computed afresh went to 177
# violations in its first iteration and left 60; and the router's checker
# alone (drt::check_drc) held over 48 GB on the whole die and was killed out
# of memory, and in 4 by 4 parts reported 1,967 markers in its first 12
# parts (sign-off's manual has the bare checker report false markers at its
# tiles' edges), so neither serves here.
set build build/cbf
foreach name {ROUTE_REPAIR_SOURCE ROUTE_REPAIR_NAME ROUTE_REPAIR_DRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route repair: $name is not set"
    }
}
set source $::env(ROUTE_REPAIR_SOURCE)
set stage $::env(ROUTE_REPAIR_NAME)
source flow/scripts/stage_report.tcl
set ::stage_report_timing 0
set_thread_count 8

# the source's report: the newest of the candidates
set source_drc ""
foreach name $::env(ROUTE_REPAIR_DRC) {
    set file_name $build/reports/$name
    if {[file exists $file_name] && ($source_drc eq "" || [file mtime $file_name] > [file mtime $source_drc])} {
        set source_drc $file_name
    }
}
if {$source_drc eq ""} {
    error "route repair: none of the router's reports $::env(ROUTE_REPAIR_DRC) is in $build/reports"
}
puts "route repair: violations from $source_drc"

# each violation of a report with the signal nets that it names
proc report_violations {file_name} {
    set block [ord::get_db_block]
    set violations {}
    set drc [open $file_name]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            lappend violations [list [string trim [string range $line 15 end]] {}]
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {![llength $violations]} {
                error "route repair: net $name before any violation in $file_name"
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\/ /} $name]]
            }
            if {$net eq "NULL"} {
                error "route repair: net $name of $file_name is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lset violations end 1 [concat [lindex $violations end 1] [list $net]]
            }
        }
    }
    close $drc
    return $violations
}

read_db $build/$source.odb
set block [ord::get_db_block]
set found [report_violations $source_drc]
puts "route repair: [llength $found] violations in $source_drc"

set route_retries 0
set rerouted {}
set violations 0
file delete $build/reports/${stage}_drc.rpt
if {![llength $found]} {
    close [open $build/reports/${stage}_drc.rpt w]
} else {
    foreach violation $found {
        lassign $violation type nets
        set chosen ""
        foreach net $nets {
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$chosen eq "" || $pins < $chosen_pins} {
                set chosen $net
                set chosen_pins $pins
            }
        }
        if {$chosen eq ""} {
            puts "route repair: $type names no signal net; the router takes it as it finds it"
            continue
        }
        if {[lsearch -exact $rerouted [$chosen getName]] < 0} {
            lappend rerouted [$chosen getName]
            if {[$chosen getWire] ne "NULL"} {
                odb::dbWire_destroy [$chosen getWire]
            }
            puts "route repair: $type: wires of [$chosen getName] ($chosen_pins pins) destroyed"
        }
    }

    # Fillers carry no signal shape; they leave before the route, as in the
    # ECO route, and are placed again after.
    set fillers 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr fillers
        }
    }
    if {$fillers} {
        remove_fillers
    }
    source flow/scripts/drt_retry.tcl
    set route_retries [route_retrying $build/logs/$stage.log \
        -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 16 -no_pin_access -verbose 1]
    if {![file exists $build/reports/${stage}_drc.rpt]} {
        error "route repair: the router wrote no report"
    }
    set violations [llength [report_violations $build/reports/${stage}_drc.rpt]]
    if {$fillers} {
        set masters {}
        foreach flavour {L R SL} {
            lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
        }
        filler_placement $masters
        check_placement
        global_connect
    }
    puts "route repair: [llength $found] violations found, [llength $rerouted] nets routed again, $violations violations left"
}

# The database is written before any extraction.
save_stage $stage [list \
    violations_found [llength $found] \
    rerouted_nets [llength $rerouted] \
    route_retries $route_retries \
    router_violations $violations]
