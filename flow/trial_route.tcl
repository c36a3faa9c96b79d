# ------------------------------------------------------------------------------
# trial_route.tcl : a bounded route of a repaired tree, overflow allowed
# ------------------------------------------------------------------------------

# The route stage (global_route.tcl, detail_route.tcl) stops on any global
# overflow. This trial routes a database that still has overflow, so that the
# whole sign-off run can be made on a routed layout, however dirty. It skips
# repair on routed estimates and bounds the detailed router's iterations, so
# its result is a measurement, never a candidate for release.

source flow/common.tcl
source flow/drc_markers.tcl
source flow/fill.tcl

read_db $flow_build/cts_repaired.odb
stage_settings

set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.1

set congestion_iterations 10
set detail_iterations     4

global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $flow_build/trial_congestion.rpt -verbose
write_db $flow_build/trial_global_routed.odb

set drc_report $flow_build/trial_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $detail_iterations \
    -verbose 1

place_fillers

set markers [drc_markers $drc_report]
puts "\[flow\] trial route: $markers markers after $detail_iterations iterations"
write_db  $flow_build/final.odb
write_def $flow_build/final.def
