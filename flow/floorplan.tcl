# ------------------------------------------------------------------------------
# floorplan.tcl : core, macros, pins, taps and power grid
# ------------------------------------------------------------------------------

source flow/common.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

read_verilog $flow_build/synth.v
link_design mullion_fde
read_constraints


set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ==============================================================================
# Core size
# ==============================================================================

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  TAPCELL_ASAP7_75t_L
set tap_pitch   25.0

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isBlock]} {
        stop_flow "unexpected block [$inst getName] ([$master getName])"
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    stop_flow "found [llength $macros] $macro_master instances, expected 10"
}

# The outline was fixed at RTL freeze: 54% of the core taken by cells, taps
# and macros as placed at that point, as a 4:1 rectangle on the site grid.
set core_width  626.40
set core_height 156.60
set rows        [expr {round($core_height / $row_height)}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area  [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set tap_total [expr {$rows * (ceil($core_width / $tap_pitch) + 2) * $tap_area}]
set estimate  [expr {($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "Floorplan: synthesized cells, macros and taps take %.1f%% of the core" [expr {100 * $estimate}]]

set margin 2.16
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Synthesis leaves buffer chains on wide fanouts, one buffer behind the
# other. They are removed here, so that repair rebuilds them as trees.
remove_buffers

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_total]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# ==============================================================================
# Macros
# ==============================================================================

# Five facing pairs along the south edge. The left macro of a pair is
# mirrored (MY) so that both face the channel between them with their pins.
# The pairs stand back to back, halo against halo, in one block centred on
# the strip, which leaves full-height room at both ends for the port units.
# Over a macro M1 to M4 are blocked, so M6 is the one horizontal layer across
# the macro band. Runs 05 to 10 spread the pairs over the whole strip, and
# the placer filled the gaps between their backs with logic whose horizontal
# nets had to cross a macro on M6: in the trial route of the run 04 tree,
# 18,429 of the 20,032 overflow in the congestion report were horizontal,
# nearly all in that band.
set channel    20.0
set halo       2.0
set macro_w    [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_h    [um [[[lindex $macros 0] getMaster] getHeight]]
set pair_width [expr {2 * $macro_w + $channel}]
set pair_pitch [expr {$pair_width + 2 * $halo}]
set block_width [expr {5 * $pair_width + 4 * 2 * $halo}]
if {$block_width > $core_width || $macro_h + 2 * $halo > $core_height} {
    stop_flow "the macro pairs do not fit a core of $core_width x $core_height um"
}
set block_left [expr {$margin + ($core_width - $block_width) / 2.0}]

proc on_site {x} {
    return [expr {$::margin + round(($x - $::margin) / $::site_width) * $::site_width}]
}

set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set halo_dbu [ord::microns_to_dbu $halo]
for {set pair 0} {$pair < 5} {incr pair} {
    set left  [on_site [expr {$block_left + $pair * $pair_pitch}]]
    set right [on_site [expr {$left + $macro_w + $channel}]]
    foreach inst [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $left $right] orient {MY R0} {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $margin]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}

# ==============================================================================
# Pins
# ==============================================================================

# Horizontal layers only, since pins sit on the west and east edges
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(s_axis_|scan_|clk$|rst_n$|test_mode$)} $name]} {
        lappend west_pins $name
    } elseif {[regexp {^(m_axis_|apb_|pclk$|presetn$)} $name]} {
        lappend east_pins $name
    } else {
        stop_flow "port $name has no edge"
    }
}
set west_pins [lsearch -all -inline -not -exact $west_pins clk]

set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# ==============================================================================
# Port regions
# ==============================================================================

# The units that hold the stream port registers are kept at their edge, so
# that the 400 and 500 ps port budgets are not spent on wire across the strip.
# regs stays free, because the APB budget of 4.5 ns leaves room for wire.
# pix_in and kp_out take about 160 and 330 um2 before repair, and the global
# placer keeps every other cell out of a region, so the regions are 15 um
# wide (50 um in runs 05 to 10).
set port_band 15.0
set regions [list \
    west_ports [list $margin [expr {$margin + $port_band}]] {u_pix_in/} \
    east_ports [list [expr {$margin + $core_width - $port_band}] [expr {$margin + $core_width}]] {u_kp_out/}]
foreach {name span prefixes} $regions {
    lassign $span x_low x_high
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $margin] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu [expr {$margin + $core_height}]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        stop_flow "region $name matches no instance"
    }
    puts "\[flow\] region $name: $members instances"
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are the block's supply pins. M8 and M9 belong to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs M6-M7 cuts 34 nm apart, below the 45 nm that the deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# The SRAM supply pins are M4 bars across the macro, reached by the M5 straps
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $flow_build/floorplan.odb
