# ------------------------------------------------------------------------------
# placement_checks.tcl : macro legality and supply connection checks
# ------------------------------------------------------------------------------

proc box_um {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Macros lie inside the core, on the site grid and clear of each other
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            stop_flow "macro [$inst getName] is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop_flow "macro [$inst getName] at [box_um $box] leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] ||
            ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            stop_flow "macro [$inst getName] at [box_um $box] is off the site grid"
        }
    }
    if {![llength $macros]} {
        stop_flow "no instance of $::macro_master"
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                stop_flow "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "\[flow\] [llength $macros] macros inside the core, on the site grid and apart"
}

# Every supply pin on VDD or VSS, and both grids whole
proc check_supplies {{grid_options {}}} {
    global_connect
    set open_supplies 0
    set supply_pins   0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                puts "FLOW ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
                incr open_supplies
            }
        }
    }
    if {$open_supplies} {
        stop_flow "$open_supplies supply pins are open"
    }
    foreach net {VDD VSS} {
        utl::teeStringBegin
        set failed [catch {check_power_grid -net $net {*}$grid_options} message]
        set log [utl::teeStringEnd]
        if {$failed || [regexp {WARNING|ERROR} $log]} {
            stop_flow "check_power_grid $net: $message"
        }
    }
    puts "\[flow\] $supply_pins supply pins on VDD and VSS, both grids connected"
}
