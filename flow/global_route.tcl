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

# Ten extra iterations leave the overflow where it will stay: on run 16, ten
# took 38 minutes and left 1,618, and each further iteration took 3.5 to
# 5 minutes. The rest is left to the detailed router, whose violations
# decide the stage.
pin_access
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $flow_build/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "\[flow\] after global route"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==============================================================================
# Outputs
# ==============================================================================

# No repair follows the route here. Under global_route -start_incremental
# every repeater makes the router reroute its dirty nets through the
# congestion that is left, and in runs 17 and 18 repair_design spent over
# three hours in that maze routing without finishing its first pass. Setup,
# hold and slew are repaired on extracted wires in the ECO stage.
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}
report_sram_offsets {ss ff}

write_db $flow_build/global_routed.odb
