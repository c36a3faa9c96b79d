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

# The clock nets carry their detailed routes from the clock route stage
# (flow/route_clocks.tcl), and their extracted wires stand in for the
# route's estimate. OpenSTA keeps only the last SPEF read for a corner, so
# both go into one file (flow/merge_spef.py). The placement estimate is
# made first and is the source for the nets that a repair changes (see
# below). The electrical repair leaves the clock nets alone, since a
# changed clock net would lose its route.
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
# The incremental route destroys the wires of the routed clock nets: run
# 29 kept 131 of 3,357 through it, and the detailed route then put the
# tree back over tracks that the signal route had left to it (277,028
# violations after its first iteration, against 113,637 in run 28). With
# every cell on a clock net locked and no flop resized, a trial on run
# 29's database still lost 2,660. The clock wires are therefore detached
# from their nets while the incremental mode ends and attached again after
# it. Detached for the whole mode, they stopped the setup repair on a net
# that the router did not hold (GRT-0013, run 30's first pass). The cells
# on clock nets stay where their wires reach them: they are locked, and
# the flops may not be resized, until the mode has ended. The count after
# it checks that no routed clock net lost its wires.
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
set clock_wires_before [clock_wired_nets]
puts "\[flow\] [llength $clock_wires_before] clock nets with wires before the repair"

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
set detached {}
foreach net $clock_wires_before {
    set wire [$net getWire]
    $wire detach
    lappend detached $net $wire
}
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

foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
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
set clock_wires_after [clock_wired_nets]
set lost {}
foreach net $clock_wires_before {
    if {[$net getWire] eq "NULL"} { lappend lost [$net getName] }
}
puts "\[flow\] [llength $clock_wires_after] clock nets with wires after the repair, [llength $lost] lost"
if {[llength $lost]} {
    write_db $flow_build/global_routed_lost_clock.odb
    stop_flow "global route after repair: [llength $lost] clock nets lost their wires, first [lrange $lost 0 9]"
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
