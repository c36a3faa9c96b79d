# ------------------------------------------------------------------------------
# mullion_fde.sdc : func and shift mode constraints
# ------------------------------------------------------------------------------

# Times in ps, loads in fF

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "mullion_fde.sdc: mode '$sdc_mode' is neither func nor shift"
}

# ==============================================================================
# Clocks
# ==============================================================================

set clk_period  [expr {$sdc_mode eq "func" ? 1000.0 : 10000.0}]
set pclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

if {$sdc_mode eq "func"} {
    # Functional mode: every scan mux selects its data input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test-only bypasses are off
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: every scan mux selects its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates are held open and resets follow the tester
    set_case_analysis 1 [get_ports test_mode]
}

# ==============================================================================
# Derates
# ==============================================================================

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line-buffer SRAM has a typical view only. Its delays take a wider
# margin in place of slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# No fanout limit is set. Slew and capacitance repair size the large nets,
# while a limit of 32 strung BUFx2 trees along data paths. The flow builds
# the scan enable and test mode trees itself.

# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set clk_io  [at_mean_arrival clk]
set pclk_io [at_mean_arrival pclk]

# ==============================================================================
# clk: pixel input (s_axis)
# ==============================================================================

set pixel_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set pixel_out [get_ports s_axis_tready]

if {$sdc_mode eq "func"} {
    set_input_delay  {*}$clk_io -max 400 $pixel_in
    set_output_delay {*}$clk_io -max 500 $pixel_out
} else {
    set_input_delay  {*}$clk_io -max [expr {0.4 * $clk_period}] $pixel_in
    set_output_delay {*}$clk_io -max [expr {0.4 * $clk_period}] $pixel_out
}
set_input_delay  {*}$clk_io -min 0 $pixel_in
set_output_delay {*}$clk_io -min 0 $pixel_out

# ==============================================================================
# clk: keypoint output (m_axis)
# ==============================================================================

set keypoint_in  [get_ports m_axis_tready]
set keypoint_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

if {$sdc_mode eq "func"} {
    set_input_delay  {*}$clk_io -max 400 $keypoint_in
    set_output_delay {*}$clk_io -max 500 $keypoint_out
} else {
    set_input_delay  {*}$clk_io -max [expr {0.4 * $clk_period}] $keypoint_in
    set_output_delay {*}$clk_io -max [expr {0.4 * $clk_period}] $keypoint_out
}
set_input_delay  {*}$clk_io -min 0 $keypoint_in
set_output_delay {*}$clk_io -min 0 $keypoint_out

# ==============================================================================
# clk: test ports
# ==============================================================================

# Chains 0 to 14 shift on clk and chain 15 on pclk
set clk_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chains $chain
}
set test_in  [get_ports [concat scan_en test_mode [lmap chain $clk_chains {string cat "scan_in\[" $chain "\]"}]]]
set test_out [get_ports [lmap chain $clk_chains {string cat "scan_out\[" $chain "\]"}]]

set_input_delay  {*}$clk_io -max [expr {0.4 * $clk_period}] $test_in
set_input_delay  {*}$clk_io -min 0 $test_in
set_output_delay {*}$clk_io -max [expr {0.4 * $clk_period}] $test_out
set_output_delay {*}$clk_io -min 0 $test_out

# ==============================================================================
# pclk: configuration bus (apb)
# ==============================================================================

set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$sdc_mode eq "func"} {
    set_input_delay  {*}$pclk_io -max 4500 $apb_in
    set_output_delay {*}$pclk_io -max 4500 $apb_out
} else {
    set_input_delay  {*}$pclk_io -max [expr {0.4 * $pclk_period}] $apb_in
    set_output_delay {*}$pclk_io -max [expr {0.4 * $pclk_period}] $apb_out
}
set_input_delay  {*}$pclk_io -min 0 $apb_in
set_output_delay {*}$pclk_io -min 0 $apb_out

# ==============================================================================
# pclk: test ports
# ==============================================================================

set apb_scan_in  [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$pclk_io -max [expr {0.4 * $pclk_period}] $apb_scan_in
set_input_delay  {*}$pclk_io -min 0 $apb_scan_in
set_output_delay {*}$pclk_io -max [expr {0.4 * $pclk_period}] $apb_scan_out
set_output_delay {*}$pclk_io -min 0 $apb_scan_out

# ==============================================================================
# Resets
# ==============================================================================

# The resets are bounded by set_max_delay below, which ignores clock latency,
# so their outside delay counts from the clock's source edge and not from the
# registers' mean arrival. With the tree built, a reference pin would add its
# latency to the bound.
set_input_delay -clock clk  -max [expr {0.4 * $clk_period}]  [get_ports rst_n]
set_input_delay -clock clk  -min 0                           [get_ports rst_n]
set_input_delay -clock pclk -max [expr {0.4 * $pclk_period}] [get_ports presetn]
set_input_delay -clock pclk -min 0                           [get_ports presetn]

# rst_n is asynchronous to clk and enters through a two-flop synchronizer, so
# it has no edge to be timed against. Its path to the first stage, outside
# delay included, is kept within one clk period instead.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n is asynchronous, so a hold check against clk has no meaning
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and enters through a two-flop synchronizer.
# It is bounded like rst_n, within one pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# presetn is asynchronous, so a hold check against pclk has no meaning
set_false_path -hold -from [get_ports presetn]

# ==============================================================================
# Crossings between clk and pclk
# ==============================================================================

# clk and pclk are asynchronous and every crossing ends in a synchronizer.
# Each crossing is kept within one clk period, so that a multi-bit transfer
# settles before the receiving side samples it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk is asynchronous, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk is asynchronous and bounded like clk to pclk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk is asynchronous, so a hold check has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
