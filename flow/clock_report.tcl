# ------------------------------------------------------------------------------
# clock_report.tcl : clock arrival, skew and SRAM offset figures
# ------------------------------------------------------------------------------

# Clock arrival at a pin in ps, for one corner, early (min) or late (max).
# Arrivals are brought up to date first, without required times.
proc clock_arrival {pin corner side} {
    sta::find_timing_cmd 0
    set vertex [lindex [$pin vertices] 0]
    set found  ""
    set paths  [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
        if {$path_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc clock_of_pin {pin} {
    sta::find_timing_cmd 0
    set vertex [lindex [$pin vertices] 0]
    set clock  ""
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [[$paths next] tag] -> clock]} break
    }
    $paths finish
    return $clock
}

# Register clock pins by clock, macros left out
proc register_clock_pins {} {
    set pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq $::macro_master} continue
        set clock [clock_of_pin $pin]
        if {$clock ne ""} { dict lappend pins $clock $pin }
    }
    return $pins
}

# Insertion delay (late) and skew of the registers of every clock
proc report_clock_figures {corners} {
    dict for {clock pins} [register_clock_pins] {
        foreach corner $corners {
            set low  ""
            set high ""
            set sum  0.0
            set count 0
            foreach pin $pins {
                set time [clock_arrival $pin $corner max]
                if {$time eq ""} continue
                if {$low eq "" || $time < $low}   { set low $time }
                if {$high eq "" || $time > $high} { set high $time }
                set sum [expr {$sum + $time}]
                incr count
            }
            if {!$count} {
                puts "\[clock\] $clock $corner: no propagated arrival"
                continue
            }
            puts [format "\[clock\] %-4s %-3s registers %6d  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
                $clock $corner $count $low $high [expr {$sum / $count}] [expr {$high - $low}]]
        }
    }
}

# Registers that launch into each SRAM input, behind buffers and inverters
proc sram_launch_pins {inst} {
    set launch {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[regexp {^SDF} $master]} {
                lappend launch [get_pins [$driver getName]/CLK]
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $launch]
}

# SRAM clock (late) against the earliest register that launches into it
proc sram_offsets {corner} {
    set offsets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        set sram  [clock_arrival [get_pins [$inst getName]/clk] $corner max]
        set early ""
        foreach pin [sram_launch_pins $inst] {
            set time [clock_arrival $pin $corner min]
            if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
        }
        if {$sram eq "" || $early eq ""} {
            lappend offsets [$inst getName] "" $sram $early
        } else {
            lappend offsets [$inst getName] [expr {$early - $sram}] $sram $early
        }
    }
    return $offsets
}

proc report_sram_offsets {corners} {
    foreach corner $corners {
        foreach {name offset sram early} [sram_offsets $corner] {
            if {$offset eq ""} {
                puts "\[clock\] SRAM $name $corner: no arrival"
                continue
            }
            puts [format "\[clock\] SRAM %-32s %-3s clock %6.1f  first launch %6.1f  early by %6.1f ps" \
                $name $corner $sram $early $offset]
        }
    }
}

# Sign-off holds the registers on port paths within 5% of the clk period
# (50 ps) of the mean arrival
set port_skew_limit 50.0

# Registers that a port reaches through logic alone, forward from inputs and
# backward from outputs. The scan enable, test mode and resets are left out,
# since they are held or bounded without a clock.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(clk|pclk|scan_en|test_mode|rst_n|presetn)$} $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen  [dict create [$net getId] 1]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set next_pins {}
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                if {[regexp {^(ICG|fakeram)} $master]} continue
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next_pins $other
                    }
                }
            }
            foreach other $next_pins {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [dict exists $seen [$other_net getId]]} continue
                if {[$other_net getSigType] in {POWER GROUND}} continue
                dict set seen [$other_net getId] 1
                lappend queue $other_net
            }
        }
    }
    return [dict keys $registers]
}

# Worst slew at the register and macro clock pins over the loaded corners.
# The slow corner sets it, so it bounds the typical corner's figure.
proc report_clock_slew {} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "\[clock\] clock pin slew, worst of %d pins over the loaded corners %5.1f ps (%s)" \
        $count $worst $worst_pin]
}

proc report_port_registers {corners} {
    set names [port_registers]
    set all [register_clock_pins]
    foreach corner $corners {
        set mean [dict create]
        dict for {clock pins} $all {
            set sum 0.0
            set count 0
            foreach pin $pins {
                set time [clock_arrival $pin $corner max]
                if {$time ne ""} {
                    set sum [expr {$sum + $time}]
                    incr count
                }
            }
            dict set mean $clock [expr {$count ? $sum / $count : 0.0}]
        }
        set worst 0.0
        set worst_name ""
        set low  ""
        set high ""
        set count 0
        set outside 0
        foreach name $names {
            set pin [get_pins $name/CLK]
            set clock [clock_of_pin $pin]
            if {$clock eq ""} continue
            set time [clock_arrival $pin $corner max]
            if {$time eq ""} continue
            incr count
            set off [expr {$time - [dict get $mean $clock]}]
            if {abs($off) > $::port_skew_limit} { incr outside }
            if {$low eq "" || $off < $low}   { set low $off }
            if {$high eq "" || $off > $high} { set high $off }
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_name $name
            }
        }
        puts [format "\[clock\] port registers %-3s %5d, %d beyond %.0f ps, worst off the mean %6.1f ps (%s), spread %6.1f to %6.1f ps" \
            $corner $count $outside $::port_skew_limit $worst $worst_name $low $high]
    }
}

# Spread of the fast corner's register arrivals around the slow corner's,
# scaled by the ratio of their means: a tree balanced at both corners keeps
# it small, while a mix of wire-heavy and cell-heavy branches widens it
proc report_corner_spread {clock slow fast} {
    set pairs {}
    foreach pin [dict get [register_clock_pins] $clock] {
        set slow_time [clock_arrival $pin $slow max]
        set fast_time [clock_arrival $pin $fast max]
        if {$slow_time eq "" || $fast_time eq ""} continue
        lappend pairs [list $slow_time $fast_time]
    }
    set count [llength $pairs]
    if {!$count} {
        puts "\[clock\] $clock: no arrivals at $slow and $fast"
        return
    }
    set slow_sum 0.0
    set fast_sum 0.0
    foreach pair $pairs {
        set slow_sum [expr {$slow_sum + [lindex $pair 0]}]
        set fast_sum [expr {$fast_sum + [lindex $pair 1]}]
    }
    set ratio [expr {$fast_sum / $slow_sum}]
    set low ""
    set high ""
    set square 0.0
    foreach pair $pairs {
        set residual [expr {[lindex $pair 1] - $ratio * [lindex $pair 0]}]
        if {$low eq "" || $residual < $low} { set low $residual }
        if {$high eq "" || $residual > $high} { set high $residual }
        set square [expr {$square + $residual * $residual}]
    }
    puts [format "\[clock\] %s %s against %s x %.3f: residual %.1f to %.1f ps, rms %.1f ps over %d registers" \
        $clock $fast $slow $ratio $low $high [expr {sqrt($square / $count)}] $count]
}
