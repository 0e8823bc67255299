# Nooksack-PSD

Nooksack-PSD is the per-survivor timing and gain recovery detector of a disk
read channel, built as an ASAP7 hard macro for a 1.25 GHz clock. It takes two
6-bit ADC samples a cycle, equalizes them in a shared 10-tap filter, and runs
a 16-state trellis on a programmable 5-tap target, two steps a cycle. Each
state is a hardened tile (`psd_tile`, placed 16 times in `psd_top`) that
interpolates the samples at its own survivor's phase, applies its own gain and
forms its branch metrics and loop errors. The top carries them between tiles,
picks the best state and outputs two decided bits a cycle with the decided
path's two corrected samples.

![Routed top level (release 1.4, run 135): the 16 tiles in their 4 by 4 map, with the top's wires on M6 and M7 over the tiles and in the channels](doc/images/top_routed.png)

## Targets

The table compares each target with its measured figure, with the run or
check and the commit of the layout that gave it. The figures come from the
release 1.4 run (runs 134 and 135, `runs/37_release_1_4.rst`), one
`make signoff` from a clean checkout of commit `4efddfb` with sign-off's
release bars. Closed: every target of the specification below is met,
among them the power of release 1.4 (120.5 mW against at most 130.0 mW).
Open: the top's global routing still ends a remainder over its adjusted
capacity before detailed routing (last row), the one row of
`signoff/pending`, and the known weaknesses under Status.

| Target | Limit | Measured | Source | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +7.3 ps, top +24.9 ps, flat +23.6 ps | sign-off runs 134, 135; `make flat-timing` | `4efddfb` |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +5.7 ps, top +7.3 ps, flat +37.0 ps | sign-off runs 134, 135 | `4efddfb` |
| Power, workload at TT, each tile from its own run | <= 130.0 mW | 120.5 mW (top's own cells 12.6 mW, 16 tiles of 6.745 mW) | sign-off run 135, goal `power_mw` | `4efddfb` |
| Scan shift mode, 100 MHz | 10 ns | tile +4.91 ns, top +0.40 ns setup | sign-off runs 134, 135 | `4efddfb` |
| Port budgets, west 320 ps, east 400 ps, south 4.5 ns | met | every port, at fixed pins | sign-off `constrained`, run 135 | `4efddfb` |
| Throughput | 2 bits a cycle | 2.00 | bench, workload (run 135) | `4efddfb` |
| Latency, west pins to east pins | <= 40 cycles | 28 | bench, every run (run 135) | `4efddfb` |
| Correction delay after its samples | <= 12 cycles | 12, from the oldest sample read | `make loop-delay` | `4efddfb` |
| Skew across tiles at the recursion registers | <= 120 ps | 18.0 ps (SS), 16.1 ps (FF) | `make tile-skew` | `4efddfb` |
| Tile utilization at start | 68% | 67.5% of the rows at floorplan (136 of 142 rows), 73.7% placed | run 134, `make check-tile` | `4efddfb` |
| Top channels | <= 12 um | 11.33 to 11.46 um | floorplan, run 135 | `4efddfb` |
| Outline | 1.5:1, 79,751 um2 | 345.870 x 230.580 um (1.500) | sign-off goals, run 135 | `4efddfb` |
| Layers | tile M1-M6, top M7, power M8-M9 | tile signals M2-M5 and supply on M6; top M2-M7, over the tiles M6 and M7 | sign-off `routing`, runs 134, 135 | `4efddfb` |
| SLVT share | <= 25% of cells | 14.12% | `make vt-share` | `4efddfb` |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.30%, top 0.84% | sign-off runs 134, 135 | `4efddfb` |
| DRC | no marker beyond a stock block's | 0 at both levels | sign-off runs 134, 135 | `4efddfb` |
| Shuffle wires against own budgets | all met | 0 of 2,784 over; worst margin 13.1 ps | `make shuffle-report` | `4efddfb` |
| Size | about 300,000 cells | 216,915 placed (16 x 12,551 + 16,099) | runs 134, 135 | `4efddfb` |
| Pins at fixed places | every pin | 152 of 152, the same in every layout since run 39 | `make handoff-check`, runs 39, 135 | `4efddfb` |
| Spare cells | about 1% of each level, every register near a cluster | tile 144 (1.15%), within 11.8 um; top 162 (1.01%), within 60.8 um | `make handoff-check`, runs 134, 135 | `4efddfb` |
| Timing views against sign-off | at most sign-off's slack + 1 ps | at most +0.6 ps, every port, both modes, SS, TT, FF | `make handoff-check`, run 135 | `4efddfb` |
| Global route without overflow (own rule) | 0 tracks | **open**: 80 tracks (73 after repair); listed in `signoff/pending` | run 135, `runs/37_release_1_4.rst` | `4efddfb` |

## Status

Release 1.4 is commit `4efddfb`: its layouts and sign-off come from one
`make signoff` run from a clean checkout of that commit with an empty build
folder, with sign-off's release bars (`--release`), which ended without an
error (runs 134 and 135, `runs/37_release_1_4.rst`). It recovers power at
unchanged function, clock, pins, outline and tile map: 120.5 mW on the
workload at TT, 16.6% below release 1.3's 144.5 mW. The commits after it
change documents, records and pictures and record the metal-only trial on
the 1.4 layout, which is not part of the hand-off. Releases are named by their
commit; release 1.3 is the layouts of `13412f7`, release 1.2 those of
`341b223`, release 1.1 those of `1f62805` and release 1.0 those of
`f114e1c`. The RTL changed after its freeze in commits `2b119c7` (the
loop-delay check failed), `93b2f9c` (a metal revision field in `ID`),
`54e8865` and `c5510cc` (the power breakdown of release 1.3: the gain unit's
delay shifted 288 flip-flops every cycle, and the branch unit's B1 registers
held bits that the sums after them shift away). The release notes
(`doc/release_notes.rst`) list what changed and what an integrator must
update.

- **`psd_tile` is signed off**: SIGNOFF PASS under the release bars, 26
  checks passed (run 134), setup +7.3 ps at SS, hold +5.7 ps at FF,
  6.745 mW on the tile bench's run at TT.
- **`psd_top` is signed off**: SIGNOFF PASS under the release bars, 29
  checks passed (run 135), setup +24.9 ps at SS, hold +7.3 ps at FF, static
  drop 0.84%, 120.5 mW for the macro against the goal of 130.0 mW, no
  judged DRC marker, LVS and the levels check against the tile's run. The
  release runs compared every figure with `runs/signoff.csv`, which runs
  130 and 131 wrote, since sign-off refuses to record in a release run.
- **Power**: the breakdown of release 1.3 (`runs/33_power_breakdown.rst`,
  `make power-breakdown`) and the plan in the specification (section 10.6)
  led to two RTL changes in the tile, power weighed in the tile's synthesis,
  input hold timed from the reference register at every corner, an LVT clock
  tree in the tile and threshold recovery by slack at both levels
  (`runs/34_top_power.rst`, `runs/35_tile_power_flow.rst`,
  `runs/36_tile_power.rst`).
- **Own checks pass**: scan shift through all 2 + 17 chains, the four-state
  runs, flat timing across the tiles, skew across tiles, SLVT share, the
  shuffle report and the loop delay.
- **Hand-off views** (`make handoff`) are read back by `make handoff-check`,
  which also compares the pin, strap and spare tables of the integration
  notes with the layout, reads the delivered SDC where the sign-off
  installation cannot be reached, fails where its reference register is a
  spare cell, and fails if the views read more than 1 ps above sign-off's
  slack at any port in either mode at SS, TT or FF. `make handoff-check-bad`
  refused all 11 of its bad inputs in the release run.
- **Metal-only ECO**: `make eco-metal-top ECO=eco/metal_rev1` moved the
  metal revision to 1 on the release 1.4 layout by rewiring its tie cells
  alone, rerouting 2 nets and moving no cell. Its own configuration
  (`signoff/psd_top_metal.toml`, with `[frozen]` keeping the release 1.4
  base layers, pins and outline) gave SIGNOFF PASS psd_top_metal with 30
  checks (run 136, `runs/37_release_1_4.rst`); the trial's layout is not
  part of the hand-off.
- **CI** (`.ci/run`) passed 14 of 14 from a fresh clone of `c8e214a` with an
  empty HOME (run 139); the commits after it change documents and records.

Open and known weaknesses:

- The top's global routing ends 80 tracks over the adjusted capacity on 80
  gcell edges (73 after the flow's repair), against 21 (17) in release 1.3,
  and detailed routing clears it with no marker. The tiles' pins, which the
  pin placer sets in each tile build, moved with the new tile netlist.
- The tile's hold at FF is +5.7 ps at the sample inputs into the window,
  below the 6 ps that release 1.2 kept for flat timing.
- The smaller tile netlist fills 62.9% of the frozen outline's full core.
  The tile's rows are sized for it (136 of 142 rows, taken off the north and
  south edges after the supply grid), so that it starts at 68% of its rows;
  the area it no longer needs stays inside the frozen outline.
- Sign-off's DRC judged its draw of 168 of the top's 840 windows in the
  release run. Six further draws with `--seed` (runs 140 to 145) found no
  marker, and the seven together judged 494 of the 840 windows (58.8%,
  `runs/37_release_1_4.rst`); the other 346 were not judged.
- Spare flip-flops stay on the clock trees (0.025 mW in a tile, 0.034 mW at
  the top), so that a metal-only change finds them balanced.
- Surviving mutants are listed with their reasons in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, port budgets, design review, verification, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and read-back waveform model |
| `tb/`, `tests/` | testbenches, model tests, generated cases (`tests/cases/`, with their generator) |
| `constraints/` | SDC of both levels by mode |
| `eco/` | metal-only changes, each a change list with the RTL and bench patches that go with it |
| `flow/` | floorplan, pins, power grid, scan, placement, clock and ECO scripts of each level |
| `scripts/` | the project's own checks, the channel model of the tile map and the CI script |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the specification's locked limits, and the open items (`pending`) |
| `runs/` | table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Building and testing

The project needs the installed `signoff` command (the sign-off of both
levels), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout with its Python module `klayout.db` (in `$PYTHON_EXE`, or
else in `python3`), OpenROAD, Python 3 with NumPy and pytest, and the four
tools that `tools/README.rst` lists. `make prerequisites` looks for each of
them and names every one that is missing, and `make signoff` runs it first.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: model tests, four-state runs, sign-off's function checks of both levels, and both levels at full size through detailed routing with their early, floorplan, layout and equivalence checks |
| `make tile` | the tile from RTL to GDS |
| `make final-top` | the top from RTL to GDS with the tile's views |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, tile abstracts, shuffle report) and their read-back |
| `make pictures` | pictures of both routed levels and the top's congestion map |
| `make signoff` | both levels rebuilt, their whole sign-off under the release bars, the own checks, the hand-off views with their read-back and bad inputs, the worst paths and the pictures |
| `make signoff-record` | both levels rebuilt and their figures written to `runs/signoff.csv`, for a layout that moves them |
| `make eco-metal-top ECO=eco/metal_NAME`, `make eco-sources ECO=eco/metal_NAME` | a metal-only change of spare and revision cells on the routed top as the flow variant `metal_NAME` (`eco-metal-tile` for the tile), and its patched RTL and bench, signed off by `signoff/psd_top_metal.toml -D eco=metal_NAME` (integration notes, section 14) |
| `make fourstate`, `make model-test` | four-state runs of every bench run; the model's unit tests |
| `make checks` | the own checks: scan shift, flat timing, skew across tiles, shuffle report, loop delay |
| `make vt-share` | the SLVT share of both levels |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF of each level, from the sign-off reports |
| `make power-breakdown`, `make power-breakdown-bad` | each level's power from its sign-off run by clock network, unit, threshold and drive, and the bad inputs it must refuse |
| `make handoff-sdc-equiv` | the delivered SDC against the committed constraints and sign-off's port slacks (needs the sign-off installation) |
| `signoff run signoff/psd_tile.toml` | the tile's sign-off; likewise `psd_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. Synthesis runs on six threads whatever `THREADS` says, and
the release and its record were built with `THREADS=12`, which rebuilds the
same layouts.
