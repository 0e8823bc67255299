# ============================================================================
# psd_tile_metal.toml
# Sign-off configuration of a metal-only ECO of the tile
# ============================================================================

include  = "signoff/psd_tile.limits.toml"
design   = "$sources/psd_tile.json"
patience = 3

# The ECO's layout is a flow variant beside the base layout, and its RTL and
# bench are the patched copy that make eco-sources writes
[vars]
eco     = "metal_rev1"
sources = "build/eco/$eco"
base    = "build/tile/layout/results/asap7/psd_tile/base"
layout  = "build/tile/layout/results/asap7/psd_tile/$eco"

[files]
synth = "$layout/6_final.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Metal and via layers alone may change
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells on the routed release database, and every cell, fill cell and pin and the outline stay as they are"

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
