# ------------------------------------------------------------------------------
# repair_nets.tcl : electrical repair of the nets that break a limit
# ------------------------------------------------------------------------------

# Sourced by a stage that has read the database and the constraints, after
# it has estimated or extracted its parasitics. repair_design walks every
# net of the design: on global-route wires it covered about 1,000 nets a
# minute (run 27's measurement route, 165,000 of 187,000 nets after 70
# minutes). Here only the nets with a pin over its slew or capacitance limit
# are repaired, each by the same per-net repair that repair_design applies.

# Names from the report lack the escapes that the database may keep before
# the brackets of an instance name
proc repair_nets_find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} { return $pin }
    set slash [string last / $name]
    if {$slash < 0} {
        return NULL
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    set term [string range $name [expr {$slash + 1}] end]
    return [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/$term"]
}

# The nets of every pin in the slew and capacitance violator reports. A
# violator line that does not parse, or a pin that is not found, stops the
# stage. Nets named in ::repair_nets_keep (names without escapes) are
# counted and left alone.
proc repair_nets_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set log [utl::teeStringEnd]
    set nets [dict create]
    set pins 0
    set kept 0
    foreach line [split $log \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            stop_flow "repair_nets: violator line not parsed: $line"
        }
        set pin [repair_nets_find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop_flow "repair_nets: violator pin $name not found"
        }
        set net [sta::Pin_net $pin]
        if {$net eq "NULL" || $net eq ""} {
            stop_flow "repair_nets: violator pin $name has no net"
        }
        set net_name [get_full_name $net]
        if {[info exists ::repair_nets_keep] && [dict exists $::repair_nets_keep [string map {\\ {}} $net_name]]} {
            incr kept
            continue
        }
        incr pins
        dict set nets $net_name $net
    }
    if {$kept} {
        puts "\[flow\] repair_nets: $kept violator pins on nets kept as they are"
    }
    return [list $pins [dict values $nets]]
}

# Up to `rounds` rounds of repair on the violators' nets; each round reads
# the violators again. Returns the number of pins left over a limit.
#
# The per-net repair sizes a driver in place at a position that the detailed
# placer's grid makes legal, and only a detailed placement builds that grid:
# without one it stopped on a division by zero (signal 8 in
# dpl::Opendp::pointOffMacro) on global-route wires. A legalization, which
# moves no cell of a legal placement, comes first.
proc repair_nets {label {rounds 3}} {
    set start [clock seconds]
    legalize
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [repair_nets_violators] pins nets
        puts "\[flow\] $label, round $round: $pins violator pins on [llength $nets] nets"
        if {![llength $nets]} {
            break
        }
        set cells [llength [[ord::get_db_block] getInsts]]
        foreach net $nets {
            rsz::repair_net_cmd $net 0.0 0.0 0.0
        }
        puts "\[flow\] $label, round $round: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added,\
            [expr {[clock seconds] - $start}] s"
    }
    lassign [repair_nets_violators] pins nets
    puts "\[flow\] $label: $pins violator pins on [llength $nets] nets left"
    return $pins
}
