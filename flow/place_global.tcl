# ------------------------------------------------------------------------------
# place_global.tcl : port buffers, unit seeds and global placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/placement_checks.tcl

read_db $flow_build/scan.odb
read_constraints
stage_settings

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Port buffers
# ==============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ==============================================================================
# Density
# ==============================================================================

# The target density follows the free area, so that cells spread over the
# whole strip, including the lower parts of both ends beside the macro
# block, which a stock 0.60 left empty in runs 19 and 20
set place_density [placement_density]
set core [$block getCoreArea]

# ==============================================================================
# Unit seeds
# ==============================================================================

# Each unit starts in its area of the plan's floorplan (section 7), and the
# placer spreads it from there. No unit is fenced: a fence over the readers
# (runs 23 to 26) packed the band above the macros so that a probe route of
# run 26 left 231,864 overflow, against 1,289 without it. The line buffer's
# readers start by the read return taps in the middle of the strip, the port
# units by their pins.
# Boxes are x and y ranges in um from the core's lower left corner; the
# macro block spans x 89 to 537 and y 0 to 86.
set seeds {
    u_pix_in             {0 16 60 96}
    u_rst_pix_in         {0 16 60 96}
    u_core_reset         {0 8 70 86}
    u_pyramid            {40 200 88 156}
    u_rst_pyramid        {40 200 88 156}
    g_rst_pyramid_target {40 200 88 156}
    u_sched              {280 340 100 156}
    u_rst_sched          {280 340 100 156}
    u_detect             {210 300 88 156}
    u_rst_detect         {210 300 88 156}
    u_nms                {300 390 88 156}
    u_rst_nms            {300 390 88 156}
    u_xscale             {400 480 88 156}
    u_rst_xscale         {400 480 88 156}
    u_desc               {460 600 40 156}
    u_rst_desc           {460 600 40 156}
    u_linebuf            {89 537 70 110}
    u_rst_linebuf        {250 380 88 110}
    u_rst_row_guard      {250 380 88 110}
    g_rst_linebuf_bank   {89 537 70 110}
    u_kp_out             {610 626 60 96}
    u_rst_kp_out         {610 626 60 96}
    u_frame_ctrl         {540 626 0 156}
    u_rst_frame_ctrl     {540 626 0 156}
    u_regs               {540 626 0 156}
    u_rst_regs           {540 626 0 156}
}
set other_seed {89 537 88 156}

# A port buffer starts at its pin
proc port_pin {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [lindex [$pin getBoxes] 0]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return {}
}

expr {srand(19)}
set counts [dict create]
foreach {prefix box} $seeds { dict set counts $prefix 0 }
set other 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    set box ""
    foreach {prefix unit_box} $seeds {
        if {[string first $prefix $unit] == 0} {
            set box $unit_box
            dict incr counts $prefix
        }
    }
    if {$box eq "" && [llength [set pin [port_pin $inst]]]} {
        lassign $pin x y
    } else {
        if {$box eq ""} {
            set box $other_seed
            incr other
        }
        lassign $box x_low x_high y_low y_high
        set x [expr {[$core xMin] + round(($x_low + rand() * ($x_high - $x_low)) * $dbu)}]
        set y [expr {[$core yMin] + round(($y_low + rand() * ($y_high - $y_low)) * $dbu)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
dict for {prefix count} $counts {
    if {$count == 0} {
        stop_flow "no instance matches the seed $prefix"
    }
}
puts "\[flow\] unit seeds: [tcl::mathop::+ {*}[dict values $counts]] cells in their unit's area, $other in the centre"

# ==============================================================================
# Global placement
# ==============================================================================

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -skip_io \
    -max_phi_coef $place_max_phi

# ==============================================================================
# Placement checks
# ==============================================================================

# Cells sit off their rails until legalization, so the grids are checked
# without them here and with them after detailed placement
check_macros
check_supplies -floorplanning

write_db $flow_build/place_global.odb
