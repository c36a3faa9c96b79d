# ------------------------------------------------------------------------------
# cts_split.tcl : long clock nets split after the tree
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
source flow/clock_split.tcl

read_db $flow_build/cts.odb
set ::clock_tree_built 1
read_constraints
stage_settings
set block [ord::get_db_block]

estimate_parasitics -placement
report_clock_slew

# Nets that drive a new buffer take the clock rule of the tree's branches
set clock_rule [$block findNonDefaultRule clock_double]
for {set pass 0} {$pass < 2} {incr pass} {
    if {![split_clock_nets]} break
    foreach inst [$block getInsts] {
        if {![string match clksplit_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $clock_rule }
    }
    legalize
    estimate_parasitics -placement
}
report_clock_slew

global_connect
write_db $flow_build/cts_split.odb
