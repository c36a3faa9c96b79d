# ------------------------------------------------------------------------------
# scan_trial_stitch.tcl : stitch a scratch copy for the shift check
# ------------------------------------------------------------------------------

read_db $::env(TRIAL_ODB)

set block [ord::get_db_block]
set chains_clk 15

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "TRIAL ERROR: no port $name"
        exit 1
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return none
        }
    }
    return none
}

# ==============================================================================
# Flops by clock, ordered along the strip
# ==============================================================================

set flops(clk)  {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk pclk}} {
        puts "TRIAL ERROR: [$inst getName] is clocked from $root"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $x $y $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops(clk)]]
set total [llength $ordered]

set members {}
for {set chain 0} {$chain < $chains_clk} {incr chain} {
    set first [expr {$chain * $total / $chains_clk}]
    set last  [expr {($chain + 1) * $total / $chains_clk - 1}]
    lappend members [lrange $ordered $first $last]
}
lappend members [lsort -integer -index 0 $flops(pclk)]

# ==============================================================================
# Stitch
# ==============================================================================

set table [open $::env(TRIAL_CHAINS) w]
puts $table "# chain  clock  length  parity"
set chain 0
foreach list $members {
    set source [port_net "scan_in\[$chain\]"]
    foreach entry $list {
        set inst [lindex $entry 2]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    $out connect $source
    set clock [expr {$chain < $chains_clk ? "clk" : "pclk"}]
    set length [llength $list]
    puts $table [format "%-8s %-6s %-7s %s" $chain $clock $length [expr {$length % 2 ? "odd" : "even"}]]
    incr chain
}
close $table

write_verilog $::env(TRIAL_NETLIST)
puts "Trial stitch: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"
