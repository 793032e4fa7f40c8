# Rising-edge arrival of the propagated clock clk at a clock pin, as
# {corner {min early max late}} in ps. Read by the port-register clock check
# and by the ECO stage's clock-skew repair.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 3] eq "clk" && [string match "*(clock prop)*" $tag]} {
                dict set found [lindex $tag 1] $side [expr {1e12 * [$path arrival]}]
            }
        }
        $paths finish
    }
    return $found
}
