# ------------------------------------------------------------------------------
# fill.tcl : filler cells after detailed routing
# ------------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break spacing
# to the wires above them. Every threshold flavor is offered: the placer fills
# a gap only with fillers of its neighbours' implant, and it stopped with
# DPL-0050 ("No fillers found for RVTN") in run 19 when it had only the LVT
# ones.
proc place_fillers {} {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                      FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
}
