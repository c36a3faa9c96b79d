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
# SRAM clock pins
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off the clock here and hung on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        stop_flow "[$inst getName] has no clock"
    }
    lappend sram_clocks $inst [$net getName]
    $iterm disconnect
}
puts "\[flow\] [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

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

# No non-default rule on the root nets, which keeps repair after the tree
# clear of ODB-0445
clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -apply_ndr none

legalize

# ==============================================================================
# Propagated clocks
# ==============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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

# Arrival at SS of every free tree buffer's output
proc tap_arrivals {root_net corner} {
    set taps {}
    foreach tap [tree_taps $root_net] {
        lassign $tap driver net
        set time [clock_arrival [get_pins [$driver getName]/Y] $corner max]
        if {$time ne ""} { lappend taps [list $driver $net $time] }
    }
    return $taps
}

# ==============================================================================
# Branch balance
# ==============================================================================

# The tree builder balances gated branches against free ones coarsely, with
# about 200 ps of spread at SS. Each branch (a clock gate, or a free buffer
# that drives registers) is moved to the free tree net whose arrival brings
# the mean of its registers nearest to the mean of all, within 80 um.
set clk_root        [[$block findBTerm clk] getNet]
set balance_passes  3
set balance_reach   80.0
set balance_gain    8.0
set balance_loads   4

proc branch_driver {inst} {
    set net    [[$inst findITerm CLK] getNet]
    set driver [driver_inst $net]
    set first  $driver
    while {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} { return $driver }
        if {![regexp {^BUF} $master]} break
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return $first
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set branches [dict create]
    set sum 0.0
    set count 0
    foreach pin [dict get [register_clock_pins] clk] {
        set time [clock_arrival $pin ss max]
        set inst [db_inst [$pin instance]]
        if {$time eq "" || $inst eq "NULL"} continue
        set driver [branch_driver $inst]
        if {$driver eq ""} continue
        dict lappend branches [$driver getName] $time
        set sum [expr {$sum + $time}]
        incr count
    }
    set target [expr {$sum / $count}]
    set taps   [tap_arrivals $clk_root ss]
    set added  [dict create]
    set moved  0
    dict for {name times} $branches {
        set driver [$block findInst $name]
        set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set error  [expr {$target - $mean}]
        if {abs($error) < $balance_gain} continue
        set input  [$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set now    [clock_arrival [get_pins [$input getName]] ss max]
        if {$now eq ""} continue
        set wanted [expr {$now + $error}]

        # A branch only takes nets of the tree above the branches and not
        # below itself, so that moves neither compound nor close a loop
        set below [dict create]
        if {![regexp {^ICG} [[$driver getMaster] getName]]} {
            foreach tap [tree_taps [[$driver findITerm Y] getNet]] {
                dict set below [[lindex $tap 0] getName] 1
            }
        }
        set best ""
        set best_cost [expr {abs($error)}]
        foreach tap $taps {
            lassign $tap tap_driver tap_net time
            set tap_name [$tap_driver getName]
            if {[dict exists $branches $tap_name] || [dict exists $below $tap_name] || $tap_net eq [$input getNet]} continue
            if {[dict exists $added [$tap_net getName]] && [dict get $added [$tap_net getName]] >= $balance_loads} continue
            set distance [distance_um $tap_driver $driver]
            if {$distance > $balance_reach} continue
            set cost [expr {abs($time - $wanted) + 0.1 * $distance}]
            if {$cost + $balance_gain < $best_cost} {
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
    puts [format "\[flow\] balance pass %d: mean %.1f ps at SS, %d of %d branches moved" \
        $pass $target $moved [dict size $branches]]
}
estimate_parasitics -placement
report_clock_figures {ss ff}

# ==============================================================================
# SRAM clock branch
# ==============================================================================

# Each SRAM takes its own buffer, fed from the free tree net that is nearest
# to it among those early enough. Its clock must reach the pin at least 40 ps
# before the registers that launch into it, late against early at FF with
# OCV, which gives the macro inputs their 50 ps of hold without delay cells.
# The buffer's delay is first estimated, then measured for two more passes.
# The margin covers what repair after the tree takes back: with 10 ps, run 10
# ended with one macro at 39.2 ps.
set sram_early    40.0
set sram_margin   20.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_master [$db findMaster $branch_buffer]

set sram_buffers [dict create]
set sram_delays  [dict create]
foreach {inst net_name} $sram_clocks {
    dict set sram_delays [$inst getName] 15.0
}

set sram_passes 3
for {set pass 0} {$pass < $sram_passes} {incr pass} {
    set taps [tap_arrivals $clk_root ff]
    foreach {inst net_name} $sram_clocks {
        set name [$inst getName]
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
            if {[dict exists $sram_buffers $name] && $tap_net eq [[[dict get $sram_buffers $name] findITerm Y] getNet]} continue
            set cost [expr {2.0 * ($target - $time) + [distance_um $driver $inst]}]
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
            [$inst findITerm clk] connect $branch
            $branch setSigType CLOCK
            dict set sram_buffers $name $buffer
        }
        set buffer [dict get $sram_buffers $name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap_net

        # Halfway between the tap and the macro's clock pin
        set pin_box [[$inst findITerm clk] getBBox]
        lassign [center_dbu $driver] tap_x tap_y
        $buffer setLocation [expr {([$pin_box xMin] + $tap_x) / 2}] [expr {([$pin_box yMin] + $tap_y) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "\[flow\] pass %d: %s on %s (%.1f ps at FF, target %.1f, %.0f um)" $pass $name \
            [$driver getName] $time $target [distance_um $driver $inst]]
    }
    legalize
    estimate_parasitics -placement

    # Measured buffer and wire delay for the next pass
    foreach {inst net_name} $sram_clocks {
        set name   [$inst getName]
        set buffer [dict get $sram_buffers $name]
        set tap    [clock_arrival [get_pins [$buffer getName]/A] ff max]
        set pin    [clock_arrival [get_pins $name/clk] ff max]
        dict set sram_delays $name [expr {$pin - $tap}]
    }
}

global_connect
legalize
write_db $flow_build/cts.odb

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

report_clock_figures {ss ff}
report_sram_offsets {ss ff}
report_port_registers {ss ff}
report_check_types -max_slew -max_capacitance -violators
