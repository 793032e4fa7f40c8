source flow/scripts/open.tcl
source flow/scripts/4_clock_report.tcl
source flow/scripts/lane_skew.tcl
open_stage $build/3_4_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# The tree builder would put the six SRAM clock pins on a macro tree of their
# own, clocked well before the flops. They are taken off the clock here and
# get drivers of their own once the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# Register tree. Buffers every 40 um keep the slew of the long upper branches,
# which wire resistance sets at every corner alike, under the limit.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -distance_between_buffers 40 \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# The SDC drives the clock port with a BUFx2, and the tree's root stands far
# from the pin. A strong buffer at the pin keeps that net short.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [microns [$clock_pin xMin]] [microns [$core yMin]]] \
    -buffer_name clock_input_buffer -net_name clock_input
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# nets of the tree below a net, through its buffers and inverters only, so
# that a gated branch is never taken for an ungated macro
proc subtree {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match sram_clock_driver_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# the pin of a net nearest a point, and its distance in um
proc nearest_pin {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [microns [expr {abs($px - $x) + abs($py - $y)}]]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $px $py]
        }
    }
    return $nearest
}

# SRAM clock drivers. Each SRAM clock pin gets a buffer of its own beside the
# pin, which keeps the 25 fF pin off a long wire. The buffer is fed from the
# net of the register tree that brings the pin nearest the registers' mean
# arrival at the slow corner. A round predicts each pin's arrival from every
# net, from the buffer's delay measured on its present one, and moves the taps
# that the prediction improves. Wire to the tap costs 0.3 ps an um in the
# choice, since it loads the tree net, and 1 ps an um on a net that also
# clocks registers, whose slew it would raise.
set driver_master [$db findMaster BUFx12f_ASAP7_75t_L]
set halo 2.16
set wire_delay 0.2
set drivers {}
set index 0
foreach entry $macro_clocks {
    lassign $entry macro root
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set candidates {}
    foreach net [subtree $root] {
        if {$net ne $root && [driver_pin $net] ne "" && [llength [$net getITerms]] > 1} {
            set weight 0.3
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    set weight 1.0
                }
            }
            lappend candidates [list $net [lindex [nearest_pin $net $x $y] 0] $weight]
        }
    }
    if {![llength $candidates]} {
        error "[$macro getName]: no tree net below [$root getName]"
    }

    set buffer [odb::dbInst_create $block $driver_master "sram_clock_driver_$index"]
    set output [odb::dbNet_create $block "sram_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set macro_box [$macro getBBox]
    if {$x <= [$macro_box xMin] + [dbu 1.0]} {
        set place_x [expr {[$macro_box xMin] - [dbu [expr {$halo + 0.5}]] - [$driver_master getWidth]}]
    } else {
        set place_x [expr {[$macro_box xMax] + [dbu [expr {$halo + 0.5}]]}]
    }
    set place_y [expr {min($y, [[$block getCoreArea] yMax] - [$driver_master getHeight])}]
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED

    # first guess: 40 ps for the buffer and its short wire
    dict set drivers $index [list $macro $buffer $candidates 40.0]
    incr index
}

proc tap_distance {candidates net} {
    foreach candidate $candidates {
        if {[lindex $candidate 0] eq $net} {
            return [lrange $candidate 1 2]
        }
    }
    return {0.0 0.0}
}

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name registers means
    set target [expr {1e12 * [dict get $means slow]}]
    set moved 0
    dict for {index driver} $drivers {
        lassign $driver macro buffer candidates delay
        set input [$buffer findITerm A]
        set present [$input getNet]
        set cost 1e9
        if {$present ne "NULL"} {
            set arrival [pin_arrival "[$macro getName]/clk" slow]
            lassign [tap_distance $candidates $present] distance weight
            set delay [expr {$arrival - [pin_arrival [driver_pin $present] slow] - $wire_delay * $distance}]
            set cost [expr {abs($arrival - $target) + $weight * $distance}]
            dict set drivers $index [list $macro $buffer $candidates $delay]
        }
        set best {}
        foreach candidate $candidates {
            lassign $candidate net distance weight
            set predicted [expr {[pin_arrival [driver_pin $net] slow] + $delay + $wire_delay * $distance - $target}]
            set predicted_cost [expr {abs($predicted) + $weight * $distance}]
            if {![llength $best] || $predicted_cost < [lindex $best 0]} {
                set best [list $predicted_cost $net]
            }
        }
        lassign $best predicted_cost net
        if {$net ne $present && $predicted_cost < $cost - 3.0} {
            if {$present ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
# the lanes' round stage one tree level earlier (flow/scripts/lane_skew.tcl)
set round_registers [lane_round_skew]
detailed_placement
estimate_parasitics -placement
set report_lines {}
dict for {index driver} $drivers {
    lassign $driver macro buffer candidates delay
    set net [[$buffer findITerm A] getNet]
    lappend report_lines [format "%s from %s, %.1f um away" \
        [string map {\\ {}} [$macro getName]] [$net getName] [lindex [tap_distance $candidates $net] 0]]
}

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc flow/constraints/cbf_func.sdc

# Setup is repaired by sizing, Vt swap and cloning only. With buffering the
# repair strung 13 buffers in series on one path into the register file.
# The worst fifth of the failing endpoints are repaired: on run 19's tree a
# repair of all 2,761 had WNS stalled at -53.6 ps from its first minutes and
# was still cutting TNS after 90 minutes. The global-route stage repairs
# again on the routed estimate.
repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_buffering -verbose

# Both corners are loaded, so hold is repaired at the fast one. The margin
# covers the difference to sign-off's one-corner sessions.
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

set figures [clock_report]
lappend figures lane_round_clock "$round_registers registers on early buffers"
foreach line $report_lines {
    lappend figures sram_tap $line
}
save_stage 4_1_cts $figures
