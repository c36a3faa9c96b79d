# ------------------------------------------------------------------------------
# probe_route.tcl : congestion probe on a placed or tree-built database
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(PROBE_ODB)
read_constraints
stage_settings

# Same layer adjustments as the route stage, so that overflow compares
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.1

set iterations $::env(PROBE_ITERATIONS)
global_route -allow_congestion -congestion_iterations $iterations \
    -congestion_report_file $::env(PROBE_REPORT) -verbose

estimate_parasitics -global_routing
puts "\[flow\] probe route after $iterations congestion iterations"
report_worst_slack -max
report_tns
