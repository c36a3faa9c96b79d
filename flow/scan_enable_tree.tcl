# ------------------------------------------------------------------------------
# scan_enable_tree.tcl : placed buffer trees for scan enable and test mode
# ------------------------------------------------------------------------------

# The scan enable reaches every scan flop, about 28,000 pins. Repair buffers
# such a net one load group at a time and stalled on it for over 15 minutes,
# so the tree is built here from the placed pins instead: groups of at most
# 32 nearby pins, each behind a buffer at its centre, then groups of at most
# 6 buffers for the levels above, and one root buffer at the port. The small
# upper groups keep each net short, since the scan enable is constant in
# both modes and repair leaves it alone.

set leaf_fanout    32
set trunk_fanout   6
set enable_buffer  BUFx4_ASAP7_75t_R
set root_buffer    BUFx12f_ASAP7_75t_R
set enable_column  10.0
# Longest driver-to-load span on a tree net before repeaters are added
set repeat_span    60.0

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $enable_buffer]

# Pins in serpentine order of columns, so that neighbours in the list are
# neighbours on the die
proc serpentine {items column} {
    set keyed {}
    foreach item $items {
        lassign [lrange $item 1 2] x y
        set band [expr {int($x / $column)}]
        set key  [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# test_mode is constant in both modes too, and reaches both ends of the strip
set tree_nets {}
foreach port_name {scan_en test_mode} {
    set port [$block findBTerm $port_name]
    set root [$port getNet]

    set loads {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        lappend loads [list $iterm [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }

    set level  0
    set fanout $leaf_fanout
    while {[llength $loads] > 1} {
        set loads [serpentine $loads $enable_column]
        set next  {}
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set group [lrange $loads $first [expr {$first + $fanout - 1}]]
            set name  "${port_name}_l${level}_[llength $next]"
            set net   [odb::dbNet_create $block ${name}_net]
            set inst  [odb::dbInst_create $block $master $name]
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $root
            lappend next [list [$inst findITerm A] $x $y]
            lappend tree_nets [list $net $x $y]
        }
        puts "\[flow\] $port_name level $level: [llength $next] buffers"
        set loads  $next
        set fanout $trunk_fanout
        incr level
    }

    # Root buffer beside the port
    set port_box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set root_net  [odb::dbNet_create $block ${port_name}_root_net]
    set root_inst [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] ${port_name}_root]
    lassign [lindex $loads 0] top_iterm
    $top_iterm disconnect
    $top_iterm connect $root_net
    $root_inst setLocation [$port_box xMax] [$port_box yMin]
    $root_inst setPlacementStatus PLACED
    [$root_inst findITerm A] connect $root
    [$root_inst findITerm Y] connect $root_net
    lappend tree_nets [list $root_net [ord::dbu_to_microns [$port_box xMax]] [ord::dbu_to_microns [$port_box yMin]]]
    puts "\[flow\] $port_name root buffer at the port"
}

# Both nets are constant in each mode, so repair_design leaves their slew
# alone. A load further than repeat_span from its driver gets its own chain
# of repeaters along the straight line between them: without them, run 10
# had 1.31 ns of slew at SS on the test_mode tree and up to 0.82 ns on the
# top levels of the scan_en tree.
set repeaters 0
foreach entry $tree_nets {
    lassign $entry net x0 y0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x1  [ord::dbu_to_microns [$box xMin]]
        set y1  [ord::dbu_to_microns [$box yMin]]
        set span  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {int(ceil($span / $repeat_span)) - 1}]
        if {$count < 1} continue
        $iterm disconnect
        set from $net
        for {set step 1} {$step <= $count} {incr step} {
            set fraction [expr {double($step) / ($count + 1)}]
            set name  "[$net getName]_rep$repeaters"
            set inst  [odb::dbInst_create $block $master $name]
            set chain [odb::dbNet_create $block ${name}_net]
            $inst setLocation [ord::microns_to_dbu [expr {$x0 + $fraction * ($x1 - $x0)}]] \
                [ord::microns_to_dbu [expr {$y0 + $fraction * ($y1 - $y0)}]]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $from
            [$inst findITerm Y] connect $chain
            set from $chain
            incr repeaters
        }
        $iterm connect $from
    }
}
puts "\[flow\] scan_en and test_mode trees: $repeaters repeaters on long spans"
