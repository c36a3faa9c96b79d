# ------------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on the built tree
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl

read_db $flow_build/cts.odb
set ::clock_tree_built 1
read_constraints
stage_settings
estimate_parasitics -placement

puts "\[flow\] before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# ==============================================================================
# Electrical repair
# ==============================================================================

repair_design -verbose
detailed_placement

# ==============================================================================
# Setup at SS
# ==============================================================================

# Bounded, so that paths that cannot close do not hold up the run
set setup_iterations 300
estimate_parasitics -placement
repair_timing -setup -max_iterations $setup_iterations -verbose
detailed_placement

# ==============================================================================
# Hold at FF
# ==============================================================================

# The margin covers the gap between placement estimates and extracted wires
set hold_margin 10
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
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

write_db $flow_build/cts_repaired.odb
