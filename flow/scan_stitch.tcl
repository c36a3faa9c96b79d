# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $flow_build/placed.odb
read_constraints
stage_settings

set db    [ord::get_db]
set block [ord::get_db_block]

set clk_chains  15
set pclk_chains 1
set port_buffer BUFx4_ASAP7_75t_R

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return [list none {}]
}

# The port behind a net, through buffers and, for clocks, through clock gates
proc source_port {net through} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} { return $what }
        set inst   [$what getInst]
        set master [[$inst getMaster] getName]
        set input  ""
        if {[regexp {^BUF} $master]} {
            set input A
        } elseif {$through eq "clock" && [regexp {^ICG} $master]} {
            set input CLK
        }
        if {$input eq ""} { return "[$inst getName] ($master)" }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return "[$inst getName]/$input (open)" }
    }
    return "too deep"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Clock gates
# ==============================================================================

set gates        0
set off_scan_en  {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    set from [expr {$net eq "NULL" ? "open" : [source_port $net data]}]
    if {$from ne "scan_en"} {
        lappend off_scan_en "[$inst getName] from $from"
    }
}
if {[llength $off_scan_en]} {
    stop_flow "[llength $off_scan_en] clock gates take their test enable elsewhere:\n[join $off_scan_en \n]"
}
puts "\[flow\] $gates clock gates, every test enable on scan_en"

# ==============================================================================
# Flops by clock
# ==============================================================================

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "open" : [source_port $net clock]}]
    if {![dict exists $domains $root]} {
        stop_flow "scan flop [$inst getName] is clocked from $root"
    }
    dict lappend domains $root [list $inst {*}[center $inst]]
}
dict for {clock flops} $domains {
    puts "\[flow\] $clock: [llength $flops] scan flops"
}

# ==============================================================================
# Chain order
# ==============================================================================

# The flops of a domain are cut into horizontal bands of equal count, one a
# chain. Each chain runs east along the lower half of its band and back west
# along the upper half, in narrow serpentine columns, so that both of its
# ends lie at the west edge beside the scan ports.
set column [ord::microns_to_dbu 3.0]

proc serpentine {flops column east} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$x / $column}]
        if {!$east} { set band [expr {-$band}] }
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc loop_order {flops column} {
    set flops [lsort -integer -index 2 $flops]
    set lower [expr {([llength $flops] + 1) / 2}]
    return [concat [serpentine [lrange $flops 0 [expr {$lower - 1}]] $column 1] \
                   [serpentine [lrange $flops $lower end] $column 0]]
}

proc split_bands {flops count} {
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set bands {}
    set first 0
    for {set band 0} {$band < $count} {incr band} {
        set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
        lappend bands [lrange $flops $first [expr {$first + $size - 1}]]
        incr first $size
    }
    return $bands
}

proc is_first_stage {inst} {
    return [regexp {\.meta\$} [$inst getName]]
}

set chains {}
foreach {clock count} [list clk $clk_chains pclk $pclk_chains] {
    foreach band [split_bands [dict get $domains $clock] $count] {
        set order {}
        foreach flop [loop_order $band $column] {
            lappend order [lindex $flop 0]
        }
        # A synchronizer's first stage must not drive a scan output
        if {[is_first_stage [lindex $order end]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        lappend chains [list $clock $order]
    }
}

# ==============================================================================
# Stitching
# ==============================================================================

set buffer_master [$db findMaster $port_buffer]

proc place_at_port {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {max([$box xMin], [$core xMin])}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
}

proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

set index 0
set lines {}
foreach chain $chains {
    lassign $chain clock order
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        stop_flow "no scan ports for chain $index"
    }

    # Input port to the first flop through a port buffer
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
        stop_flow "scan_in\[$index\] is already read"
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set si_net    [odb::dbNet_create $block scan_in_${index}_buffered]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $si_net
    place_at_port $in_buffer $scan_in

    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $si_net
        set si_net [qn_net $inst]
    }

    # The tie that held the output low is removed
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^TIE} [[$driver getMaster] getName]]} {
            stop_flow "scan_out\[$index\] is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $si_net
    [$out_buffer findITerm Y] connect $out_net
    place_at_port $out_buffer $scan_out

    # Each SDFH shifts its inverted SI out on QN
    set length [llength $order]
    lappend lines [format "%-5d  %-4s  %6d  %-60s  %-60s  %6d  %s" $index $clock $length \
        [[lindex $order 0] getName] [[lindex $order end] getName] $length \
        [expr {$length % 2 ? "odd" : "even"}]]
    incr index
}
if {$index != 16} {
    stop_flow "$index chains stitched, expected 16"
}

# ==============================================================================
# Placement and outputs
# ==============================================================================

global_connect
legalize
utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$failed || [regexp {ERROR|violation} $log]} {
    stop_flow "check_placement: $message"
}

# Every SI driven
set open_si 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_si
    }
}
if {$open_si} {
    stop_flow "$open_si scan flops have an open SI"
}

set file [open $flow_build/scan_chains.txt w]
puts $file "# chain  clock  length  first  last  inversions  parity"
puts $file [join $lines \n]
close $file
puts [join $lines \n]

write_db $flow_build/scan_stitched.odb
write_verilog $flow_build/scan_stitched.v
