# ------------------------------------------------------------------------------
# cells_clocks.tcl : print cell, gating and clock arrival figures
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       $::env(FIGURES_CORNER)
set_thread_count $::env(FIGURES_THREADS)

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_db $::env(FIGURES_ODB)

set block [ord::get_db_block]

# ==============================================================================
# Cells
# ==============================================================================

array set flavour {L 0 R 0 SL 0 other 0}
set physical 0
set macros   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
        incr flavour($suffix)
    } else {
        incr flavour(other)
    }
}
puts "FIGURE cells $flavour(L) $flavour(R) $flavour(SL) $flavour(other) $physical $macros"

# ==============================================================================
# Clock gating
# ==============================================================================

# Walks from a clock pin to its source through buffers and inverters. Gives
# the port, the first clock gate met, and the buffers passed.
proc clock_source {iterm} {
    set net    [$iterm getNet]
    set gate   ""
    set depth  0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate $depth]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [list undriven $gate $depth] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            incr depth
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName]/$master" $gate $depth]
        }
    }
    return [list undriven $gate $depth]
}

set registers {}
set rams      {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        set pin [$inst findITerm CLK]
        lassign [clock_source $pin] port gate depth
        puts "FIGURE flop [$inst getName] $port [expr {$gate eq "" ? "-" : $gate}] $depth"
        lappend registers [list [$inst getName]/CLK $port]
    } elseif {$master eq "fakeram7_256x256"} {
        set pin [$inst findITerm clk]
        lassign [clock_source $pin] port gate depth
        puts "FIGURE ram [$inst getName] $port [expr {$gate eq "" ? "-" : $gate}] $depth"
        lappend rams [list [$inst getName] $port]
    }
}

if {$::env(FIGURES_TREE) eq "0"} {
    puts "FIGURE end"
    exit
}

# ==============================================================================
# Timing setup
# ==============================================================================

set clock_tree_built 1
source constraints/mullion_fde.sdc

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The platform's RC file also gives the vias their resistance, which the
# technology LEF lacks and extraction reads from the layers
source $platform_dir/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "FIGURE parasitics extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "FIGURE parasitics placement"
}

# ==============================================================================
# Arrivals
# ==============================================================================

# Nominal insertion first, then the arrivals with 5% OCV for the SRAM offset.
# The SDC's own derates are overwritten either way.
foreach {side factor} {early 1.0 late 1.0} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
}
foreach entry $registers {
    lassign $entry name port
    set pin [get_pins $name]
    puts "FIGURE arrival $name $port [get_property $pin arrival_max_rise]"
}
foreach entry $rams {
    lassign $entry name port
    set pin [get_pins $name/clk]
    puts "FIGURE arrival $name/clk $port [get_property $pin arrival_max_rise]"
}

foreach {side factor} {early 0.95 late 1.05} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
}

# The registers that launch into an SRAM are the flops among the start points
# of its inputs
foreach entry $rams {
    set name [lindex $entry 0]
    set late [get_property [get_pins $name/clk] arrival_max_rise]
    set inputs {}
    foreach pattern {ce_in we_in addr_in* wd_in*} {
        set inputs [concat $inputs [get_pins $name/$pattern]]
    }
    if {[llength $inputs] != 266} {
        puts "FIGURE error $name has [llength $inputs] input pins, 266 expected"
        exit 1
    }
    array unset launch
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
            set launch([get_full_name $start]) [list [get_property $start arrival_min_rise] [get_property $cell ref_name]]
        }
    }
    foreach clock_pin [array names launch] {
        lassign $launch($clock_pin) early master
        puts "FIGURE launch $name $clock_pin $early $late $master"
    }
    puts "FIGURE launches $name [array size launch]"
}
puts "FIGURE end"
