# Useful skew at the capturing registers of failing setup endpoints, judged
# on the routed database's extraction.
#
# On run 21's routed database every one of the 68 failing endpoints (worst
# -51.6 ps at SS) is a register whose own output paths have at least 10.7 ps
# of setup slack, and most have 90 to 790 ps: the lanes' operand registers,
# fed from the sequencer's register-address copies, the scalar file's and
# the register file's words, the chase's z registers. Such a register can be
# clocked later by as much as its output paths allow. Its registers on one
# leaf of the tree are taken off that leaf and clocked through a short chain
# of buffers of their own, placed among them; each stage adds some 15 to 25
# ps at SS. The chain stops once the group's worst input slack reaches the
# margin, or when one more stage would take its output paths below it.
#
# Only the clock pins move: no data path changes, so the data paths keep
# their extraction, and only the new clock nets and the leaf they leave are
# estimated (a few microns each). The later clock costs hold at the group's
# inputs; on run 21 the hold-critical input of every one of them is the scan
# input SI, from its chain neighbour, with 12 to 35 ps of room at FF. The
# hold repair that follows buffers those SI branches, which no functional
# setup path crosses.

# the later-clocked groups, as {leaf registers stages index} for the report
set ::capture_skew_groups {}

proc capture_skew_out_slack {clock_pins} {
    # one search over the group: the worst path that its registers launch
    set paths [find_timing_paths -from $clock_pins -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths]} {
        return [get_property [lindex $paths 0] slack]
    }
    return 1e9
}

# the worst slew at the group's clock pins, over the corners (SS gives it)
proc capture_skew_clock_slew {clock_pins} {
    set worst 0.0
    foreach pin [get_pins $clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc capture_skew_in_slack {data_pins} {
    set paths [find_timing_paths -to $data_pins -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths]} {
        return [get_property [lindex $paths 0] slack]
    }
    return 1e9
}

# a stage's masters, slowest first
set ::capture_skew_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
# the clock-pin slew that a stage may give at SS; sign-off allows 60 ps at TT
set ::capture_skew_max_slew 60.0

# margin: the input slack aimed at, and the output slack kept, in ps
proc capture_skew {margin {max_stages 4}} {
    set delay_cell BUFx2_ASAP7_75t_R
    # failing endpoints, by name first: a later search frees these paths
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    # Registers on the ports' paths keep their clock: sign-off holds them to
    # the mean clock arrival. Found once: a search for each endpoint took
    # most of an hour at 1,683 endpoints.
    set port_registers [dict create]
    # The scan enable, which reaches every register, is not such a path.
    set inputs [get_ports -quiet {in_* rst_n scan_in*}]
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -corner slow \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    foreach pin $pins {
        if {![catch {get_full_name [get_cells -of_objects $pin]} name]} {
            dict set port_registers $name 1
        }
    }
    puts "capture skew: [dict size $port_registers] registers on port paths keep their clock"
    set groups [dict create]
    set skipped 0
    foreach end $ends {
        lassign $end pin_name slack
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {![regexp {^(SDF|DFF)} $ref] || [llength $clock_pin] != 1} {
            # macros, clock gates and ports are left alone
            incr skipped
            continue
        }
        if {[dict exists $port_registers [get_full_name $cell]]} {
            incr skipped
            continue
        }
        set room [capture_skew_out_slack $clock_pin]
        # one stage adds up to some 30 ps
        if {$room < $margin + 30.0} {
            incr skipped
            continue
        }
        set leaf [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $leaf [list $clock_pin $pin $room]
    }
    puts [format "capture skew: %d endpoints below %.1f ps, %d left alone, %d leaves" \
        [llength $ends] $margin $skipped [dict size $groups]]

    set index 0
    dict for {leaf members} $groups {
        set clock_pins [lsort -unique [lmap m $members {get_full_name [lindex $m 0]}]]
        set data_pins [lmap m $members {lindex $m 1}]
        set before_in [capture_skew_in_slack $data_pins]
        set before_out [capture_skew_out_slack $clock_pins]
        # the chain's place: the registers' centre
        set x 0.0
        set y 0.0
        foreach name $clock_pins {
            set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {$x / [llength $clock_pins] / $dbu}]
        set y [expr {$y / [llength $clock_pins] / $dbu}]
        set loads [get_pins $clock_pins]
        set stages 0
        set in $before_in
        set out $before_out
        while {$stages < $max_stages} {
            set name "capture_skew_${index}_$stages"
            set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets $leaf] -load_pins $loads \
                -location [list $x $y] -buffer_name $name -net_name $name]
            incr stages
            # the new net is a clock net, as the tree's are, for the router
            [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
            set loads [get_pins [get_full_name $buffer]/A]
            # The stage's size and Vt: of those that leave both the inputs
            # and the output paths 10 ps past the margin, the fastest, which
            # keeps the most for the output paths and for hold; failing
            # that, the one that leaves the two best balanced.
            set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
            set best ""
            foreach cell $::capture_skew_cells {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                set in [capture_skew_in_slack $data_pins]
                set out [capture_skew_out_slack $clock_pins]
                if {[capture_skew_clock_slew $clock_pins] > $::capture_skew_max_slew
                    && $cell ne [lindex $::capture_skew_cells end]} {
                    continue
                }
                if {$in >= $margin + 10.0 && $out >= $margin + 10.0} {
                    if {$best eq "" || [lindex $best 0] ne "target" || $out > [lindex $best 3]} {
                        set best [list target $cell $in $out]
                    }
                } elseif {$best eq "" || ([lindex $best 0] ne "target"
                          && min($in, $out) > min([lindex $best 2], [lindex $best 3]))} {
                    set best [list balance $cell $in $out]
                }
            }
            lassign $best how cell in out
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set in [capture_skew_in_slack $data_pins]
            set out [capture_skew_out_slack $clock_pins]
            puts [format "capture skew:   stage %d %s (%s): input %.1f ps, output %.1f ps" $stages $cell $how $in $out]
            set step [expr {($in - $before_in) / $stages}]
            if {$in >= $margin || $out - $step < $margin} {
                break
            }
        }
        puts [format "capture skew: leaf %s, %d registers, %d stages: input slack %.1f -> %.1f ps, output slack %.1f -> %.1f ps" \
            $leaf [llength $clock_pins] $stages $before_in $in $before_out $out]
        lappend ::capture_skew_groups [list $leaf [llength $clock_pins] $stages $index]
        incr index
    }
    return [llength $::capture_skew_groups]
}

# Slew at SS by sizing the driver, on the extraction. On run 21's routed
# database 30 pins exceeded the 320 ps limit on four nets: 15 loads of an
# INVx1 (502 to 520 ps), 30 loads of a BUFx6f and 17 of a BUFx5 in the
# register file and the scalar file (322 to 342 ps), and one long net from a
# NAND3x2 (342 ps). A driver steps up its family's drive ladder, or for a
# gate without a larger size to its fastest Vt, until its net's loads are
# under the limit less the margin. No buffer is inserted: a buffer that the
# stage times on its placement estimate has been undone by its route
# (run 22, whose repair buffers gave 919 ps once routed).
set ::slew_ladders {
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
# the worst slew at a net's loads, over the corners (SS gives it)
proc slew_worst_load {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
# the pins over the slew limit at SS, as the timer reports them
proc slew_violators {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators -corner slow
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
# the next master up a driver's ladder, or its fastest Vt; "" at the top
proc slew_next_master {master} {
    if {![regexp {^([A-Z0-9]+)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> family size vt]} {
        return ""
    }
    if {[dict exists $::slew_ladders $family]} {
        set ladder [dict get $::slew_ladders $family]
        set step [lsearch -exact $ladder $family$size]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
            return "[lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$vt"
        }
        return ""
    }
    if {$vt ne "SL"} {
        return "$family${size}_ASAP7_75t_SL"
    }
    return ""
}
proc size_for_slew {target limit {rounds 3}} {
    set ::slew_target $target
    set ::slew_limit $limit
    set resized [dict create]
    set stuck [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers [dict create]
        foreach name [slew_violators] {
            set net [get_nets -of_objects [get_pins $name]]
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                set inst [[sta::sta_to_db_pin $driver] getInst]
                dict set drivers [$inst getName] [list $inst $net]
            }
        }
        if {![dict size $drivers]} {
            break
        }
        set stepped 0
        dict for {name driver} $drivers {
            lassign $driver inst net
            if {[dict exists $stuck $name]} {
                continue
            }
            set next [slew_next_master [[$inst getMaster] getName]]
            if {$next eq ""} {
                puts "slew sizing: $name ([[$inst getMaster] getName]) has no larger size"
                dict set stuck $name 1
                continue
            }
            # Up the ladder to the first size whose loads are under the
            # limit; a driver that no size brings under it is held back by
            # its wire, not its drive, and takes its best size only if that
            # gains at least a tenth or meets the limit.
            set old [$inst getMaster]
            set before [slew_worst_load $net]
            set best [list $old $before]
            set met 0
            while {$next ne ""} {
                set master [[ord::get_db] findMaster $next]
                if {$master eq "NULL"} {
                    break
                }
                $inst swapMaster $master
                set after [slew_worst_load $net]
                if {$after < [lindex $best 1]} {
                    set best [list $master $after]
                }
                if {$after <= $::slew_target} {
                    set met 1
                    break
                }
                set next [slew_next_master $next]
            }
            lassign $best master after
            if {!$met && $after > $::slew_limit && $after > 0.9 * $before} {
                set master $old
            }
            $inst swapMaster $master
            dict set stuck $name 1
            if {$master eq $old} {
                puts [format "slew sizing: %s %s: no size gains a tenth (%.1f ps at best), kept" \
                    $name [$old getName] $after]
                continue
            }
            if {![dict exists $resized $name]} {
                dict set resized $name [$old getName]
            }
            incr stepped
        }
        if {!$stepped} {
            break
        }
    }
    dict for {name old} $resized {
        puts "slew sizing: $name $old -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    set left [llength [slew_violators]]
    puts "slew sizing: [dict size $resized] drivers resized, $left pins over the limit at SS"
    return [dict size $resized]
}
