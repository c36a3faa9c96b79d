include = "signoff/mullion_fde.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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
[vars]
power_run    = "power_full"
power_window = "full"

[power]
workload = "test=$power_run"
from_ns  = "${power_window}_from_ns"
to_ns    = "${power_window}_to_ns"
