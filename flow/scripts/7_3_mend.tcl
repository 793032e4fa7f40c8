set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/4_clock_report.tcl
# The mending round, on the ECO round's final database and its extraction.
# Three rules, each judged on the extraction before any cell changes:
#  - a register clock pin whose slew at the typical corner (estimated as in
#    the stage reports) is over the aim gets a leaf buffer of its own beside
#    its register;
#  - a driver of a pin over the slew limit at the slow corner takes the
#    largest drive of its own function and Vt;
#  - on the worst path of each endpoint that fails setup at the slow corner,
#    a net of at least fanout_bound loads is split: the loads nearer to its
#    failing loads than to its driver move behind a new buffer at their
#    centre.
# Only new and resized cells move, and only the nets on their pins are routed
# again, in a session of its own (7_1_eco_route.tcl, ECO_NAME=7_3_mend).
set eco_source 7_2_final
set eco 7_3_mend
open_stage $build/$eco_source.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_source.spef
}

# Sign-off holds register clock pins to 60 ps at the typical corner; the
# estimate read 97.5 ps where sign-off read 96.3 ps on run 32, so 10 ps are
# kept back.
set clock_slew_aim 50.0
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set slew_margin 0.0
set fanout_bound 24
# loads within this slack of failing count as failing ones
set setup_margin 10.0

set before_setup [sta::worst_slack -max -corner slow]
set before_tns [sta::total_negative_slack -max -corner slow]
set before_hold [sta::worst_slack -min -corner fast]
puts [format "mend: before, setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF" $before_setup $before_tns $before_hold]

# the cells as routed, by name, and the pins of every signal net
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 1. clock pins over the aim, judged on the extraction
set late_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set slow [pin_slew $name slow]
    set fast [pin_slew $name fast]
    set typical [expr {$fast + 0.35 * ($slow - $fast)}]
    if {$typical > $clock_slew_aim} {
        lappend late_clock_pins [list $name $typical]
    }
}
# 2. drivers of pins over the slew limit at the slow corner
report_check_types -max_slew -violators -corner slow > $build/reports/${eco}_slew_before.txt
set slew_drivers [dict create]
set in [open $build/reports/${eco}_slew_before.txt]
while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
close $in

# the first edits; their nets take the placement estimate
est::set_parasitics_src placement
set clock_buffers 0
foreach entry $late_clock_pins {
    lassign $entry name typical
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    lassign [inst_centre [$iterm getInst]] x y
    incr clock_buffers
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets [$net getName]] -load_pins [list [get_pins $name]] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_mend_$clock_buffers -net_name clknet_mend_$clock_buffers
    puts [format "mend clock: %s at %.1f ps (typical estimate) gets its own leaf, clkbuf_mend_%d" $name $typical $clock_buffers]
}

set slew_resized 0
set db [ord::get_db]
dict for {name one} $slew_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9a-z]+?)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function size suffix flavour]} {
        puts "mend slew: $name ($master) has no family of drives"
        continue
    }
    set best ""
    set best_size [string map {p .} $size]
    foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${function}x(\[0-9p\]+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_size]
                    && ![string match *p* $other_size] && $other_size > $best_size} {
                set best [$other getName]
                set best_size $other_size
            }
        }
    }
    if {$best eq ""} {
        puts "mend slew: $name ($master) is the largest of its family"
        continue
    }
    $inst swapMaster [$db findMaster $best]
    incr slew_resized
    puts "mend slew: $name $master -> $best"
}

# 3. setup: nets of many loads on the failing paths, timed after the first
# edits
set split_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] >= $fanout_bound} {
            dict set split_nets [get_full_name $net] [get_full_name $pin]
        }
    }
}
set split_buffers 0
dict for {net_name driver_name} $split_nets {
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    lassign [inst_centre [$driver getInst]] dx dy
    set loads {}
    set failing {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        lassign [inst_centre [[sta::sta_to_db_pin $pin] getInst]] x y
        lappend loads [list [get_full_name $pin] $x $y]
        if {$slack ne "INF" && $slack < $setup_margin} {
            lappend failing [list $x $y]
        }
    }
    if {![llength $failing]} {
        continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap p $failing {lindex $p 0}]] / [llength $failing]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $failing {lindex $p 1}]] / [llength $failing]}]
    set moved {}
    set sx 0
    set sy 0
    foreach load $loads {
        lassign $load name x y
        if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
            lappend moved [get_pins $name]
            incr sx $x
            incr sy $y
        }
    }
    if {[llength $moved] < 2 || [llength $moved] == [llength $loads]} {
        continue
    }
    set buffer [[$driver getInst] getMaster]
    if {![string match BUF* [$buffer getName]]} {
        set buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
    }
    incr split_buffers
    insert_buffer -buffer_cell [$buffer getName] -net [get_nets $net_name] -load_pins $moved \
        -location [list [microns [expr {$sx / [llength $moved]}]] [microns [expr {$sy / [llength $moved]}]]] \
        -buffer_name split_mend_$split_buffers -net_name split_net_mend_$split_buffers
    puts [format "mend setup: %s (%d loads, %d failing) split: %d loads behind split_mend_%d (%s)" \
        $net_name [llength $loads] [llength $failing] [llength $moved] $split_buffers [$buffer getName]]
}

# Only new and resized cells move: the rest are locked while they are
# legalized, and placed again after.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# After the edits the timer's running worst slack is stale (it read -873 ps
# where no path end was below +1 ps), so the figures come from the path ends.
proc path_end_slacks {min_max corner} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        lappend slacks [$path_end slack]
    }
    return $slacks
}
set worst [lindex [find_timing_paths -path_delay max -corner slow] 0]
set after_setup [expr {[$worst slack] * 1e12}]
set after_tns [expr {[tcl::mathop::+ 0 {*}[path_end_slacks max slow]] * 1e12}]
set worst [lindex [find_timing_paths -path_delay min -corner fast] 0]
set after_hold [expr {[$worst slack] * 1e12}]
foreach entry $late_clock_pins {
    set name [lindex $entry 0]
    set slow [pin_slew $name slow]
    set fast [pin_slew $name fast]
    puts [format "mend clock: %s now %.1f ps (typical estimate), arrival %+.1f ps at SS" $name \
        [expr {$fast + 0.35 * ($slow - $fast)}] [pin_arrival $name slow]]
}
puts [format "mend: after the edits, setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF, extraction and estimates" \
    $after_setup $after_tns $after_hold]
report_checks -path_delay max -corner slow -fields {slew cap fanout input_pin} -digits 1 > $build/reports/${eco}_setup_estimate.txt
report_check_types -max_slew -violators -corner slow > $build/reports/${eco}_slew_after.txt

# nets on new, moved and resized cells, and nets whose pins changed
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName] && [dict get $locations $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "mend route: $name routed again"
}
# The nets that go again are routed globally as the global-route stage routes
# them, with the resistance-aware share GRT_CRITICAL_NETS. Without it, the
# CORDIC branch net that a first attempt on run 32 routed again took M4 and M5
# for 240 of its 414 um, where the tree's own route had 357 of 367 um on M6
# and M7, and the slew at its loads went from 154 to 372 ps. With the share
# of 10 its guides on that database lie as the tree's own did (M6 184 and M7
# 214 um against 183 and 212); a clock layer range of M6 to M7 alone, or M4
# and M5 left with a tenth of their capacity, left 190 um or more on M4
# and M5.
if {[dict size $touched] > 0} {
    routing_adjustments
    set grt_args {}
    if {[info exists ::env(GRT_CRITICAL_NETS)] && $::env(GRT_CRITICAL_NETS) ne ""} {
        lappend grt_args -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware
    }
    global_route -congestion_iterations 100 -allow_congestion {*}$grt_args
}

write_db $build/${eco}_repaired.odb
set out [open $build/reports/${eco}_repair.txt w]
puts $out [list \
    slack_before [format "setup %.1f ps, hold %.1f ps" $before_setup $before_hold] \
    slack_estimate [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps" $after_setup $after_tns $after_hold] \
    clock_pins_over_aim [llength $late_clock_pins] \
    clock_leaf_buffers_added $clock_buffers \
    slew_drivers_resized $slew_resized \
    split_buffers_added $split_buffers \
    cells_added $added \
    nets_routed_again [dict size $touched]]
close $out
