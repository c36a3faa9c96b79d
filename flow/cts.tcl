# ------------------------------------------------------------------------------
# cts.tcl : clock trees and the early SRAM clock branch
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl

read_db $flow_build/scan_stitched.odb
read_constraints
stage_settings

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Free tree
# ==============================================================================

# Buffers of the free tree below a net, with their output nets
proc tree_taps {net} {
    set taps  {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend taps [list $inst $output]
            lappend queue $output
        }
    }
    return $taps
}

proc center_dbu {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {inst_a inst_b} {
    lassign [center_dbu $inst_a] xa ya
    lassign [center_dbu $inst_b] xb yb
    return [ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

proc db_inst {sta_inst} {
    set name [get_full_name $sta_inst]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Late arrival at every free tree buffer's output. The trunk's nets take no
# branch, so that the trunk keeps its rule and its balance.
set trunk_nets {}
proc tap_arrivals {root_net corner} {
    set taps {}
    foreach tap [tree_taps $root_net] {
        lassign $tap driver net
        if {[$net getName] in $::trunk_nets} continue
        set time [clock_arrival [get_pins [$driver getName]/Y] $corner max]
        if {$time ne ""} { lappend taps [list $driver $net $time] }
    }
    return $taps
}

# ==============================================================================
# SRAM clock sinks
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their sinks are taken off the clock here and
# hung on the register tree once it is built. A macro whose clock pin is
# driven by a clock gate of its own is represented by the gate's CLK pin, and
# the gate is placed beside the macro's clock pin.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set sram_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        stop_flow "[$inst getName] has no clock"
    }
    set gate   ""
    set driver [driver_iterm $net]
    if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            stop_flow "clock gate [[$driver getInst] getName] of [$inst getName] drives other loads"
        }
        set gate [$driver getInst]
    }
    if {$gate eq ""} {
        set sink $pin
    } else {
        set sink [$gate findITerm CLK]
        set pin_box [$pin getBBox]
        $gate setLocation [$pin_box xMin] [$pin_box yMin]
        $gate setPlacementStatus PLACED
    }
    if {[$sink getNet] eq "NULL"} {
        stop_flow "[$inst getName]: [[$sink getInst] getName]/[[$sink getMTerm] getName] has no clock"
    }
    lappend sram_sinks [list $inst $gate $sink]
    $sink disconnect
}
set gated_srams [llength [lsearch -all -not -index 1 $sram_sinks ""]]
puts "\[flow\] [llength $sram_sinks] SRAM clock sinks taken off the tree, $gated_srams behind a clock gate of their own"
if {![llength $sram_sinks]} {
    stop_flow "no $macro_master found"
}

# ==============================================================================
# Clock gates
# ==============================================================================

# The RTL instantiates ICGx1, whose output slew at SS reaches 100 to 140 ps
# on the first tree buffer and 290 ps on a macro's clock pin (25 fF). Each
# gate level then costs 60 to 80 ps, which the tree builder's latency
# balance adds to every other branch. A macro's own gate drives its pin
# directly and takes ICGx5, every other gate ICGx3, both in LVT like the tree.
set sram_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gate_master      [$db findMaster ICGx3_ASAP7_75t_L]
set sram_gates [dict create]
foreach entry $sram_sinks {
    if {[lindex $entry 1] ne ""} { dict set sram_gates [[lindex $entry 1] getName] 1 }
}
set resized 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx1_} [[$inst getMaster] getName]]} continue
    $inst swapMaster [expr {[dict exists $sram_gates [$inst getName]] ? $sram_gate_master : $gate_master}]
    incr resized
}
puts "\[flow\] $resized clock gates resized, [dict size $sram_gates] of them at a macro"

# ==============================================================================
# Clock tree
# ==============================================================================

# Clock wires are estimated on M5, where the trunk and branches route (about
# 19 ohm/um against the platform's average of 51).
set_wire_rc -clock -layer M5

# BUFx12f in the branches and BUFx16f at the root hold the register clock
# slew under 60 ps with clusters of 20 and spans of 600 um, and keep the
# buffer count, and so the insertion delay, low. LVT matches the flops, so
# that the tree tracks their clock-to-output across corners.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer  BUFx16f_ASAP7_75t_L

# The tree builder's own rule is left off. The rule of this flow goes on the
# trunk and branch nets once the tree is finished (below).
clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -apply_ndr none

# ==============================================================================
# Trunk
# ==============================================================================

# clk enters mid-height on the west edge and the tree's root stands near the
# middle of the strip. The tree builder joins them with one long wire and the
# wire buffers of its clock net repair. That wire is replaced by a trunk of
# BUFx16f, one every 80 um on the straight line from the pin to the root
# loads, whose nets take the clock rule and route on M5 to M7.
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_step   80.0
set trunk_start  5.0

set clk_port [$block findBTerm clk]
set port_net [$clk_port getNet]

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set removed 0
while {1} {
    set loads [input_iterms $port_net]
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^wire} [$buffer getName]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} break
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [input_iterms $output] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}

set root_loads [input_iterms $port_net]
set sum_x 0
set sum_y 0
foreach iterm $root_loads {
    lassign [center_dbu [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
}
set root_x [expr {$sum_x / [llength $root_loads]}]
set root_y [expr {$sum_y / [llength $root_loads]}]
set port_box [$clk_port getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set start_dbu [ord::microns_to_dbu $trunk_start]
set length    [ord::dbu_to_microns [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]]
set stages    [expr {max(1, int(ceil(($length - $trunk_start) / $trunk_step)))}]
set trunk_nets [list [$port_net getName]]
set net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set name   "clk_trunk_$stage"
    set buffer [odb::dbInst_create $block $trunk_buffer $name]
    set share  [expr {double($stage) / $stages}]
    set x [expr {int($pin_x + $start_dbu + $share * ($root_x - $pin_x - $start_dbu))}]
    set y [expr {int($pin_y + $share * ($root_y - $pin_y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets [$net getName]
}
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
}
puts [format "\[flow\] trunk of %d buffers over %.0f um to (%.1f, %.1f), %d wire buffers removed, %d root loads" \
    [expr {$stages + 1}] $length [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] $removed [llength $root_loads]]

legalize

# ==============================================================================
# Propagated clocks
# ==============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ==============================================================================
# Branch balance
# ==============================================================================

# The tree builder balances gated branches against free ones coarsely, with
# about 200 ps of spread at SS. Each branch (a clock gate, or a free buffer
# that drives registers) is moved to the free tree net whose arrival brings
# the mean of its registers nearest to the mean of all, within 80 um. A
# branch that holds registers on port paths is judged by those registers
# alone, to 2 ps, since sign-off holds them within 50 ps of the mean.
#
# Branches are judged at SS and FF together: a move must bring the sum of
# the two corners' errors down. Wire delay does not scale between the
# corners while cell delay does, so a branch that matches the mean at SS
# alone may be late at FF, which costs hold. On run 34's stitched database
# the skew after this stage fell from 183.2 to 163.8 ps at SS and from 128.0
# to 123.4 ps at FF against a balance at SS alone.
set clk_root        [[$block findBTerm clk] getNet]
set balance_reach   80.0
set balance_gain    8.0
set port_gain       2.0
set balance_loads   4

set port_names [dict create]
foreach name [port_registers] {
    dict set port_names $name 1
}
puts "\[flow\] [dict size $port_names] registers on port paths"

# The nearest clock gate above a net, or "" on the free tree. A branch moves
# only within its own gate's subtree: a fine gate moved onto the free tree
# would clock its registers while their unit's coarse gate is closed.
proc clock_domain {net} {
    set driver [driver_inst $net]
    while {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV)} $master]} break
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return ""
}

proc domain_taps {domain corner} {
    if {$domain eq ""} {
        return [tap_arrivals $::clk_root $corner]
    }
    set gate [$::block findInst $domain]
    set root [[$gate findITerm GCLK] getNet]
    set taps {}
    set time [clock_arrival [get_pins $domain/GCLK] $corner max]
    if {$time ne ""} { lappend taps [list $gate $root $time] }
    foreach tap [tree_taps $root] {
        lassign $tap driver net
        set time [clock_arrival [get_pins [$driver getName]/Y] $corner max]
        if {$time ne ""} { lappend taps [list $driver $net $time] }
    }
    return $taps
}

# A branch is the nearest gate above a register (inner) or the outermost
# one (outer), else the register's own tree buffer. Outer passes line up
# whole gated units on the free tree, inner passes the gates inside them.
proc branch_driver {inst level} {
    set net    [[$inst findITerm CLK] getNet]
    set driver [driver_inst $net]
    set first  $driver
    set gate   ""
    while {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            if {$level eq "inner"} { return $driver }
            set gate $driver
            set driver [driver_inst [[$driver findITerm CLK] getNet]]
            continue
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return [expr {$gate ne "" ? $gate : $first}]
}

set balance_corners {ss ff}
set balance_levels {outer inner outer inner}
for {set pass 0} {$pass < [llength $balance_levels]} {incr pass} {
    set level [lindex $balance_levels $pass]
    estimate_parasitics -placement
    set branches [dict create]
    set port_times [dict create]
    set sums [dict create]
    set count 0
    foreach pin [dict get [register_clock_pins] clk] {
        set inst [db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set times {}
        foreach corner $balance_corners {
            set time [clock_arrival $pin $corner max]
            if {$time eq ""} break
            lappend times $time
        }
        if {[llength $times] != [llength $balance_corners]} continue
        set driver [branch_driver $inst $level]
        if {$driver eq ""} continue
        dict lappend branches [$driver getName] $times
        if {[dict exists $port_names [$inst getName]]} {
            dict lappend port_times [$driver getName] $times
        }
        foreach corner $balance_corners time $times {
            if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
        incr count
    }
    set targets {}
    foreach corner $balance_corners { lappend targets [expr {[dict get $sums $corner] / $count}] }
    set domains [dict create]
    set added  [dict create]
    set moved  0
    dict for {name samples} $branches {
        set driver [$block findInst $name]
        set gain   $balance_gain
        if {[dict exists $port_times $name]} {
            set samples [dict get $port_times $name]
            set gain  $port_gain
        }
        set errors {}
        set index 0
        foreach corner $balance_corners target $targets {
            set sum 0.0
            foreach sample $samples { set sum [expr {$sum + [lindex $sample $index]}] }
            lappend errors [expr {$target - $sum / [llength $samples]}]
            incr index
        }
        set worst 0.0
        set now_cost 0.0
        foreach error $errors {
            set worst [expr {max($worst, abs($error))}]
            set now_cost [expr {$now_cost + abs($error)}]
        }
        if {$worst < $gain} continue
        set input  [$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set wanted {}
        foreach corner $balance_corners error $errors {
            set now [clock_arrival [get_pins [$input getName]] $corner max]
            if {$now eq ""} break
            lappend wanted [expr {$now + $error}]
        }
        if {[llength $wanted] != [llength $balance_corners]} continue
        set domain [clock_domain [$input getNet]]
        if {![dict exists $domains $domain]} {
            set tap_times [dict create]
            set tap_list {}
            foreach corner $balance_corners {
                foreach tap [domain_taps $domain $corner] {
                    lassign $tap tap_driver tap_net time
                    set key [$tap_net getName]
                    if {![dict exists $tap_times $key]} { lappend tap_list [list $tap_driver $tap_net] }
                    dict lappend tap_times $key $time
                }
            }
            set entries {}
            foreach tap $tap_list {
                set times [dict get $tap_times [[lindex $tap 1] getName]]
                if {[llength $times] == [llength $balance_corners]} { lappend entries [list {*}$tap $times] }
            }
            dict set domains $domain $entries
        }
        set taps [dict get $domains $domain]

        # A branch only takes nets of the tree above the branches and not
        # below itself, so that moves neither compound nor close a loop
        set below [dict create]
        if {![regexp {^ICG} [[$driver getMaster] getName]]} {
            foreach tap [tree_taps [[$driver findITerm Y] getNet]] {
                dict set below [[lindex $tap 0] getName] 1
            }
        }
        set best ""
        set best_cost $now_cost
        foreach tap $taps {
            lassign $tap tap_driver tap_net times
            set tap_name [$tap_driver getName]
            if {[dict exists $branches $tap_name] || [dict exists $below $tap_name] || $tap_net eq [$input getNet]} continue
            if {[dict exists $added [$tap_net getName]] && [dict get $added [$tap_net getName]] >= $balance_loads} continue
            set distance [distance_um $tap_driver $driver]
            if {$distance > $balance_reach} continue
            set cost [expr {0.1 * $distance}]
            foreach time $times want $wanted { set cost [expr {$cost + abs($time - $want)}] }
            if {$cost + $gain < $best_cost} {
                set best $tap_net
                set best_cost $cost
            }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect $best
        dict incr added [$best getName]
        incr moved
    }
    puts [format "\[flow\] balance pass %d (%s): mean %s ps at %s, %d of %d branches moved" \
        $pass $level [join [lmap t $targets {format %.1f $t}] /] [join $balance_corners /] $moved [dict size $branches]]
}
estimate_parasitics -placement
report_clock_figures {ss ff}
report_corner_spread clk ss ff

# ==============================================================================
# SRAM clock branch
# ==============================================================================

# Each SRAM takes its own buffer, fed from the free tree net that is nearest
# to it among those early enough. Its clock must reach the pin at least 40 ps
# before the registers that launch into it, late against early at FF with
# OCV, which gives the macro inputs their 50 ps of hold without delay cells.
# The buffer's delay, with the macro's own clock gate where there is one, is
# first estimated, then measured for two more passes.
# The margin covers what repair after the tree takes back: with 10 ps, run 10
# ended with one macro at 39.2 ps.
set sram_early    40.0
set sram_margin   20.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_master [$db findMaster $branch_buffer]

set sram_buffers [dict create]
set sram_delays  [dict create]
foreach entry $sram_sinks {
    dict set sram_delays [[lindex $entry 0] getName] [expr {[lindex $entry 1] eq "" ? 15.0 : 35.0}]
}

proc sink_point {sink} {
    if {[[[$sink getInst] getMaster] isBlock]} {
        set box [$sink getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [center_dbu [$sink getInst]]
}

proc distance_to {inst point} {
    lassign [center_dbu $inst] x y
    lassign $point px py
    return [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
}

set sram_passes 3
for {set pass 0} {$pass < $sram_passes} {incr pass} {
    set taps [tap_arrivals $clk_root ff]
    # No branch feeds from another SRAM's branch. Run 28's tree hung banks 6
    # and 8 on the branches of banks 5 and 7, and in the gated trial (make
    # sram_gate_trial) banks 6 and 7 took each other's branch in the same
    # pass, a loop with no clock arrival that stopped the stage.
    set branch_nets {}
    dict for {sram_name branch_buffer_inst} $sram_buffers {
        lappend branch_nets [[$branch_buffer_inst findITerm Y] getNet]
    }
    foreach entry $sram_sinks {
        lassign $entry inst gate sink
        set name  [$inst getName]
        set point [sink_point $sink]
        set early ""
        foreach pin [sram_launch_pins $inst] {
            set time [clock_arrival $pin ff min]
            if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
        }
        if {$early eq ""} {
            stop_flow "no register launches into $name"
        }
        set target [expr {$early - $sram_early - $sram_margin - [dict get $sram_delays $name]}]

        # Nearest tap in time and place: 1 ps of extra lead weighs as 2 um
        set best ""
        set best_cost ""
        foreach tap $taps {
            lassign $tap driver tap_net time
            if {$time > $target} continue
            if {$tap_net in $branch_nets} continue
            set cost [expr {2.0 * ($target - $time) + [distance_to $driver $point]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best      [list $driver $tap_net $time]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            stop_flow "no tree net reaches $name by [format %.1f $target] ps at FF"
        }
        lassign $best driver tap_net time

        if {![dict exists $sram_buffers $name]} {
            set buffer_name "sram_clock_[regsub -all {[^A-Za-z0-9]+} $name _]"
            set buffer [odb::dbInst_create $block $branch_master $buffer_name]
            set branch [odb::dbNet_create $block ${buffer_name}_net]
            [$buffer findITerm Y] connect $branch
            $sink connect $branch
            $branch setSigType CLOCK
            dict set sram_buffers $name $buffer
        }
        set buffer [dict get $sram_buffers $name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap_net

        # Halfway between the tap and the sink
        lassign $point sink_x sink_y
        lassign [center_dbu $driver] tap_x tap_y
        $buffer setLocation [expr {($sink_x + $tap_x) / 2}] [expr {($sink_y + $tap_y) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "\[flow\] pass %d: %s on %s (%.1f ps at FF, target %.1f, %.0f um)" $pass $name \
            [$driver getName] $time $target [distance_to $driver $point]]
    }
    legalize
    estimate_parasitics -placement

    # Measured buffer and wire delay for the next pass
    foreach entry $sram_sinks {
        set name   [[lindex $entry 0] getName]
        set buffer [dict get $sram_buffers $name]
        set tap    [clock_arrival [get_pins [$buffer getName]/A] ff max]
        set pin    [clock_arrival [get_pins $name/clk] ff max]
        dict set sram_delays $name [expr {$pin - $tap}]
    }
}

# ==============================================================================
# Clock rule
# ==============================================================================

# Double width and spacing on M2 to M7 for the trunk and every net of the tree
# that drives a buffer or a clock gate. Leaf nets keep the default rule.
set rule_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    lappend rule_layers $layer [expr {$layer in {M2 M3 M4 M5 M6 M7} ? "*2" : "*1"}]
}
create_ndr -name clock_double -width $rule_layers -spacing $rule_layers
set clock_rule [$block findNonDefaultRule clock_double]

set ruled  0
set queue  [list $port_net [[$block findBTerm pclk] getNet]]
set seen   [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set inner 0
    foreach iterm [input_iterms $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        set inner 1
        if {$output ne "NULL"} { lappend queue $output }
    }
    if {$inner || [$net getName] in $trunk_nets} {
        $net setNonDefaultRule $clock_rule
        incr ruled
    }
}
puts "\[flow\] clock rule on $ruled trunk and branch nets"

global_connect
legalize
write_db $flow_build/cts.odb

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

report_clock_figures {ss ff}
report_corner_spread clk ss ff
report_clock_slew
report_sram_offsets {ss ff}
report_port_registers {ss ff}
report_check_types -max_slew -max_capacitance -violators

# The macro's check arcs carry the flow's margin for its typical-only view
set first_sram [lindex $sram_sinks 0 0]
report_checks -path_delay min -corner ff -to [get_pins [$first_sram getName]/ce_in] -format full_clock_expanded
