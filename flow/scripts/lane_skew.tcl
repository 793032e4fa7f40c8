# Useful skew for the lanes' round stage. Its select copies and shift amounts
# launch the lane's results into the chase, the scalar file and the register
# file, the block's longest paths. On the gated lane tree they are clocked
# some 50 ps after the registers that capture those results (run 15: after
# the tree, 3,023 failing endpoints started at the round stage's select
# copies, worst -83.9 ps). These 20 registers of each lane are taken off the
# leaves of the lane's tree and clocked from its root net through buffers of
# their own, one for each 20 um square that holds some of them, which clocks
# them one level earlier. On run 15's tree that read -58.1 ps and TNS -36.6 ns
# against -83.9 and -97.3; taking all 60 round-stage registers so loaded the
# root net that it read -81.0. Their input paths are copies of the lane's
# product-stage registers.
proc lane_round_skew {{pattern {^u_engine/g_lane\[(0|1)\]\.u_lane/(g_round_single|u_shift_copy|round_shift_real)}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set bucket [dbu 20.0]
    set moved 0
    set emptied {}
    foreach lane {0 1} {
        set root_name "clknet_0_u_engine\\/g_lane\\\[$lane\\\].u_lane\\/lane_clk"
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            error "lane $lane: no root net $root_name of the gated tree"
        }
        set groups [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![regexp $pattern $name -> which] || $which != $lane || ![[$inst getMaster] isSequential]} {
                continue
            }
            set box [$inst getBBox]
            set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
            dict lappend groups $key $inst
        }
        if {![dict size $groups]} {
            error "lane $lane: no round-stage registers"
        }
        set index 0
        dict for {key insts} $groups {
            set buffer [odb::dbInst_create $block $master "lane_round_clock_${lane}_$index"]
            set net [odb::dbNet_create $block "lane_round_clock_${lane}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach inst $insts {
                set pin [$inst findITerm CLK]
                lappend emptied [$pin getNet]
                $pin disconnect
                $pin connect $net
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                incr moved
            }
            set count [llength $insts]
            $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts "lane $lane: [dict size $groups] round-stage clock buffers"
    }
    # A leaf buffer whose registers have all moved would drive nothing: it
    # goes, with its net.
    set removed 0
    foreach net [lsort -unique $emptied] {
        if {[llength [$net getITerms]] != 1} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "lane round stage: $moved registers moved, $removed emptied leaf buffers removed"
    return $moved
}
