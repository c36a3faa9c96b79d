# ------------------------------------------------------------------------------
# clock_nets.tcl : the nets of both clock trees
# ------------------------------------------------------------------------------

# Every net from the clock ports down through buffers, inverters and clock
# gates to the sinks
proc clock_route_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            stop_flow "clock_route: no net on port $port"
        }
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output NULL
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            }
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return $nets
}
