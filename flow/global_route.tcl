# ------------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ------------------------------------------------------------------------------

set flow_corners {ss SS ff FF}
source flow/common.tcl
source flow/clock_report.tcl
source flow/repair_nets.tcl
source flow/clock_nets.tcl

read_db $flow_build/clock_routed.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# The clock nets' wires from the clock route stage (flow/route_clocks.tcl),
# extracted there, stand in for the route's estimate, since the detailed
# route follows the same guides. OpenSTA keeps only the last SPEF read for
# a corner, so both go into one file (flow/merge_spef.py). The placement
# estimate is made first and is the source for the nets that a repair
# changes (see below). The electrical repair leaves the clock nets alone,
# since a changed clock net would no longer match its guides.
proc read_route_parasitics {} {
    estimate_parasitics -global_routing -spef_file $::flow_build/global_route.spef
    estimate_parasitics -placement
    foreach corner {ss ff} {
        set merged $::flow_build/global_route_clock_$corner.spef
        if {[catch {exec python3 flow/merge_spef.py $::flow_build/global_route_$corner.spef \
                $::flow_build/clock_routed.spef $merged} message]} {
            stop_flow "merge_spef: $message"
        }
        puts $message
        read_spef -corner $corner $merged
    }
}
set ::repair_nets_keep [dict create]
foreach net [clock_route_nets] {
    dict set ::repair_nets_keep [string map {\\ {}} [$net getName]] 1
}

# ==============================================================================
# Clock nets on their own guides
# ==============================================================================

# The clock nets keep the guides of their own global route, on M4 to M7,
# and give up the detailed wires of the clock route stage, so that the
# detailed route takes clock and signal nets together. With those wires
# fixed ahead of it, run 30's first iteration left 258,496 violations,
# against 113,637 in run 28, where the clock was routed with the signals;
# the extra shorts lay on the layers of the clock's pin stacks, which the
# signal route does not see. While special, the clock nets are left out of
# the signal route and the repair's reroute, and their guides stay as they
# are. They become special only after the pin access, which crashes on the
# pins of a special net (odb::dbITerm::setAccessPoint, run 31).
set clock_nets [clock_route_nets]
set unguided {}
foreach net $clock_nets {
    if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $unguided]} {
    stop_flow "[llength $unguided] clock nets have no guides, first [lrange $unguided 0 9]"
}
puts "\[flow\] [llength $clock_nets] clock nets held on their own guides"

# ==============================================================================
# Global route
# ==============================================================================

# M2 carries the cell rails' followpins and most pin access, so it keeps
# more room than the layers above. At 0.35 on M2 and 0.25 above, run 28's
# route left 1,408 overflow with 38% of the derated capacity in use; the
# same placement at 0.2 and 0.1 routed with none in ten iterations and 4.3
# minutes, with 14% less wire (2.61 against 3.03 m) and slack on its wires
# of -290 ps against -486 ps. The overflow was the derating's, in a few
# spots over the macro channels and by the east pins, not the layers'.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.1

# The route must end with no overflow: detours through what is left cost
# the clock and the long nets far more than the estimate (runs 17 to 20).
# ROUTE_OVERFLOW=1 lets a measurement run carry the overflow left after ten
# iterations into detailed routing, and its record must say so.
pin_access
foreach net $clock_nets {
    $net setSpecial
}
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW)} {
    set failed [catch {global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $flow_build/congestion.rpt -verbose} message]
} else {
    set failed [catch {global_route -congestion_iterations 30 \
        -congestion_report_file $flow_build/congestion.rpt -verbose} message]
}
if {$failed} {
    stop_flow "global route: $message"
}

read_route_parasitics
puts "\[flow\] after global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}

# ==============================================================================
# Repair on global-route wires
# ==============================================================================

# Each net that a repair makes or changes must be routed again, so every
# repair runs inside the router's incremental mode: the router keeps its
# net list from the route above and sees only the changes made after
# -start_incremental. A net made before it gets no route and no guide.
#
# While the parasitics come from the global route, each parasitic update
# inside a repair reroutes the changed nets at once, and on this grid each
# such reroute took seconds: run 28's electrical repair on 1,522 nets, with
# one overflow iteration a reroute, was still in its first hundred nets
# after ten minutes (FastRouteCore::mazeRouteMSMD under
# EstimateParasitics::updateParasitics), as runs 17 and 18 stalled for
# hours. The repairs therefore time on the route's parasitics read back
# from SPEF, with the placement estimate as the source for the nets they
# change: only those nets are estimated again, from their Steiner trees,
# and the router routes them once when the incremental mode ends. A SPEF
# net that the reader does not find keeps its placement estimate.
#
# The cells on clock nets stay where their guides reach them: they are
# locked, and the flops may not be resized, until the incremental mode has
# ended.
set clock_cells [dict create]
foreach net [clock_route_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $clock_cells [$inst getId]]} {
            dict set clock_cells [$inst getId] [list $inst [$inst getPlacementStatus] \
                [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
    }
}
set locked 0
dict for {id entry} $clock_cells {
    lassign $entry inst status
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "\[flow\] locked $locked of [dict size $clock_cells] cells on clock nets for the repair"
set sequential_cells [get_lib_cells */SDFH*]
set_dont_use $sequential_cells

global_route -start_incremental -congestion_iterations 1 -allow_congestion
repair_nets "electrical repair on global-route wires"
# A buffer removed by the setup repair merges its nets, and the router
# stops (GRT-0013) when one of them was made by the electrical repair in
# the same incremental mode: run 30's first two passes stopped so at
# iteration 1,314, at -50.2 ps.
repair_timing -setup -max_iterations 300 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -verbose
legalize
if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW)} {
    set failed [catch {global_route -end_incremental -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $flow_build/congestion_repair.rpt} message]
} else {
    set failed [catch {global_route -end_incremental -congestion_iterations 30 \
        -congestion_report_file $flow_build/congestion_repair.rpt} message]
}
if {$failed} {
    stop_flow "global route after repair: $message"
}

set changed {}
dict for {id entry} $clock_cells {
    lassign $entry inst status location orient master
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
            || [[$inst getMaster] getName] ne $master} {
        lappend changed [$inst getName]
    }
}
if {[llength $changed]} {
    stop_flow "global route after repair: [llength $changed] cells on clock nets moved or changed, first [lrange $changed 0 9]"
}
unset_dont_use $sequential_cells

# The clock nets go back to the detailed route with their own guides
set unguided {}
foreach net $clock_nets {
    $net clearSpecial
    if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
puts "\[flow\] [expr {[llength $clock_nets] - [llength $unguided]}] of [llength $clock_nets] clock nets keep their guides"
if {[llength $unguided]} {
    stop_flow "global route after repair: [llength $unguided] clock nets lost their guides, first [lrange $unguided 0 9]"
}

read_route_parasitics
puts "\[flow\] after repair on global-route wires"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_figures {ss ff}
report_sram_offsets {ss ff}

write_db $flow_build/global_routed.odb
