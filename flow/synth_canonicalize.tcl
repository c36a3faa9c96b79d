# ------------------------------------------------------------------------------
# synth_canonicalize.tcl : keep RTL register names through synthesis
# ------------------------------------------------------------------------------

# Handshake state
# Yosys would recode hs_state_q one-hot under the same register name, and the
# rtl check then pairs the new bits with the binary bits of the RTL.
setattr -set fsm_encoding {"none"} nms*/w:hs_state_q

# Keypoint queues
# memory_share merges the shift writes of the eight-entry queues into two
# 188-bit words, so entry[1] would come out as entry[0][47..93]. The queues are
# mapped to one register per entry here instead. Mapped this early they pass
# SYNTH_MINIMUM_KEEP_SIZE and would stay modules, so they are inlined into
# xscale as before.
memory -nowiden kp_queue*
flatten xscale*/t:kp_queue*
