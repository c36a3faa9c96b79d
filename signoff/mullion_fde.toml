include = "signoff/mullion_fde.limits.toml"
design  = "design.json"

# At 160,000 cells the proofs and simulations run several times longer than
# the default time-outs allow for
patience = 3

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mullion_fde.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullion_fde.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched at placement"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "fakeram7_256x256"

# ==============================================================================
# Power
# ==============================================================================

# A workload is chosen with -D power_run=power_camera -D power_window=camera.
# Its window is the pair of FIGURE lines <window>_from_ns and <window>_to_ns
# that the run prints.
#
# The build folder of the flow run is chosen with -D build=build/backend.
[vars]
power_run    = "power_full"
power_window = "full"
build        = "build/flow"

[power]
workload = "test=$power_run"
from_ns  = "${power_window}_from_ns"
to_ns    = "${power_window}_to_ns"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "every APB access completes without wait states, so PREADY is tied high"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are whole words at word addresses, and accesses are not checked by protection type"

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req_q", "u_regs.cfg_ack_q", "u_regs.report_req_q", "u_regs.report_ack_q"]
reason = "request and acknowledge of the two handshakes, each through a sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.meta"]
reason = "asynchronous core reset input, synchronized before use"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_regs.u_preset_sync.u_sync.meta"]
reason = "asynchronous APB reset input, synchronized before use"

[[crossing]]
scheme = "reset"
from   = ["u_rst_regs.rst"]
reason = "the core domain's reset state, synchronized into pclk for STATUS and the error response"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.committed_q"]
to     = ["u_regs.cfg"]
reason = "committed set, held until acknowledged and loaded in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.report_bank_q"]
to     = ["u_regs.applied_copy_q", "u_regs.applied_frame_copy_q", "u_regs.snapshot_copy_q", "u_regs.snapshot_valid_copy_q"]
reason = "report bank, held until acknowledged and loaded in pclk after the synchronized request"
