set ::clock_tree_built 1
source flow/scripts/open.tcl
# Hold by Vt swaps on the mending round's final database and its extraction.
# A Vt swap keeps the cell's footprint, pins and obstructions, so every wire
# stays and the extraction stays the layout's; no cell is added or moved.
# On run 33's mended database the CORDIC branch net, routed again, brought
# the CORDIC's leaves up to 20 ps later at FF, and 16 scan inputs of CORDIC
# registers missed hold. In turn, for each endpoint that still misses hold at
# FF:
#  1. the leaf buffer that clocks its register and that leaf's parent take
#     the SLVT flavour (an earlier capture clock);
#  2. its launching register takes the RVT flavour (a later launch);
#  3. the parent's parent takes the SLVT flavour;
#  4. its launching register takes the RVT flavour, for the endpoints that
#     step 3 made miss (registers launched from the earlier branch);
#  5. the leaf buffer that clocks its launching register takes the RVT
#     flavour (a later launch clock);
#  6. the next buffer up the capture clock takes the SLVT flavour.
# A step that leaves setup at SS worse than before the round, or hold worse
# than before the step, is undone. On
# run 33, steps 1 to 3 gave -1.7 ps on 5 endpoints, and sign-off read the
# same.
set source 7_4_final
set stage 7_5_hold_vt
open_stage $build/$source.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$source.spef
}

# A path end belongs to the search that found it, so each figure is read
# before the next search.
proc worst_slack_of {min_max corner} {
    return [expr {[[lindex [find_timing_paths -path_delay $min_max -corner $corner] 0] slack] * 1e12}]
}
proc failing_hold {} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        lappend ends [list [get_full_name [$path_end pin]] [get_full_name [[[$path_end path] start_path] pin]]]
    }
    return $ends
}
proc figures {} {
    set setup [worst_slack_of max slow]
    set hold [worst_slack_of min fast]
    return [list $setup $hold [llength [failing_hold]]]
}
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
# the clock buffer above a register's clock pin, levels up (1: its leaf)
proc clock_buffer {register levels} {
    set iterm [$register findITerm CLK]
    for {set level 1} {$level <= $levels} {incr level} {
        if {$iterm eq "NULL"} {
            return NULL
        }
        set buffer [driver_of $iterm]
        if {$buffer eq "NULL" || ![regexp {^BUFx} [[$buffer getMaster] getName]]} {
            return NULL
        }
        set iterm [$buffer findITerm A]
    }
    return $buffer
}
set swaps {}
proc swap_flavour {inst from to} {
    global swaps
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_($from)\$" $master "_ASAP7_75t_$to" other] || $other eq $master} {
        return
    }
    $inst swapMaster [[ord::get_db] findMaster $other]
    lappend swaps [list [$inst getName] $master $other]
    puts "hold vt: [$inst getName] $master -> $other"
}
proc register_of {pin_name} {
    set cells [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$cells eq ""} {
        return NULL
    }
    return [sta::sta_to_db_inst $cells]
}

set before [figures]
puts [format "hold vt: before, setup %.1f ps at SS, hold %.1f ps at FF (%d endpoints)" {*}$before]
set passes {}
set current $before
foreach step {clock launch grandparent launch launch_leaf great_grandparent} {
    set failing [failing_hold]
    if {![llength $failing]} {
        break
    }
    set first_swap [llength $swaps]
    foreach entry $failing {
        lassign $entry end start
        set capture [register_of $end]
        set launch [register_of $start]
        if {$capture eq "NULL"} {
            continue
        }
        switch $step {
            clock {
                foreach level {1 2} {
                    set buffer [clock_buffer $capture $level]
                    if {$buffer ne "NULL"} {
                        swap_flavour $buffer L|R SL
                    }
                }
            }
            launch {
                if {$launch ne "NULL" && [regexp {^SDF} [[$launch getMaster] getName]]} {
                    swap_flavour $launch L|SL R
                }
            }
            launch_leaf {
                if {$launch ne "NULL" && [regexp {^SDF} [[$launch getMaster] getName]]} {
                    set buffer [clock_buffer $launch 1]
                    if {$buffer ne "NULL"} {
                        swap_flavour $buffer L|SL R
                    }
                }
            }
            grandparent - great_grandparent {
                set buffer [clock_buffer $capture [expr {$step eq "grandparent" ? 3 : 4}]]
                if {$buffer ne "NULL"} {
                    swap_flavour $buffer L|R SL
                }
            }
        }
    }
    set after [figures]
    if {[lindex $after 0] < [lindex $before 0] - 0.05 || [lindex $after 1] < [lindex $current 1] - 0.05} {
        # undone: setup at SS worse than before the round, or hold worse
        # than before the step
        foreach swap [lreverse [lrange $swaps $first_swap end]] {
            lassign $swap name master other
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
            puts "hold vt: $name back to $master"
        }
        set swaps [lrange $swaps 0 [expr {$first_swap - 1}]]
        set undone [format "setup %.1f ps, hold %.1f ps (%d endpoints), undone" {*}$after]
        lappend passes $step $undone
        puts "hold vt: the $step step undone, $undone"
        continue
    }
    set current $after
    lappend passes $step [format "setup %.1f ps, hold %.1f ps (%d endpoints)" {*}$after]
    puts [format "hold vt: after the %s step, setup %.1f ps at SS, hold %.1f ps at FF (%d endpoints)" $step {*}$after]
}
report_checks -path_delay min -corner fast -format end -group_path_count 10 > $build/reports/${stage}_hold.txt
report_checks -path_delay max -corner slow -format end -group_path_count 10 > $build/reports/${stage}_setup.txt

save_stage $stage [concat [list \
    source $source \
    slack_before [format "setup %.1f ps, hold %.1f ps (%d endpoints)" {*}$before] \
    cells_swapped_in_place [llength $swaps]] $passes]
