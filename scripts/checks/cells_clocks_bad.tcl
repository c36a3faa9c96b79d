# ------------------------------------------------------------------------------
# cells_clocks_bad.tcl : spoil a database copy for the figures check
# ------------------------------------------------------------------------------

read_db $::env(BAD_INPUT_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Vt mix
# ==============================================================================

# Simple gates move to SLVT until well over the limit
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x[0-9p]+)_ASAP7_75t_(?:L|R)$} $name -> base]} continue
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "Bad input: $swapped cells moved to SLVT"

# ==============================================================================
# Clock gates
# ==============================================================================

# Every second gate is bypassed: the loads of its output, flops or tree
# buffers, move to the gate's own clock
set moved 0
set index 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    if {[incr index] % 2} continue
    set free [[$inst findITerm CLK] getNet]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $free
            incr moved
        }
    }
}
puts "Bad input: $moved loads taken off their clock gates"

# ==============================================================================
# SRAM clocks
# ==============================================================================

# Four buffers in front of each SRAM clock pin make its branch late
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set delayed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < 4} {incr stage} {
        set name "bad_ram_delay_[incr delayed]"
        set cell [odb::dbInst_create $block $buffer $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm Y] connect $net
    }
    $pin disconnect
    $pin connect $net
}
puts "Bad input: $delayed buffers ahead of the SRAM clock pins"

write_db $::env(BAD_OUTPUT_ODB)
