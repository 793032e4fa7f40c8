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
