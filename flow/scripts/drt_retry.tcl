# A detailed route on a routed database can stop with DRT-1231, a pin without
# an access point, on a net that no change touched: in run 25's second
# routing pass, a scan flop's SE pin, whose access point the first pass had
# stored, stopped the router at the end of its first iteration. The wires of
# the nets on the pins that the log names are destroyed, and the route runs
# again, at most twice more. The log is the stage's own, as the makefile
# writes it. Returns the number of retries.
proc route_retrying {log_file args} {
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            return $attempt
        }
        if {$attempt >= 2 || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
            error $message
        }
        set log [open $log_file]
        set text [read $log]
        close $log
        set destroyed 0
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
                continue
            }
            puts "route: wires of [[$iterm getNet] getName] destroyed for $pin"
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr destroyed
        }
        if {!$destroyed} {
            error $message
        }
    }
}
