set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $build/5_2_detail_route.odb
set block [ord::get_db_block]

# Plain fillers only, in each flavour, since a gap takes the implant of the
# cells beside it. Decap cells placed after routing can break the spacing to
# the wires above them, and every row must be filled for the wells' taps.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# Row length left empty, summed over the rows. Every cell of this kit is one
# row tall, so a cell belongs to the row at its origin.
set row_length [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_length [$box yMin] [$box dx]
}
set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        dict incr used [lindex [$inst getLocation] 1] [$master getWidth]
    }
}
set empty 0
dict for {y length} $row_length {
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    incr empty [expr {$length - $filled}]
}
if {$empty != 0} {
    error "rows left unfilled: [microns $empty] um"
}

set fill_count 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fill_count
    }
}
save_stage 6_1_fill [list fill_cells $fill_count]
