# ------------------------------------------------------------------------------
# route_clocks.tcl : clock nets routed ahead of the signal nets
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl
source flow/clock_nets.tcl
source flow/drc_markers.tcl

read_db $flow_build/cts_repaired.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# The global router drops a clock net's rule one net at a time when it
# meets congestion, and starts its overflow iterations again after each:
# with the rule on 1,893 nets, run 27's route was at iteration 18 of 30
# after 50 minutes, and with the rule on the trunk alone run 28's route ran
# all ten iterations again. The rule is taken off every net.
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr relaxed
}
puts "\[flow\] clock rule taken off $relaxed nets"

# The split and repair stages leave some tree buffers with no load: 27 on
# run 28's tree, 40 with the chains that end in them. Each is removed with
# its net, a chain from its end.
set removed 0
while {1} {
    set dangling {}
    foreach net [clock_route_nets] {
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set iterm [lindex [$net getITerms] 0]
        if {[$iterm isOutputSignal]} { lappend dangling [list [$iterm getInst] $net] }
    }
    if {![llength $dangling]} break
    foreach pair $dangling {
        lassign $pair inst net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "\[flow\] $removed clock buffers with no load removed"

estimate_parasitics -placement
puts "\[flow\] tree on placement estimates"
report_clock_figures {ss ff}

# ==============================================================================
# Global route of the clock nets
# ==============================================================================

# The router gives the clock layer range only to clock nets that drive no
# register, so every leaf net took the signal layers, mostly M2 and M3, and
# detoured round the signal nets: on run 28's global route the leaves added
# 30.7 to 212.2 ps to a register's insertion. The clock nets are routed
# alone on an empty grid, with the signal range raised to M4 to M7 for this
# route only, so that the leaves run on the layers the tree was balanced
# for. The pins on M1 get stacked vias.
set clock_nets [clock_route_nets]
pin_access
set_routing_layers -signal M4-M7 -clock M5-M7
foreach net $clock_nets {
    grt::add_net_to_route $net
}
set failed [catch {global_route -congestion_iterations 10 \
    -congestion_report_file $flow_build/congestion_clock.rpt -verbose} message]
if {$failed} {
    stop_flow "clock global route: $message"
}
set_routing_layers -signal M2-M7 -clock M4-M7

set guide_length [dict create]
foreach net $clock_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr guide_length [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
}
foreach layer [lsort [dict keys $guide_length]] {
    puts [format "\[flow\] clock guide length on %-3s %8.1f um" $layer \
        [ord::dbu_to_microns [dict get $guide_length $layer]]]
}

estimate_parasitics -global_routing
puts "\[flow\] on the clock global route"
report_clock_figures {ss ff}

# ==============================================================================
# Detailed route of the clock nets
# ==============================================================================

# Only the clock nets have guides, so only they are routed. Their wires are
# extracted for the timing of the repair in the global route stage, which
# then drops them and keeps the guides for the detailed route of the whole
# design.
set drc_report $flow_build/clock_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -verbose 1

set markers [drc_markers $drc_report]
puts "\[flow\] clock detailed route: $markers markers"
if {$markers ne 0} {
    stop_flow "clock detailed route left $markers violations"
}

set unrouted {}
foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "\[flow\] clock nets without wires: [llength $unrouted] of [llength $clock_nets]\
    ([lrange $unrouted 0 9])"

write_db $flow_build/clock_routed.odb

# ==============================================================================
# Clock wires extracted
# ==============================================================================

# The signal nets have no wires yet and keep their placement estimates. One
# extraction serves both corners, as in the ECO stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $flow_build/clock_routed.spef
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/clock_routed.spef
}
puts "\[flow\] on the extracted clock wires"
report_clock_figures {ss ff}
report_sram_offsets {ss ff}
report_port_registers {ss ff}
report_worst_slack -max
report_tns
report_worst_slack -min
