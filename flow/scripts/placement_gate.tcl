# Placement gate: the detailed-placement database timed at SS on the
# global-route estimate with the layer capacitance fitted to the extraction
# (open.tcl), which tracks the routed result on the worst paths (run 10). It
# routes with the flow's layer adjustments, as the global-route stage does:
# without them the router used the layers' full capacity and read 30 ps kinder
# on run 14's database (-26.4 ps against -56.0). The clock is ideal, with its
# uncertainty, OCV and the scan and clock-gate cells of the placed netlist.
# The routing is not saved. The gate's limit is a setup WNS of -52 ps or
# better; a worse figure, or a missing figure, fails.
source flow/scripts/open.tcl
set source [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build/3_4_detail_place.odb"}]
set limit -52.0
open_stage $source
routing_adjustments
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set lines [list [format "%-24s %s" stage placement_gate] [format "%-24s %s" source $source]]
lappend lines [format "%-24s %.1f ps" setup_wns_slow $wns]
lappend lines [format "%-24s %.1f ps" setup_tns_slow $tns]
lappend lines [format "%-24s %.1f ps" limit $limit]

# failing paths by start and end register group, worst first
set families [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    set names {}
    foreach side {startpoint endpoint} {
        set name [get_full_name [get_property $path $side]]
        regsub -all {\[[0-9]+\]} $name {} name
        regsub {/[^/]*$} $name {} name
        regsub {\.words.*} $name {.words} name
        lappend names $name
    }
    set key [join $names " -> "]
    set slack [get_property $path slack]
    if {[dict exists $families $key]} {
        lassign [dict get $families $key] count worst
        dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set families $key [list 1 $slack]
    }
}
set rows {}
dict for {key value} $families {
    lappend rows [list [lindex $value 1] [lindex $value 0] $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row worst count key
    lappend lines [format "path_family %8.1f ps %5d  %s" $worst $count $key]
}
set verdict [expr {$wns >= $limit ? "PASS" : "FAIL"}]
lappend lines [format "%-24s %s" gate $verdict]

file mkdir $build/reports
set out [open $build/reports/placement_gate.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$verdict ne "PASS"} {
    error "placement gate: setup WNS [format %.1f $wns] ps is worse than $limit ps"
}
