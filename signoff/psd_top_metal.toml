# ============================================================================
# psd_top_metal.toml
# Sign-off configuration of a metal-only ECO of the top
# ============================================================================

include  = "signoff/psd_top.limits.toml"
design   = "$sources/psd_top.json"
patience = 3

# The ECO's layout is a flow variant beside the base layout, and its RTL and
# bench are the patched copy that make eco-sources writes. An ECO of the tile
# brings the tile's views, layout and sign-off report of its own variant.
[vars]
eco         = "metal_rev1"
sources     = "build/eco/$eco"
base        = "build/top/layout/results/asap7/psd_top/base"
layout      = "build/top/layout/results/asap7/psd_top/$eco"
views       = "build/top/views"
tile_layout = "build/tile/layout/results/asap7/psd_tile/base"
tile_report = "build/signoff/psd_tile/report.json"

[files]
synth = "$layout/6_final.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Metal and via layers alone may change
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare and revision cells on the routed release database, and every cell, fill cell and pin and the outline stay as they are"

# The hardened tile
[[macro]]
name   = "psd_tile"
lef    = "$views/psd_tile.lef"
gds    = "$tile_layout/6_final.gds"
lib    = { slow = "$views/psd_tile_slow.lib", typical = "$views/psd_tile_typ.lib", fast = "$views/psd_tile_fast.lib" }
report = "$tile_report"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_first"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and is synchronized by two stages in clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.stage_first"]
modes  = ["func"]
reason = "the APB reset pin is asynchronous and is synchronized by two stages in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.copy_hold", "u_apb.gate", "u_apb.pending", "u_control.copy_request", "u_control.detector_active"]
reason = "the copy handshake, the registered sector gate, the pending flag and the idle state, each a level through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.loop_shift", "u_apb.start_phase", "u_apb.start_freq", "u_apb.start_gain", "u_apb.equalizer_taps", "u_apb.target_taps"]
reason = "configuration registers, held by the copy's hold acknowledge while the shadows' clock gate opens on that synchronized acknowledge"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "the register map is word-addressed, and the byte address bits are ignored"

# Scan ports in function mode, with the budgets of the west and east data
# ports (chain 16 keeps the APB's, which are wider)
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.32]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.40]
