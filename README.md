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

![Routed top level (release 1.6, run 210): the 16 tiles in their 4 by 4 map, with the top's wires on M6 and M7 over the tiles and in the channels](doc/images/top_routed.png)

## Targets

The table compares each target with its measured figure, with the run or
check and the commit of the layout that gave it. The figures come from the
release 1.6 run (runs 209 and 210, `runs/40_copy_handshake.rst`), one
`make signoff` from a clean checkout of commit `625b588` with sign-off's
release bars. The tile of release 1.6 is the tile of release 1.5, rebuilt
from the same files. The metal-only row comes from the trials on the release
1.5 layouts (runs 185 to 198, `runs/39_metal_spares.rst`). Closed: every
target of the specification below is met, among them the outline (76,613 um2
against at most 77,500 um2) and the power (124.0 mW against at most
130.0 mW), and the configuration copy keeps every write and runs whole after
a reset of either domain. Open: the top's global routing still ends a
remainder over its adjusted capacity before detailed routing, the one row of
`signoff/pending`, the tile's hold at its sample inputs below the 6 ps asked
of release 1.5, 84 of the top's 782 DRC windows that no draw has judged,
and the known weaknesses under Status. The DRC row adds the draws of runs
212 and 216, and the figures after the table name their own runs.

| Target | Limit | Measured | Source | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +5.5 ps, top +28.0 ps, flat +23.3 ps | sign-off runs 209, 210; `make flat-timing` | `625b588` |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +4.9 ps, top +7.2 ps, flat +35.6 ps | sign-off runs 209, 210 | `625b588` |
| Tile hold at its inputs (release 1.5's aim) | >= 6 ps | **open**: +4.9 ps at `sample1[7]` (release 1.4: +5.7 ps) | sign-off run 209 | `625b588` |
| Power, workload at TT, each tile from its own run | <= 130.0 mW | 124.0 mW (16 tiles of 6.945 mW, top's own cells 12.8 mW) | sign-off run 210, goal `power_mw` | `625b588` |
| Scan shift mode, 100 MHz | 10 ns | tile +4.92 ns, top +0.40 ns setup | sign-off runs 209, 210 | `625b588` |
| Port budgets, west 320 ps, east 400 ps, south 4.5 ns | met | every port, at fixed pins | sign-off `constrained`, run 210 | `625b588` |
| Throughput | 2 bits a cycle | 2.00 | bench, workload (run 210) | `625b588` |
| Latency, west pins to east pins | <= 40 cycles | 28 | bench, every run (run 210) | `625b588` |
| Correction delay after its samples | <= 12 cycles | 12, from the oldest sample read | `make loop-delay` | `625b588` |
| Configuration copy after a reset of either domain | every completed write copied before the next sector; a whole copy after a `clk` reset; `STATUS.active` until it is over | bench run `reset_clk` passes, and the handshake sweep 838 of 838 cases (the RTL of release 1.5 failed both, 656 of 838 cases) | runs 200, 201, 210; `make handshake` | `625b588` |
| Skew across tiles at the recursion registers | <= 120 ps | 15.3 ps (SS), 15.7 ps (FF) | `make tile-skew` | `625b588` |
| Outline | 1.5:1, at most 77,500 um2 | 339.012 x 225.990 um (1.500), 76,613 um2 | sign-off goal `die_area_um2`, run 210 | `625b588` |
| Tile outline and area | from its netlist at 68% | 60.804 x 38.070 um, 2,314.8 um2 | floorplan, run 209 | `625b588` |
| Tile utilization at start | 68% within half a point | 68.22% of all 137 rows at floorplan (cells and taps after the scan swap), 75.7% in the routed tile | floorplan, run 209 | `625b588` |
| Top channels | <= 12 um | 11.386 to 11.496 um (north 11.736 um, outside the array) | floorplan, run 210 | `625b588` |
| Layers | tile M1-M6, top M7, power M8-M9 | tile signals M2-M5 and supply on M6; top M2-M7, over the tiles M6 and M7 | sign-off `routing`, runs 209, 210 | `625b588` |
| SLVT share | <= 25% of cells | 20.45% | `make vt-share` | `625b588` |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.58%, top 0.93% | sign-off runs 209, 210 | `625b588` |
| DRC | no marker beyond a stock block's | 0 at both levels; 32 draws at the top judged 698 of 782 windows (89.3%) with no judged marker | sign-off runs 209, 210; DRC draws of runs 212 and 216 | `625b588` |
| Shuffle wires against own budgets | all met | 0 of 2,784 over; worst margin 17.8 ps (release 1.5: 13.0 ps) | `make shuffle-report` | `625b588` |
| Size | about 300,000 cells | 220,238 placed (16 x 12,748 + 16,270) | runs 209, 210 | `625b588` |
| Pins at fixed places | every pin of both levels | 152 of 152 at the top; 726 of 726 of the tile by its pin plan, the same in every build | `make handoff-check`, run 210 | `625b588` |
| Spare cells | about 1% of each level, every register near a cluster | tile 144 (1.13%), within 11.7 um; top 180 (1.11%), within 59.2 um | `make handoff-check`, runs 209, 210 | `625b588` |
| Timing views against sign-off | at most sign-off's slack + 1 ps | at most +0.8 ps, every port, both modes, SS, TT, FF | `make handoff-check`, run 210 | `625b588` |
| Metal-only changes on spare cells | a change at each level through the release's sign-off | on the release 1.5 layouts: top `eco/metal_dibit` (XOR2 and INVx3 of the output cluster), SIGNOFF PASS with 31 checks, `frozen` against 1.5; tile `eco/metal_clip` (10 cells of clusters `x3y0`, `x3y1`), SIGNOFF PASS with 28 checks at the tile and 31 at the top with 16 changed tiles; not repeated on release 1.6 | runs 185 to 196, `runs/39_metal_spares.rst` | `a502d75`, `1e24436` on the layouts of `60c0cb7` |
| Global route without overflow (own rule) | 0 tracks | **open**: 16 tracks on 16 gcell edges, 10 tracks on 10 edges after the flow's repair, against 23 (16 on 13) in release 1.5; listed in `signoff/pending` | run 210, `runs/40_copy_handshake.rst` | `625b588` |

## Status

Release 1.6 is commit `625b588`: its layouts and sign-off come from one
`make signoff` run from a clean checkout of that commit with an empty build
folder, with sign-off's release bars (`--release`) (runs 209 and 210,
`runs/40_copy_handshake.rst`). It mends the configuration copy after a reset
of either domain: after a `clk` reset the copy is granted only once the `clk`
domain has seen four `pclk` edges, the hold acknowledge follows the request
through a `pclk` reset, and `STATUS.active` stays high from a `clk` reset
until its copy is over (interface specification, sections 4 to 6; detector
specification, sections 9 and 11). The RTL changed after its freeze in
commit `e14cbd7` for that reason, on failing bench runs (run 200) and a
failing sweep (run 201). The tile is that of release 1.5, and the top was
laid out again with a fifth spare cluster (`2c4cbd2`); function, register
map, clock, pins, outline and tile map are those of release 1.5. The commits
after it change documents, records and pictures only; among them two
correct figures of the loop tables in the detector specification, section
4.7, from reference model runs (runs 214 and 217,
`runs/41_loop_tables.rst`).

Releases are named by their commit; release 1.5 is the layouts of
`60c0cb7`, release 1.4 those of `4efddfb`, release 1.3 those of `13412f7`,
release 1.2 those of `341b223`, release 1.1 those of `1f62805` and release
1.0 those of `f114e1c`. The RTL changed after its freeze in commits
`2b119c7` (the loop-delay check failed), `93b2f9c` (a metal revision field in
`ID`), `54e8865` and `c5510cc` (the power breakdown of release 1.3) and
`e14cbd7` (the copy after a reset, release 1.6). The release notes
(`doc/release_notes.rst`) list what changed and what an integrator must
update.

- **`psd_tile` is signed off**: SIGNOFF PASS under the release bars, 26
  checks passed (run 209), setup +5.5 ps at SS, hold +4.9 ps at FF,
  6.945 mW on the tile bench's run at TT, drop 0.58%.
- **`psd_top` is signed off**: SIGNOFF PASS under the release bars, 29
  checks passed (run 210), setup +28.0 ps at SS, hold +7.2 ps at FF, static
  drop 0.93%, 124.0 mW for the macro against the goal of 130.0 mW, die area
  76,613 um2 against the goal of at most 77,500 um2, no judged DRC marker,
  LVS and the levels check against the tile's run. The release runs compared
  every figure with `runs/signoff.csv`, whose top rows run 205 wrote.
- **Copy handshake**: the bench's run `reset_clk` places `rst_n` pulses
  against the `pclk` edges of a copy (a held write with the request in the
  synchronizer, a reset just after a grant, `STATUS` read back to back after
  a reset inside a copy) and fourteen short resets with restarts; each part
  failed on the RTL of release 1.5. `make handshake` (in CI) sweeps `rst_n`
  and `presetn` pulses across the copy on the APB block and the control, 838
  cases, all passing; 656 failed on the RTL of release 1.5.
- **Floorplan**: the tile's core is 1,106 sites by 137 rows, every row kept,
  and starts at 68.22% (cells and taps after the scan swap, the measure that
  sized it); its 726 pins stand where `flow/tile/pins.tcl` puts them, and the
  views and `make handoff-check` compare the tile's LEF with the pin table of
  the integration notes. The top's pitch, grid and pins follow from the tile
  (`flow/top/geometry.tcl`, `flow/top/pdn.tcl`).
- **Own checks pass**: scan shift through all 2 + 17 chains, the four-state
  runs, the handshake sweep, flat timing across the tiles, skew across tiles,
  SLVT share, the shuffle report and the loop delay.
- **Hand-off views** (`make handoff`) are read back by `make handoff-check`,
  which also compares the top's pin and strap tables, the tile's pin and
  strap tables and the spare tables of the integration notes with the
  layout, reads the delivered SDC where the sign-off installation cannot be
  reached, fails where its reference register is a spare cell, and fails if
  the views read more than 1 ps above sign-off's slack at any port in either
  mode at SS, TT or FF. `make handoff-check-bad` refused all 12 of its bad
  inputs, a tile pin moved by two tracks among them.
- **CI** (`.ci/run`) passed 15 of 15 from a fresh clone of `d457af7` with an
  empty HOME (run 213), the handshake sweep among them, and again at
  `22ab27c` (run 215) and `5ae5fed` (run 218); the metal-only change list tests left CI with the
  release 1.5 top.
- **Delivered SDC**: `make handoff-sdc-equiv` passed on the release build
  (run 211): outputs timed one corner a session read from 35.4 ps below to
  0.4 ps above sign-off's slack, every port within its budget.
- **Metal-only changes on spare cells**: two functional trials on the routed
  1.5 layouts, kept in `eco/` with their change lists, patches and notes
  (`runs/39_metal_spares.rst`). Their lists name cells of the release 1.5
  top, so they and the change list tests run at commit `01742d1` on the
  layouts of `60c0cb7`, and are outside the build and CI of release 1.6.
  `eco/metal_dibit` Gray-maps the dibit at `det_bits` with an XOR2 and an
  INVx3 of the top's output cluster (8 nets rerouted, no cell moved) and gave
  SIGNOFF PASS under `signoff/psd_top_metal.toml` with 31 checks, `frozen`
  against the 1.5 top (run 187). `eco/metal_clip` clips the tile's delayed
  corrected pair to -127 with five gates a lane of two tile clusters (30 nets
  changed, no cell moved) and gave SIGNOFF PASS under
  `signoff/psd_tile_metal.toml` with 28 checks (run 192), then at the top
  with 16 changed tiles with 31 checks (run 193). Each final netlist is
  equivalent to its patched RTL. None of these layouts is part of the
  hand-off.

Open and known weaknesses:

- The top's global routing ends 16 tracks over the adjusted capacity on 16
  gcell edges (10 tracks on 10 edges after the flow's repair), against 23
  (16 on 13) in release 1.5, and detailed routing clears it with no marker.
  Three attempts on this floorplan (fixed tile pins, four and two cut
  columns in the stacks to the tiles' M6) took the edges left over after
  repair from 20 to 18 to 9; the remainder is at the middle crossing of the
  channels between rows 1 and 2 and between columns 1 and 2, and on M7 over
  the tiles of row 2 in columns 1 and 2.
- `ID` still reads logic revision 1 (0x50534410), as in release 1.5, since
  the testbench that holds its value is fixed; software cannot tell release
  1.6 from release 1.5 by `ID`.
- The tile's hold at FF is +4.9 ps at its sample inputs, below the 6 ps
  asked of release 1.5 (release 1.4: +5.7 ps), and its setup +5.5 ps at the
  same inputs (release 1.4: +7.3 ps). The fixed pins put the sample
  registers beside the clock pin, where their clock arrives before the
  reference register at SS and after it at FF, and the window between the
  two fell from 13.0 to 10.5 ps. Flat hold across the tile boundary is
  +35.6 ps.
- The tile's timing view states a minimum period that its writer reads up to
  16 ps above this timer's; the tile's register paths are sped up to 18 ps
  without the common clock path's credit to keep it at 790.5 ps, which turned
  1,083 cells to SLVT (20.45% of all cells, 14.12% in release 1.4) and added
  1.6 mW to the macro (0.10 mW a tile).
- Sign-off's DRC judged its draw of 157 of the top's 782 windows in the
  release run. 31 further draws with `--seed` 2 to 32 (runs 212 and 216)
  found no marker, and the 32 together judged 698 of the 782 windows (89.3%,
  map in `runs/40_drc_windows_210_216.map`); the other 84 were not judged.
  Each draw took about an hour beside the others, and the last seven added
  1 to 7 windows each. Release 1.5's 62 draws judged 767 windows of its own top.
- In the metal-only trials on release 1.5, the clip trial's gates run the
  tile's inverted ring reads to the spare rows 12 to 22 um away, since each
  cluster holds one gate of each kind, and the tile bench run `cleared` has
  no sample of -128, so it passes on either tile netlist.
- The delivered SDC names one reference register for each clock, so its
  output slacks timed one corner at a time read up to 35.4 ps below
  sign-off's (run 211), though every port meets its budget.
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
| `.ci/run` | the test command: model tests, four-state runs, the handshake sweep, sign-off's function checks of both levels, and both levels at full size through detailed routing with their early, floorplan, layout and equivalence checks |
| `make tile` | the tile from RTL to GDS |
| `make final-top` | the top from RTL to GDS with the tile's views |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, tile abstracts, shuffle report) and their read-back |
| `make pictures` | pictures of both routed levels and the top's congestion map |
| `make signoff` | both levels rebuilt, their whole sign-off under the release bars, the own checks, the hand-off views with their read-back and bad inputs, the worst paths and the pictures |
| `make signoff-record` | both levels rebuilt and their figures written to `runs/signoff.csv`, for a layout that moves them |
| `make eco-metal-top ECO=eco/metal_NAME`, `make eco-sources ECO=eco/metal_NAME` | a metal-only change of spare and revision cells on the routed top as the flow variant `metal_NAME` (`eco-metal-tile` for the tile), with its changed nets' lengths and paths' slacks, and its patched RTL, model, cases and bench, signed off by `signoff/psd_top_metal.toml -D eco=metal_NAME` (integration notes, section 14) |
| `make eco-equiv-top`, `eco-views-tile`, `eco-tile-top`, `eco-checks-tile-top`, `eco-pictures` (each with `ECO=`) | an ECO's equivalence with its patched RTL, the changed tile's views, the top with 16 changed tiles, the flat checks on it, and pictures of the changed regions |
| `make metal-eco-tests` | the change list check on the bad lists of `tests/metal_eco` (each must be refused) and on the trials' lists; these lists, like the trials above, name cells of the release 1.5 top and run at commit `01742d1` |
| `make fourstate`, `make model-test` | four-state runs of every bench run; the model's unit tests |
| `make handshake` | the sweep of `rst_n` and `presetn` pulses across the configuration copy, on the APB block and the control |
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
