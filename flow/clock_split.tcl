# ------------------------------------------------------------------------------
# clock_split.tcl : long clock nets split under buffers near their loads
# ------------------------------------------------------------------------------

# Sourced by the clock split stage. The tree builder leaves
# some nets of gated subtrees with one buffer driving loads 100 to 230 um
# apart, or far from a driver that legalization moved. Each clock net with a
# register clock pin over split_slew is cut into groups by location, and each
# group gets a buffer of its own at its centre.
set split_slew   55.0
set split_span   40.0
set split_count  16
set split_buffer BUFx12f_ASAP7_75t_L

proc split_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin $x $y]
    }
    return $loads
}

# Loads in groups of at most split_span um across and split_count loads, by
# cuts of the longer side of their box
proc split_groups {loads} {
    set pending [list $loads]
    set groups {}
    set limit [ord::microns_to_dbu $::split_span]
    while {[llength $pending]} {
        set pending [lassign $pending group]
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {(($dx <= $limit && $dy <= $limit) && [llength $group] <= $::split_count) || [llength $group] < 2} {
            lappend groups $group
            continue
        }
        set index [expr {$dx >= $dy ? 1 : 2}]
        set sorted [lsort -integer -index $index $group]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

# A driver placed more than split_span um from the middle of its loads
proc far_driver {net loads} {
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    lassign [$driver getAvgXY] found x y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    return [expr {(abs($x - $cx) + abs($y - $cy)) / double([[ord::get_db_block] getDbUnitsPerMicron]) > $::split_span}]
}

proc split_clock_nets {} {
    set nets [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::split_slew} continue
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    # The buffer nets above those leaves, when their own loads are over too
    dict for {name net} $nets {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match BUF* [get_property $driver ref_name]]} continue
        set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
        set worst 0.0
        foreach load [get_pins -of_objects $upper -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst > $::split_slew} { dict set nets [get_full_name $upper] $upper }
    }
    set added 0
    set split 0
    dict for {name net} $nets {
        set loads  [split_loads $net]
        set groups [split_groups $loads]
        if {[llength $groups] < 2 && ![far_driver $net $loads]} continue
        incr split
        set index 0
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set base "clksplit_[regsub -all {[^A-Za-z0-9]+} $name _]_$index"
            set pins [lmap load $group {lindex $load 0}]
            insert_buffer -buffer_cell $::split_buffer -net $net -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $base -net_name ${base}_net
            incr added
            incr index
        }
    }
    # The timing graph does not time the new buffers otherwise. After this
    # the session still gives slews but no clock arrivals, so the stage only
    # splits and writes the database.
    sta::network_changed
    puts "\[flow\] clock split: $split nets over [format %.0f $::split_slew] ps split under $added buffers"
    return $added
}
