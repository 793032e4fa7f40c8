source flow/scripts/open.tcl
open_stage $build/3_3_repair.odb
set block [ord::get_db_block]

# Placement repair works on the Steiner estimate, which cannot see where the
# router detours. On run 16 it left the program ROM's decode nets on small
# cells that the global route read 60 ps worse. The last repair therefore runs
# on the global-route estimate with the flow's layer adjustments, as the
# global-route stage and the placement gate route. repair_design and
# repair_timing re-route the nets that they change on their own, so the router
# is not put into its incremental mode around them. The routing is not kept:
# the clock tree moves cells, and the global-route stage routes afresh.
# The cells are mirrored first, so that the repair sees the final pin
# positions. A fresh route of the repaired placement read 30 to 40 ps worse
# than the repair's own routes (run 18: -56.6 against -27.1 ps; run 19: -62.3
# against -20.9 ps), on nets that the repair had not touched and that the
# fresh route took round other ways. The repair therefore works to a margin of
# 20 ps, and a second round routes the repaired placement afresh and repairs
# what that route shows.
detailed_placement
optimize_mirroring
routing_adjustments
set route_figures {}
foreach round {1 2} {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    lappend route_figures setup_wns_route_$round "[format %.1f [sta::worst_slack -max -corner slow]] ps"
    repair_design
    repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
    estimate_parasitics -global_routing
    lappend route_figures setup_wns_route_repair_$round "[format %.1f [sta::worst_slack -max -corner slow]] ps"
    lappend route_figures setup_tns_route_repair_$round "[format %.1f [sta::total_negative_slack -max -corner slow]] ps"
    detailed_placement
}

check_placement -verbose

# Macros must lie in the core, apart from each other, where the floorplan put them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "[$inst getName] is not fixed"
        }
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] is outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on the grid
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# every endpoint constrained and every register clocked, in both modes
proc check_constrained {mode} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    if {[regexp -line {^Warning.*$} $messages warning]} {
        error "$mode: $warning"
    }
}
estimate_parasitics -placement
check_constrained func
report_stage 3_4_detail_place $route_figures
read_constraints flow/constraints/cbf_shift.sdc
check_constrained shift

write_db $build/3_4_detail_place.odb
