# ------------------------------------------------------------------------------
# drc_markers.tcl : count of the detailed router's DRC markers
# ------------------------------------------------------------------------------

# Returns the number of markers in the router's report, or "not read" when
# the report is missing, which is never taken for zero.
proc drc_markers {report} {
    if {![file exists $report]} {
        return "not read (no $report)"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
