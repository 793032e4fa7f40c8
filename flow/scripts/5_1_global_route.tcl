set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/4_clock_report.tcl
source flow/scripts/buffer_chains.tcl
open_stage $build/4_1_cts.odb
set block [ord::get_db_block]

# The repair after the tree strung up to 13 buffers in series on a lane's
# result path into the register file. Such runs go before the router sees
# them, and the repairs below resize and clone rather than buffer.
lassign [remove_buffer_chains 3] chains chain_buffers

# capacity kept back on each layer (open.tcl)
routing_adjustments

# usage and overflow from the router's last congestion table
proc congestion {log} {
    set total [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%.*$} $log] end]
    if {![regexp {([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $total -> usage horizontal vertical overflow]} {
        error "no congestion table in the global router's output"
    }
    return [list $usage $overflow]
}

pin_access
utl::teeStringBegin
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $build/reports/5_1_congestion.rpt \
    -verbose
lassign [congestion [utl::teeStringEnd]] usage overflow
estimate_parasitics -global_routing

# Repair in global-route parasitics. Only the nets that the repair changes
# are routed again: a fresh route of every net after the repair gave back 50
# to 80 ps of it. The slew margin covers the far pins of the long buffered
# nets, whose slew the extraction reads up to 1.5 times the estimate.
global_route -start_incremental
repair_design -slew_margin 20

# The incremental router has wrapped an edge's usage round (65,535 on one
# edge, GRT-0229) inside the setup repair (run 15). The repair then carries on
# with the design routed afresh, outside the incremental mode.
set incremental 1
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -verbose} message]} {
    puts "setup repair stopped in the incremental route ($message), routing afresh"
    set incremental 0
    detailed_placement
    global_route -congestion_iterations 100 -verbose
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -verbose
}
repair_timing -hold -hold_margin 10 -verbose
detailed_placement

# The incremental route once wrapped its demand on M5 and M6 round (65,529
# on one edge, GRT-0115). The design is then routed afresh.
if {!$incremental || [catch {global_route -end_incremental} message]} {
    puts "incremental route failed ($message), routing afresh"
    utl::teeStringBegin
    global_route \
        -congestion_iterations 100 \
        -congestion_report_file $build/reports/5_1_congestion.rpt \
        -verbose
    lassign [congestion [utl::teeStringEnd]] usage overflow
}
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so the check is expected to be
# empty. The repair stays so that a later LEF with rules is honoured.
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
if {$antennas} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement
    set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
}

set figures [list buffer_chains "$chains ($chain_buffers buffers)" routing_usage "$usage %" overflow $overflow antenna_violations $antennas]
lappend figures {*}[clock_report]
save_stage 5_1_global_route $figures
