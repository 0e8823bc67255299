# ============================================================================
# psd_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/psd_top.limits.toml"
design   = "designs/psd_top.json"
patience = 3

[vars]
layout = "build/top/layout/results/asap7/psd_top/base"
stage  = "6_final"
views  = "build/top/views"

[files]
synth = "build/top/synth/psd_top.v"
def   = "$layout/$stage.def"
gds   = "$layout/6_final.gds"

# The hardened tile
[[macro]]
name   = "psd_tile"
lef    = "$views/psd_tile.lef"
gds    = "build/tile/layout/results/asap7/psd_tile/base/6_final.gds"
lib    = { slow = "$views/psd_tile_slow.lib", typical = "$views/psd_tile_typ.lib", fast = "$views/psd_tile_fast.lib" }
report = "build/signoff/psd_tile/report.json"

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
from   = ["u_apb.copy_hold", "u_apb.gate", "u_apb.pending", "u_apb.pclk_tick", "u_control.copy_request", "u_control.detector_active"]
reason = "the copy handshake, the pclk edge toggle, the registered sector gate, the pending flag and the idle state, each a level through two stages"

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

# Power of the macro on the workload at TT, the top's own cells with each
# tile counted from its own run: 10% below release 1.3's 144.5 mW
[[goal]]
figure = "power_mw"
max    = 130.0
