# ------------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl

read_db $flow_build/cts_repaired.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# ==============================================================================
# Global route
# ==============================================================================

# M2 carries the cell rails' followpins and most pin access, so it keeps
# more room than the layers above
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25

# The router drops a clock net's rule one net at a time when it meets
# congestion, and starts its overflow iterations again after each: with
# the rule on 1,893 nets, run 27's route was at iteration 18 of 30 after 50
# minutes. The rule stays on the trunk only, from the clock port to the
# tree's root.
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set trunk [expr {[$net getName] eq "clk"}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} { set trunk 1 }
    }
    if {!$trunk} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "\[flow\] clock rule taken off $relaxed nets below the trunk"

# The route must end with no overflow: detours through what is left cost
# the clock and the long nets far more than the estimate (runs 17 to 20).
# ROUTE_OVERFLOW=1 lets a measurement run carry the overflow left after ten
# iterations into detailed routing, and its record must say so.
pin_access
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW)} {
    set failed [catch {global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $flow_build/congestion.rpt -verbose} message]
} else {
    set failed [catch {global_route -congestion_iterations 30 \
        -congestion_report_file $flow_build/congestion.rpt -verbose} message]
}
if {$failed} {
    stop_flow "global route: $message"
}

estimate_parasitics -global_routing
puts "\[flow\] after global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}

# ==============================================================================
# Repair on global-route wires
# ==============================================================================

# Repair runs outside the router's incremental mode, which then routes the
# changed nets once. In runs 17 and 18 repair_design ran inside it, so that
# every repeater made the router reroute its dirty nets by maze routing
# through the 1,561 overflowing cells that were left, and it had not ended
# its first pass after three hours (process stack in the run 18 record).
repair_design -verbose
global_route -start_incremental
legalize
set failed [catch {global_route -end_incremental -congestion_report_file $flow_build/congestion_design.rpt} message]
if {$failed} {
    stop_flow "global route after electrical repair: $message"
}

estimate_parasitics -global_routing
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -verbose
global_route -start_incremental
legalize
set failed [catch {global_route -end_incremental -congestion_report_file $flow_build/congestion_timing.rpt} message]
if {$failed} {
    stop_flow "global route after timing repair: $message"
}

estimate_parasitics -global_routing
puts "\[flow\] after repair on global-route wires"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}
report_sram_offsets {ss ff}

write_db $flow_build/global_routed.odb
