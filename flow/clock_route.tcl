# ------------------------------------------------------------------------------
# clock_route.tcl : global route of the clock nets alone
# ------------------------------------------------------------------------------

# Sourced by a stage that has read the database and the constraints. The
# clock nets are routed alone, on an empty grid, before any signal net takes
# its share of the middle of the strip. Their clock figures are reported on
# these routes, and the guides are written to clock.guide.
#
# The router keeps the list of nets to route from one global_route to the
# next, so every other net is added at the end and the stage's own
# global_route routes the whole design. That route starts afresh and routes
# the clock nets again, first, on M5 to M7. Incremental routing, which keeps
# earlier routes, stops with a segmentation fault (in addDirtyNet) on any net
# outside the clock route.

source flow/clock_nets.tcl

set clock_nets [clock_route_nets]
set ruled 0
foreach net $clock_nets {
    if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
}
if {!$ruled} {
    stop_flow "clock_route: no clock net carries a non-default rule"
}

# ==============================================================================
# Route
# ==============================================================================

# M5 to M7 for every clock net, as the tree's wires are estimated on M5. The
# router keeps a net's rule, so the trunk and branches take two tracks.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach net $clock_nets {
    grt::add_net_to_route $net
}
global_route -allow_congestion -verbose
write_guides $flow_build/clock.guide

set guided 0
foreach net $clock_nets {
    if {[llength [$net getGuides]]} { incr guided }
}
puts "\[flow\] clock route: [llength $clock_nets] clock nets, $ruled with the clock rule, $guided with guides"
if {$guided == 0} {
    stop_flow "clock_route: no clock net was routed"
}

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -global_routing
puts "\[flow\] on the clock route"
set route_corners [dict keys $flow_corners]
report_clock_figures $route_corners
report_clock_slew
report_sram_offsets $route_corners
report_port_registers $route_corners

set clock_layers [dict create]
foreach net $clock_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        dict incr clock_layers $layer [expr {max([$box dx], [$box dy])}]
    }
}
set guide_total [tcl::mathop::+ 0 {*}[dict values $clock_layers]]
foreach layer [lsort [dict keys $clock_layers]] {
    puts [format "\[flow\] clock guide length on %-3s %5.1f%%" $layer \
        [expr {100.0 * [dict get $clock_layers $layer] / max(1, $guide_total)}]]
}

# ==============================================================================
# Nets for the stage's global route
# ==============================================================================

set clock_ids [dict create]
foreach net $clock_nets {
    dict set clock_ids [$net getId] 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $clock_ids [$net getId]]} continue
    grt::add_net_to_route $net
}
