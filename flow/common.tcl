# ------------------------------------------------------------------------------
# common.tcl : corner, libraries and checks shared by the stages
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_build     $::env(FLOW_BUILD)
set sdc_file     constraints/mullion_fde.sdc
set macro_master fakeram7_256x256
set_thread_count $::env(FLOW_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# A stage that sets flow_corners (for example {ss SS ff FF}) before sourcing
# this file times those corners together. Each corner takes the files of the
# slow corner's release.
source $platform_dir/liberty_suppressions.tcl
if {[info exists ::flow_corners]} {
    define_corners {*}[dict keys $::flow_corners]
    set corner_list $::flow_corners
} else {
    set corner_list {"" SS}
}
foreach {corner process} $corner_list {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set slow [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
            read_liberty {*}$corner_option [string map [list _SS_ _${process}_] $slow]
        }
    }
    # The macro has a typical view only. OpenSTA reads a library name once,
    # so every corner after the first reads a run-time copy under its own name.
    set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
    if {$corner ne "" && $corner ne [lindex $corner_list 0]} {
        set handle [open $macro_lib]
        set text   [read $handle]
        close $handle
        set macro_lib $flow_build/${macro_master}_$corner.lib
        set handle [open $macro_lib w]
        puts -nonewline $handle [regsub {library\s*\(\s*\w+\s*\)} $text "library(${macro_master}_$corner)"]
        close $handle
    }
    read_liberty {*}$corner_option $macro_lib
}

# ==============================================================================
# Stage settings
# ==============================================================================

# Signal wire per um, fitted to the global route. Run 19's values (0.0270
# and 0.1728, its routed length of each layer over the platform's layer
# values) gave the worst 3,750 setup paths of run 34's global-routed
# database 216 ns of wire delay in all, against 388 ns on the route's own
# parasitics, and 54 ps more slack each on average. With 1.5 times that
# resistance and 1.25 times that capacitance the estimate gives 392 ns,
# and the median ratio of estimated to routed data path delay is 1.005
# (runs/35_two_corner_tree.rst, section 5).
set signal_wire_r 0.0405
set signal_wire_c 0.216

# Parasitics, layers and cell choice for every stage after the floorplan.
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's much more resistive average.
proc stage_settings {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -resistance $::signal_wire_r -capacitance $::signal_wire_c
    set_wire_rc -clock -layer M5
    # M8 and M9 carry the chip's grid
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
}

# ==============================================================================
# Checks
# ==============================================================================

# Legalization. A repair buffer dropped over the middle of the macro block,
# where two pairs stand back to back, is up to 35 um across and 86 um down
# from the nearest row. The stock limit of 500 sites and 100 rows (27 um
# each way) left one such buffer unplaced (DPL-0036) in run 12, as it left
# three in a gap in run 11. The limits here are in um.
#
# Repair and tree buffers join no group. One that lands in a unit's region
# joins that region's group first, so that legalization does not carry it
# out of the region.
proc legalize {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} continue
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    if {[llength $regions]} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            foreach region $regions {
                lassign $region x_low y_low x_high y_high group
                if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
                    $group addInst $inst
                    break
                }
            }
        }
    }
    detailed_placement -max_displacement {40 90}
}

# Global placement density from the free area: the core less the macros and
# their halos, with the cells present spread to their share of it plus a
# fixed headroom for repair
proc placement_density {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set free  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            set box  [$inst getBBox]
            set free [expr {$free - ([$box getDX] + [$halo xMin] + [$halo xMax]) * \
                double([$box getDY] + [$halo yMin] + [$halo yMax]) / $dbu / $dbu}]
        } else {
            set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set density [expr {ceil(100 * ($cells / $free + $::density_headroom)) / 100.0}]
    puts [format "\[flow\] cells %.0f um2 in %.0f um2 of free core: %.1f%%, placement density %.2f" \
        $cells $free [expr {100 * $cells / $free}] $density]
    return $density
}
set density_headroom 0.15

# The placer's step limit, below the stock 1.05: from seeded positions it
# diverged once at the stock value (GPL-0307)
set place_max_phi 1.02

proc stop_flow {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# Reads the SDC and stops on any warning, so that a name which matches
# nothing (STA "not found") fails the stage instead of dropping a constraint.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::sdc_file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stop_flow "$::sdc_file: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
    if {[llength $warnings]} {
        stop_flow "$::sdc_file gave [llength $warnings] warnings:\n[join $warnings \n]"
    }

    # Before the tree, the flow's own stages also hold back the skew that the
    # tree is expected to leave, so that slack at placement predicts slack
    # after the tree. The sign-off constraints are not changed.
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        set_clock_uncertainty -setup [expr {$::sdc_setup_uncertainty + $::expected_skew}] [get_clocks clk]
    }

    # The SDC derates the macro's delays by 10% for its typical-only view. The
    # flow also derates its setup and hold checks by 10%, which the delay
    # derate leaves alone (50 ps of hold becomes 55 ps).
    set macro_cells [get_lib_cells */$::macro_master]
    set_timing_derate -early 1.10 -cell_check $macro_cells
    set_timing_derate -late  1.10 -cell_check $macro_cells
}

# The skew budget of plan section 8, over the SDC's own setup uncertainty
set expected_skew 50.0
set handle [open $sdc_file]
if {![regexp -line {^set_clock_uncertainty -setup\s+([0-9.]+)\s+\[get_clocks clk\]} [read $handle] -> sdc_setup_uncertainty]} {
    stop_flow "$sdc_file sets no setup uncertainty on clk"
}
close $handle

# Stops on any endpoint without a clock or a constraint
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        stop_flow "check_setup is not clean:\n$log"
    }
}
