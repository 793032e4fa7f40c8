source checks/common.tcl
source flow/scripts/open.tcl
set database [check_read_db port_clock - CHECK_DATABASE]
set ::clock_tree_built 1
if {[catch {read_sdc flow/constraints/cbf_func.sdc} message]} {
    check_abort port_clock - "flow/constraints/cbf_func.sdc: $message"
}
check_parasitics $database
sta::worst_slack_cmd max

source flow/scripts/clock_arrival.tcl

# The clock gates and the macros are left out, as they are no sinks of the register tree.
set registers {}
set register_cells {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
    }
    lappend registers $pin
    dict set register_cells [get_full_name $cell] 1
}
if {![llength $registers]} {
    check_abort port_clock - "no registers on clk"
}

# registers on port paths
set at_ports {}
foreach {side pins} [list \
    input [get_fanout -from [get_ports in_*] -endpoints_only -flat] \
    output [get_fanin -to [get_ports out_*] -startpoints_only -flat]] {
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $register_cells [get_full_name $cell]]} {
            dict set at_ports [get_full_name $cell] $side
        }
    }
}
if {![dict size $at_ports]} {
    check_abort port_clock - "no registers on port paths"
}

set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]
puts [format "limit %.1f ps from the registers' mean, the larger of 5%% of the %.1f ps period and 30 ps" $limit $period]

set worst 0.0
foreach corner {slow fast} {
    set all {}
    set ports {}
    foreach pin $registers {
        set arrivals [clock_arrival $pin]
        if {![dict exists $arrivals $corner max]} {
            check_abort port_clock [format %.1f $limit] "[get_full_name $pin] has no propagated clock at $corner"
        }
        set latency [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2}]
        lappend all $latency
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $at_ports $cell]} {
            lappend ports [list $latency $cell [dict get $at_ports $cell]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set all [lsort -real $all]
    puts [format "%s: %d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $corner [llength $all] [lindex $all 0] $mean [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    foreach side {input output} {
        set group {}
        foreach entry $ports {
            if {[lindex $entry 2] eq $side} {
                lappend group [lindex $entry 0]
            }
        }
        if {[llength $group]} {
            set group [lsort -real $group]
            puts [format "%s: %3d %s port registers, insertion %.1f / %.1f / %.1f ps, spread %.1f ps" \
                $corner [llength $group] $side [lindex $group 0] [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] \
                [lindex $group end] [expr {[lindex $group end] - [lindex $group 0]}]]
        }
    }
    set off 0.0
    set where ""
    set over 0
    foreach entry $ports {
        lassign $entry latency cell side
        set distance [expr {abs($latency - $mean)}]
        if {$distance > $limit} {
            incr over
        }
        if {$distance >= $off} {
            set off $distance
            set where "$cell ([format %.1f $latency] ps)"
        }
    }
    puts [format "%s: farthest port register %.1f ps from the mean, %s; %d of %d over" $corner $off $where $over [llength $ports]]
    set worst [expr {max($worst, $off)}]
}

set pass [expr {$worst <= $limit}]
check_line port_clock [format %.1f $worst] [format %.1f $limit] $pass
exit [expr {$pass ? 0 : 1}]
