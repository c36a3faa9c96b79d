# ------------------------------------------------------------------------------
# bad_placement.tcl : placement checks on a broken copy of a placed database
# ------------------------------------------------------------------------------

# BAD_CASE picks the fault: macro_off_grid, macro_overlap or supply_open
source flow/common.tcl
source flow/placement_checks.tcl

read_db $::env(BAD_INPUT_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
set first [lindex $macros 0]

switch $::env(BAD_CASE) {
    macro_off_grid {
        lassign [$first getLocation] x y
        $first setPlacementStatus PLACED
        $first setLocation [expr {$x + [ord::microns_to_dbu 0.027]}] $y
        $first setPlacementStatus FIRM
    }
    macro_overlap {
        set second [lindex $macros 1]
        $second setPlacementStatus PLACED
        $second setLocation {*}[$first getLocation]
        $second setPlacementStatus FIRM
    }
    supply_open {
        # A floorplan without the rule for VDD, and one cell off its supply
        foreach rule [$block getGlobalConnects] {
            if {[$rule getNet] eq [$block findNet VDD]} { odb::dbGlobalConnect_destroy $rule }
        }
        foreach iterm [$first getITerms] {
            if {[$iterm getSigType] eq "POWER"} { $iterm disconnect }
        }
    }
    default {
        stop_flow "unknown BAD_CASE $::env(BAD_CASE)"
    }
}
puts "\[flow\] $::env(BAD_CASE) applied to [$first getName]"

check_macros
check_supplies -floorplanning
puts "\[flow\] the checks passed $::env(BAD_CASE)"
