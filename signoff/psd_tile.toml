# ============================================================================
# psd_tile.toml
# Sign-off configuration of the state tile
# ============================================================================

include = "signoff/psd_tile.limits.toml"
design  = "designs/psd_tile.json"

[files]
synth = "build/tile/synth/psd_tile.v"
def   = "build/tile/layout/results/asap7/psd_tile/base/6_final.def"
gds   = "build/tile/layout/results/asap7/psd_tile/base/6_final.gds"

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

# Port budgets of the tile, derived from the top's in the budget document
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = ["pred_survivor_*"]
modes    = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name     = ["pred_branch_*"]
modes    = ["func"]
input_ns = [0.0, 0.525]

[[timing.port]]
name     = ["sample*", "rst", "run"]
modes    = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name      = ["survivor", "corrected*", "history_tail", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
