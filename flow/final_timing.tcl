# ------------------------------------------------------------------------------
# final_timing.tcl : routed timing at SS and FF from extracted wires
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl

read_db $flow_build/final.odb
set ::clock_tree_built 1
read_constraints

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit has one set of extraction rules. The SPEF is read once for each
# corner, since a single read leaves the fast corner's hold a few ps off.
set spef $flow_build/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# ==============================================================================
# Report
# ==============================================================================

set report $flow_build/final_timing.rpt
set paths  10

sta::redirect_file_begin $report
puts "mullion_fde routed timing, func mode, extracted parasitics"
puts ""
puts "Worst over both corners (report_worst_slack takes no corner)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "\nWorst setup endpoint at SS"
report_checks -path_delay max -corner ss -group_path_count 1 -format end
puts "\nWorst hold endpoint at FF"
report_checks -path_delay min -corner ff -group_path_count 1 -format end
puts "\nWorst hold endpoint at SS"
report_checks -path_delay min -corner ss -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nWorst $paths setup endpoints at SS"
report_checks -path_delay max -corner ss -group_path_count $paths -endpoint_path_count 1 -format end
puts "\nWorst setup path at SS"
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1
puts "\nWorst $paths hold endpoints at FF"
report_checks -path_delay min -corner ff -group_path_count $paths -endpoint_path_count 1 -format end
puts "\nWorst hold path at FF"
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1

puts "\nClock tree"
report_clock_skew -setup
report_clock_skew -hold
report_clock_figures {ss ff}
report_sram_offsets {ss ff}
report_port_registers {ss ff}
sta::redirect_file_end

puts [exec head -20 $report]
