# ------------------------------------------------------------------------------
# detail_route.tcl : detailed routing and fill, before the ECO stage
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/drc_markers.tcl
source flow/fill.tcl

read_db $flow_build/global_routed.odb
stage_settings

# The detailed router is the one stage that scales with threads (11 of 12
# threads busy in run 19), and no other stage runs beside it
set_thread_count 14

# ==============================================================================
# Detailed route
# ==============================================================================

# In run 19 the first iteration took 39 minutes at 12 threads and left
# 103,933 violations over the 2,445 overflow of the global route, and the
# second ran at the same pace, so twenty would take over ten hours. The
# router counts from iteration 0, so -droute_end_iter 2 runs three, which
# took 80 minutes at 14 threads in run 19. The route is a measurement of the
# first full pass, and the violations left decide the next floorplan and
# placement changes, not more iterations.
set drc_report $flow_build/route_drc.rpt
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 2}]
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $end_iteration \
    -verbose 1

# Saved before fill, so that a failure after the router keeps its result
write_db $flow_build/routed_unfilled.odb

# ==============================================================================
# Fill
# ==============================================================================

place_fillers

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
