source flow/scripts/open.tcl
set placed $::env(CHECK_DATABASE)
read_db $placed
set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.06}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline and starting utilization of the synthesized cells and macros
check aspect [near [expr {$die_width / $die_height}] 1.5 0.001] [format "die %.3f x %.3f um" $die_width $die_height]
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $build/1_synth.odb
set area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $area / $core_area}]
check utilization [expr {$utilization > 47.0 && $utilization <= 48.0}] [format "%.2f %% of the core at synthesis" $utilization]

# macros by role
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        return delay_buffer
    } elseif {$master eq "fakeram_256x64"} {
        return report_buffer
    }
    regexp {context\W*([0-9])\W} $name -> context
    set kind [expr {[regexp householder $name] ? "householder" : "vector"}]
    return ${kind}_$context
}

# side of the macro that its signal pins face
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        if {[near $x0 $left 0.1]} {
            incr west
        } elseif {[near $x1 $right 0.1]} {
            incr east
        }
    }
    return [expr {$west && !$east ? "west" : ($east && !$west ? "east" : "mixed")}]
}

# role: orientation, pin side, edge
set plan {
    delay_buffer  {MY east west}
    report_buffer {R0 west east}
    householder_0 {R0 west north}
    vector_0      {R0 west north}
    householder_1 {R0 west south}
    vector_1      {R0 west south}
}
set found {}
foreach inst $macros {
    set role [role $inst]
    lappend found $role
    if {![dict exists $plan $role]} {
        check "macro $role" 0 [$inst getName]
        continue
    }
    lassign [dict get $plan $role] orientation side edge
    lassign [box_um [$inst getBBox]] left bottom right top
    set middle_y [expr {($bottom + $top) / 2}]
    set ok [expr {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side}]
    check "$role facing" $ok "[$inst getOrient], pins face [pin_side $inst]"
    switch $edge {
        west { set ok [expr {[near $left $core_left] && [near $middle_y [expr {$die_height / 2}] 0.3]}] }
        east { set ok [expr {[near $right $core_right] && [near $middle_y [expr {$die_height / 2}] 0.3]}] }
        north { set ok [near $top $core_top] }
        south { set ok [near $bottom $core_bottom] }
    }
    check "$role edge" $ok [format "%s at %.3f %.3f %.3f %.3f" $edge $left $bottom $right $top]
}
check macros [expr {[lsort $found] eq [lsort [dict keys $plan]]}] [lsort $found]

# macros fixed, inside the core and apart
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin] && [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]}]
    set overlaps {}
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend overlaps [role $other]
        }
    }
    set status [$inst getPlacementStatus]
    set ok [expr {$status in {FIRM LOCKED} && $inside && ![llength $overlaps]}]
    check "[role $inst] legal" $ok "$status, [expr {$inside ? "inside" : "outside"}] the core, overlaps [expr {[llength $overlaps] ? $overlaps : "none"}]"
}

# Keep-outs: no row within 2 um of a macro, and an 8 um channel at each pin
# edge that no other macro or the core edge narrows.
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    set rows 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        if {$x0 < $right + 2.0 && $x1 > $left - 2.0 && $y0 < $top + 2.0 && $y1 > $bottom - 2.0} {
            incr rows
        }
    }
    check "[role $inst] halo" [expr {$rows == 0}] "$rows rows within 2 um"
    if {[pin_side $inst] eq "west"} {
        set channel [list [expr {$left - 8.0}] $bottom $left $top]
    } else {
        set channel [list $right $bottom [expr {$right + 8.0}] $top]
    }
    lassign $channel c0 c1 c2 c3
    set ok [expr {$c0 >= $core_left - 0.01 && $c2 <= $core_right + 0.01}]
    foreach other $macros {
        lassign [box_um [$other getBBox]] x0 y0 x1 y1
        if {$other ne $inst && $x0 < $c2 && $x1 > $c0 && $y0 < $c3 && $y1 > $c1} {
            set ok 0
        }
    }
    check "[role $inst] channel" $ok "8 um clear at the pin edge"
}

# pins by group: side, layer and span
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [concat [[$box getTechLayer] getName] [box_um $box]]
}
proc macro_span {role} {
    global macros
    foreach inst $macros {
        if {[role $inst] eq $role} {
            return [box_um [$inst getBBox]]
        }
    }
}
lassign [macro_span delay_buffer] - delay_bottom - delay_top
lassign [macro_span report_buffer] - report_bottom - report_top
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_of $name] layer x0 y0 x1 y1
    set west [near $x0 $die_left 0.001]
    set east [near $x1 $die_right 0.001]
    set south [near $y0 $die_bottom 0.001]
    set inside_delay [expr {$y0 >= $delay_bottom && $y1 <= $delay_top}]
    set inside_report [expr {$y0 >= $report_bottom && $y1 <= $report_top}]
    if {[string match in_* $name]} {
        set group west_inputs
        set ok [expr {$west && $layer eq "M6" && $inside_delay}]
    } elseif {[string match out_data* $name]} {
        set group east_data
        set ok [expr {$east && $layer eq "M6" && $inside_report}]
    } elseif {[string match out_* $name]} {
        set group east_controls
        set ok [expr {$east && $layer eq "M4" && !$inside_report}]
    } elseif {$name eq "clk"} {
        set group south_clock
        set ok [expr {$south && $layer eq "M7" && [near [expr {($x0 + $x1) / 2}] [expr {$die_width / 2}] 1.0]}]
    } else {
        set group south_test
        set ok [expr {$south && $layer in {M5 M7}}]
    }
    dict lappend groups $group [list $name $ok]
}
dict for {group pins} $groups {
    set wrong {}
    foreach pin $pins {
        if {![lindex $pin 1]} {
            lappend wrong [lindex $pin 0]
        }
    }
    check "pins $group" [expr {![llength $wrong]}] "[llength $pins] pins[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 3]" : ""}]"
}

# Scan chains, traced from each scan input through buffers and flops to its
# scan output. Every flop is a scan flop on exactly one chain.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc passes {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        incr plain
    }
}
check "scan flops" [expr {$flops > 0 && $plain == 0}] "$flops scan flops, $plain plain flops or latches"
# scan inputs and ports that a net reaches through buffers
proc scan_successors {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[passes $inst]} {
                set following [[$inst findITerm Y] getNet]
                if {$following ne "NULL"} {
                    lappend frontier $following
                }
            }
        }
    }
    return $found
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "no port"
    while {$length <= $flops} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    check "chain $chain" [expr {$end eq "scan_out\[$chain\]"}] "$length flops, ends at $end"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "chain balance" [expr {$spread <= 1 && $chained == $flops}] "lengths $lengths, $chained of $flops flops"

# scan enable on every scan flop, through the enable's buffer tree
set enable_tree [dict create]
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    dict set enable_tree [$net getName] 1
    foreach iterm [next_loads $net] {
        set inst [$iterm getInst]
        if {[passes $inst]} {
            set following [[$inst findITerm Y] getNet]
            if {$following ne "NULL" && ![dict exists $enable_tree [$following getName]]} {
                lappend frontier $following
            }
        }
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_tree [$net getName]]} {
            incr loose
        }
    }
}
check "scan enable" [expr {$loose == 0}] "$loose scan flops off the scan_en tree"

# every supply pin on VDD or VSS
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "supply pins" [expr {![llength $loose]}] "[llength $loose] unconnected [lrange $loose 0 3]"

# The grid is checked with its macros and fixed cells only (-floorplanning),
# because before legalization the other cells' rails miss the followpins.
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    check "grid $net connected" $ok [expr {$ok ? "shapes, macros and fixed cells" : $message}]
}

# both modes' constraints name only what exists, constrain every endpoint and
# clock every register
foreach mode {func shift} {
    set ok [expr {![catch {read_constraints flow/constraints/cbf_$mode.sdc} message]}]
    check "constraints $mode" $ok [expr {$ok ? "every name found" : $message}]
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line -inline {^Warning.*$} $messages]
    check "constrained $mode" [expr {$ok && ![llength $warnings]}] "[llength $warnings] warnings [lindex $warnings 0]"
}

# layers: the flow's settings and the design against the specification's limits
set limits [read [open signoff/cbf.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
proc level {name} {
    return [[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
check "signal layers" [expr {[level [lindex $signal_layers end]] <= [level $top_layer] && [level [lindex $clock_layers end]] <= [level $top_layer]}] \
    "signals [join $signal_layers -], clock [join $clock_layers -], limit $top_layer"
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && [level $layer] > [level $top_layer]) || ($supply && $layer ni $supply_layers)} {
                lappend high "[$bterm getName] $layer"
            }
        }
    }
}
check "pin layers" [expr {![llength $high]}] "signal pins up to $top_layer, supply pins on [join $supply_layers " "] [lrange $high 0 3]"
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set ok [expr {[level [lindex $supply_layers end]] == [level $top_supply_layer]}]
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            set ok 0
        }
    }
    foreach layer [dict keys $layers] {
        if {[level $layer] > [level $top_supply_layer]} {
            set ok 0
        }
    }
    check "grid $net" $ok "[lsort [dict keys $layers]], limit $top_supply_layer"
}

puts "check_floorplan: [expr {$failures ? "$failures failed" : "passed"}] on $placed"
if {$failures} {
    exit 1
}
