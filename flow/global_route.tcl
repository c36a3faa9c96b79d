# ------------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl
source flow/repair_nets.tcl

read_db $flow_build/cts_repaired.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# ==============================================================================
# Global route
# ==============================================================================

# M2 carries the cell rails' followpins and most pin access, so it keeps
# more room than the layers above. At 0.35 on M2 and 0.25 above, run 28's
# route left 1,408 overflow with 38% of the derated capacity in use; the
# same placement at 0.2 and 0.1 routed with none in ten iterations and 4.3
# minutes, with 14% less wire (2.61 against 3.03 m) and slack on its wires
# of -290 ps against -486 ps. The overflow was the derating's, in a few
# spots over the macro channels and by the east pins, not the layers'.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.1

# The router drops a clock net's rule one net at a time when it meets
# congestion, and starts its overflow iterations again after each: with
# the rule on 1,893 nets, run 27's route was at iteration 18 of 30 after 50
# minutes. With the rule on the trunk alone (commit f0e252c), run 28's
# route dropped it from clk_trunk_3_net in its ninth iteration and ran all
# ten again (37.5 minutes in all, against 22 for the same route of run 27's
# tree). The rule is taken off every net before the route.
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr relaxed
}
puts "\[flow\] clock rule taken off $relaxed nets"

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

estimate_parasitics -global_routing -spef_file $flow_build/global_route.spef
puts "\[flow\] after global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}

# ==============================================================================
# Repair on global-route wires
# ==============================================================================

# Each net that a repair makes or changes must be routed again, so every
# repair runs inside the router's incremental mode: the router keeps its
# net list from the route above and sees only the changes made after
# -start_incremental. A net made before it gets no route and no guide.
#
# While the parasitics come from the global route, each parasitic update
# inside a repair reroutes the changed nets at once, and on this grid each
# such reroute took seconds: run 28's electrical repair on 1,522 nets, with
# one overflow iteration a reroute, was still in its first hundred nets
# after ten minutes (FastRouteCore::mazeRouteMSMD under
# EstimateParasitics::updateParasitics), as runs 17 and 18 stalled for
# hours. The repairs therefore time on the route's parasitics read back
# from SPEF, with the placement estimate as the source for the nets they
# change: only those nets are estimated again, from their Steiner trees,
# and the router routes them once when the incremental mode ends. A SPEF
# net that the reader does not find keeps its placement estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/global_route_$corner.spef
}
puts "\[flow\] route parasitics read back for the repairs"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental -congestion_iterations 1 -allow_congestion
repair_nets "electrical repair on global-route wires"
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -verbose
legalize
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW)} {
    set failed [catch {global_route -end_incremental -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $flow_build/congestion_repair.rpt} message]
} else {
    set failed [catch {global_route -end_incremental -congestion_iterations 30 \
        -congestion_report_file $flow_build/congestion_repair.rpt} message]
}
if {$failed} {
    stop_flow "global route after repair: $message"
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
