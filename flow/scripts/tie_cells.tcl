# One tie cell for each load. Synthesis leaves one tie cell for each constant
# of a module, and in run 06 one of them drove 198 pins across the scalar file
# (1.7 ns of slew after routing). Each load beyond the first gets a copy of
# its tie cell at the load's own position, on a net of its own; the next
# detailed placement makes the copies legal. The resizer's repair_tie_fanout
# stopped with a floating-point exception on a placed database, so this is
# done in odb.
proc split_tie_nets {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach load [lrange $loads 1 end] {
                incr added
                set name "tie_split_$added"
                set tie [odb::dbInst_create $block $master $name]
                lassign [[$load getInst] getLocation] x y
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set net [odb::dbNet_create $block "${name}_net"]
                $load disconnect
                $load connect $net
                [$tie findITerm [[$output getMTerm] getName]] connect $net
            }
        }
    }
    puts "tie cells: $added added, one for each load"
    return $added
}

# A tie cell that drives an inverter or a buffer leaves a constant net behind
# that cell. The resizer leaves such a net alone, since the timer holds it at
# its constant, but sign-off times its slew. In run 25 a tie-high of the
# scalar file drove one INVx1 of the engine, whose output went to 15 OA211
# inputs in both lanes' ALUs, 96 um apart: 529 ps of slew at SS on the
# global-route estimate, 469 ps extracted, against 320. Synthesis keeps the
# module boundary between the tie and the inverter. Each load of such a cell
# gets a tie cell of the cell's output value at the load's own position, on a
# net of its own, and the cell goes, as does a tie left without loads. A net
# that reaches a port is left as it is.
proc tie_folds {} {
    set folds {}
    foreach tie [[ord::get_db_block] getInsts] {
        if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_(\w+)$} [[$tie getMaster] getName] -> level flavour]} {
            continue
        }
        foreach output [$tie getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                set name [[$gate getMaster] getName]
                if {[string match INVx* $name]} {
                    set value [expr {$level eq "HI" ? "LO" : "HI"}]
                } elseif {[regexp {^(BUFx|HB[0-9])} $name]} {
                    set value $level
                } else {
                    continue
                }
                set out [$gate findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL" || [llength [[$out getNet] getBTerms]]} {
                    continue
                }
                lappend folds [list $tie $gate $value $flavour]
            }
        }
    }
    return $folds
}

proc fold_tie_gates {} {
    set block [ord::get_db_block]
    set folded 0
    set added 0
    set removed_ties 0
    while {[llength [set folds [tie_folds]]]} {
        lassign [lindex $folds 0] tie gate value flavour
        set master [[ord::get_db] findMaster TIE${value}x1_ASAP7_75t_$flavour]
        set pin [expr {$value eq "HI" ? "H" : "L"}]
        set out_net [[$gate findITerm Y] getNet]
        foreach load [$out_net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            incr added
            set name "tie_fold_$added"
            set new [odb::dbInst_create $block $master $name]
            lassign [[$load getInst] getLocation] x y
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            $load disconnect
            $load connect $net
            [$new findITerm $pin] connect $net
        }
        puts "tie fold: [$gate getName] ([[$gate getMaster] getName]) on [$tie getName], [llength [$out_net getITerms]] pins left on [$out_net getName]"
        set tie_net [[$gate findITerm A] getNet]
        foreach iterm [$gate getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $out_net
        incr folded
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
            incr removed_ties
        }
    }
    puts "tie fold: $folded gates folded, $added tie cells added, $removed_ties ties removed"
    return $folded
}
