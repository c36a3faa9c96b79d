# ------------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on the built tree
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl
source flow/scan_hops.tcl

read_db $flow_build/cts_split.odb

# ==============================================================================
# Scan order by clock branch
# ==============================================================================

# Neighbours in a chain that hang on different leaves of the tree see its
# skew on their QN to SI hop, and such hops led the 19,600 hold misses after
# the tree. Inside each chain the flops are regrouped by the net that clocks
# them, each group where its members sat on average. The first and last flop
# stay, so that the chain table written at stitching remains valid.
set block [ord::get_db_block]

proc chain_from {port} {
    set net [[$::block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    set net   [[$buffer findITerm Y] getNet]
    set order {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    return $order
}

set table [dict create]
set handle [open $flow_build/scan_chains.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain length first last]} {
        dict set table $chain [list $length $first $last]
    }
}
close $handle
if {![dict size $table]} {
    stop_flow "no chain in $flow_build/scan_chains.txt"
}

set group_gap 40
foreach chain [dict keys $table] {
    set order [chain_from "scan_in\[$chain\]"]
    if {[list [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] ne [dict get $table $chain]} {
        stop_flow "chain $chain does not match $flow_build/scan_chains.txt"
    }
    set inner [lrange $order 1 end-1]

    # A clock net whose flops come back on the return leg, or further on,
    # forms a new group there, so that no hop crosses the band
    set groups [dict create]
    set last   [dict create]
    set index 0
    foreach inst $inner {
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $last $clock_net] || $index - [lindex [dict get $last $clock_net] 0] > $group_gap} {
            dict set last $clock_net [list $index "$clock_net $index"]
        } else {
            dict set last $clock_net [list $index [lindex [dict get $last $clock_net] 1]]
        }
        dict lappend groups [lindex [dict get $last $clock_net] 1] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {clock_net members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set new_order [list [lindex $order 0]]
    foreach entry [lsort -real -index 0 $ranked] {
        foreach member [lindex $entry 1] { lappend new_order [lindex $member 1] }
    }
    lappend new_order [lindex $order end]
    if {[llength $new_order] != [llength $order]} {
        stop_flow "chain $chain: [llength $new_order] flops after regrouping, [llength $order] before"
    }

    for {set position 1} {$position < [llength $new_order]} {incr position} {
        set previous [lindex $new_order [expr {$position - 1}]]
        set si [[lindex $new_order $position] findITerm SI]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
    }
    puts "\[flow\] chain $chain: [llength $order] flops in [dict size $groups] clock groups"
}

set ::clock_tree_built 1
read_constraints
stage_settings

# ==============================================================================
# Clock rule nets
# ==============================================================================

# repair_timing journals every move and undoes the rejected ones. A buffer
# put on a net with a non-default rule copies the rule to its new net, and
# the journal cannot undo a rule assignment, so such an undo stops the run
# with ODB-0445. The trunk and branch nets keep their rule and are marked
# dont_touch for the repair, which has no business on them.
set ruled_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ruled_nets $net
    }
}
puts "\[flow\] [llength $ruled_nets] nets with the clock rule held during repair"

estimate_parasitics -placement

puts "\[flow\] before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==============================================================================
# Electrical repair
# ==============================================================================

repair_design -verbose
legalize

# ==============================================================================
# Setup at SS
# ==============================================================================

# Bounded, so that paths that cannot close do not hold up the run
set setup_iterations 300
estimate_parasitics -placement
repair_timing -setup -max_iterations $setup_iterations -verbose
legalize

# ==============================================================================
# Hold at FF
# ==============================================================================

# The margin covers the gap between placement estimates and extracted wires
set hold_margin 10
# The platform bars the HB delay cells with every other xp67 cell. Hold
# repair may use them: in run 10, with BUFx2 alone, it stopped after 775
# buffers with 9,899 endpoints found and -110 ps left.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# The scan hops first, each with delay cells of its own in front of its SI
# pin, so that the pass below only meets functional paths
set hop_cells [repair_scan_hops ff $hold_margin HB4xp67_ASAP7_75t_R 4]
puts "\[flow\] scan hops: $hop_cells delay cells"

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
legalize

# ==============================================================================
# Hold in shift mode
# ==============================================================================

# Sign-off times shift mode too, where every scan mux selects SI. The shift
# constraints are read over the functional ones for a second hold pass. Their
# case analysis holds scan_en at 1, which also holds the clock gates' SE pins
# at 1, and OpenSTA then passes no clock edge through the gates. So scan_en is
# left free here and each scan flop's SE pin is held at 1 instead: the gates
# pass the clock and every gated register is timed.
set ::SIGNOFF_MODE shift
read_constraints
unset_case_analysis [get_ports scan_en]
set shift_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
set_case_analysis 1 $shift_pins
puts "\[flow\] shift mode: [llength $shift_pins] scan flop SE pins held at 1"

# With SE at 1 a scan flop captures SI, never D, yet OpenSTA still checks
# hold at D. Those checks are the functional ones, which the pass above
# repaired within the setup limits of functional mode. Repaired here, at a
# 10 ns period with no setup limit, they put delay cells on functional paths
# (run 34: 809 cells, up to 620 ps on one path at SS). So this pass leaves D
# pins to the functional pass and repairs the scan and test paths alone.
set scan_d_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
set_false_path -hold -to $scan_d_pins
puts "\[flow\] shift mode: hold at [llength $scan_d_pins] scan flop D pins left to the functional pass"

estimate_parasitics -placement
puts "\[flow\] shift mode before hold repair"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -verbose
legalize
estimate_parasitics -placement
puts "\[flow\] shift mode after hold repair"
report_worst_slack -min

unset_case_analysis $shift_pins
unset_path_exceptions -hold -to $scan_d_pins
set ::SIGNOFF_MODE func
read_constraints
optimize_mirroring

# ==============================================================================
# Checks and reports
# ==============================================================================

utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$failed || [regexp {ERROR|violation} $log]} {
    stop_flow "check_placement: $message"
}
global_connect

estimate_parasitics -placement
puts "\[flow\] after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}
report_sram_offsets {ss ff}
report_port_registers {ss ff}
check_constrained

foreach net $ruled_nets {
    $net setDoNotTouch 0
}
write_db $flow_build/cts_repaired.odb
