# =============================================================================
# checks.mk
# Tool commands of the project's own sign-off checks
# =============================================================================

CHECK_THREADS ?= 2

# Gate-level shift: four states, no specify blocks, zero delay but for the
# flip-flops' own output delay in the run-time copies of the cell models
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) \
            --seed 1 -nospecify --top psd_scan_tb

# Netlists, parasitics and flat timing are OpenROAD scripts run by the router,
# which reads its own saved layouts
CHECK_PNR = $(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS)
