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
write_db $flow_build/global_route_only.odb

estimate_parasitics -global_routing
puts "\[flow\] after global route"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==============================================================================
# Repair on routed estimates
# ==============================================================================

set setup_iterations 200
set hold_margin      5

global_route -start_incremental
repair_design
repair_timing -setup -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental -congestion_report_file $flow_build/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
puts "\[flow\] after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}
report_sram_offsets {ss ff}

write_db $flow_build/global_routed.odb
