# ------------------------------------------------------------------------------
# scan_hops.tcl : hold repair of the scan chains' QN to SI hops
# ------------------------------------------------------------------------------

# A hop from one scan flop's QN to the next one's SI carries no functional
# data, but OpenSTA times its hold in every mode. repair_timing -hold may
# buffer such a hop at its driver, where the delay also lands on the
# functional loads of the same QN. Here each SI pin that misses hold gets
# delay cells of its own, in front of that pin alone, so that no functional
# path slows. Returns the number of cells added.
proc repair_scan_hops {corner margin cell rounds} {
    set block  [ord::get_db_block]
    set added  0
    set unit   [ord::microns_to_dbu 1.0]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set hops {}
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] ne "SI"} continue
            lappend hops [list $pin [get_property $path slack]]
        }
        puts [format "\[flow\] scan hops, round %d: %d SI pins under %.1f ps of hold at %s" \
            $round [llength $hops] $margin $corner]
        if {![llength $hops]} {
            return $added
        }
        foreach hop $hops {
            lassign $hop pin slack
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                stop_flow "scan hop [get_full_name $pin]: no instance in the database"
            }
            lassign [$inst getLocation] x y
            # One cell a round below 20 ps of need, two above
            set count [expr {$margin - $slack > 20.0 ? 2 : 1}]
            for {set index 0} {$index < $count} {incr index} {
                set name "scanhop_${round}_${added}"
                insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
                    -buffer_name $name -net_name ${name}_net
                incr added
            }
        }
        legalize
    }
    estimate_parasitics -placement
    set left 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} { incr left }
    }
    puts "\[flow\] scan hops: $left SI pins still under the margin after $rounds rounds"
    return $added
}
