# ============================================================================
# psd_tile.toml
# Sign-off configuration of the state tile
# ============================================================================

include = "signoff/psd_tile.limits.toml"
design  = "designs/psd_tile.json"

[files]
synth = "build/tile/synth/psd_tile.v"
def   = "build/tile/final/psd_tile.def"
gds   = "build/tile/final/psd_tile.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/psd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_tile_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched in the layout"
