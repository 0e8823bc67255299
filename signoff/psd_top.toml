# ============================================================================
# psd_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/psd_top.limits.toml"
design   = "designs/psd_top.json"
patience = 3

[files]
synth = "build/top/synth/psd_top.v"
def   = "build/top/final/psd_top.def"
gds   = "build/top/final/psd_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/psd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_top_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched in the layout"
