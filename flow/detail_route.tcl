# ------------------------------------------------------------------------------
# detail_route.tcl : detailed routing and fill, before the ECO stage
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/drc_markers.tcl

read_db $flow_build/global_routed.odb
stage_settings

# The detailed router is the one stage that scales with threads, and no other
# stage runs beside it
set_thread_count 12

# ==============================================================================
# Detailed route
# ==============================================================================

# Twenty iterations bound the stage at about two hours. The overflow left by
# the global route clears in the early iterations, and what remains after
# the twentieth is reported and taken up by the ECO stage.
set drc_report $flow_build/route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter 20 \
    -verbose 1

# ==============================================================================
# Fill
# ==============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$failed || [regexp {ERROR|violation} $log]} {
    stop_flow "check_placement: $message"
}

# ==============================================================================
# Outputs
# ==============================================================================

set markers [drc_markers $drc_report]
puts "\[flow\] detailed route: $markers markers"

write_db $flow_build/routed.odb
