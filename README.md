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

![Routed top level (release 1.2, run 75): the 16 tiles in their 4 by 4 map, with the top's wires on M6 and M7 over the tiles and in the channels](doc/images/top_routed.png)

## Targets

The table compares each target with its measured figure, with the run or
check and the commit of the layout that gave it. The figures come from the
release 1.2 run (runs 74 and 75, `runs/28_release_1_2.rst`), one
`make signoff` from a clean checkout of commit `341b223`. Closed: every
target of the specification below is met. Open: the top's global routing
still ends a small remainder over its adjusted capacity before detailed
routing (last row), the one row of `signoff/pending`, and the known
weaknesses under Status.

| Target | Limit | Measured | Source | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +8.7 ps, top +29.9 ps, flat +50.1 ps | sign-off runs 74, 75; `make flat-timing` | `341b223` |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +6.1 ps, top +8.2 ps, flat +37.7 ps | sign-off runs 74, 75; `make flat-timing` | `341b223` |
| Scan shift mode, 100 MHz | 10 ns | tile +4.91 ns, top +0.44 ns setup | sign-off runs 74, 75 | `341b223` |
| Port budgets, west 320 ps, east 400 ps, south 4.5 ns | met | every port, at fixed pins | sign-off `constrained`, run 75 | `341b223` |
| Throughput | 2 bits a cycle | 2.00 | bench, workload (run 75) | `341b223` |
| Latency, west pins to east pins | <= 40 cycles | 28 | bench, every run (run 75) | `341b223` |
| Correction delay after its samples | <= 12 cycles | 12, from the oldest sample read | `make loop-delay` | `341b223` (RTL `2b119c7`) |
| Skew across tiles at the recursion registers | <= 120 ps | 18.2 ps (SS), 26.5 ps (FF) | `make tile-skew` | `341b223` |
| Tile utilization at start | 68% | 67.5% at floorplan, 75.1% routed | run 74 | `341b223` |
| Top channels | <= 12 um | 11.33 to 11.46 um | floorplan, run 75 | `341b223` |
| Outline | 1.5:1, 79,751 um2 | 345.870 x 230.580 um (1.500) | sign-off goals, run 75 | `341b223` |
| Layers | tile M1-M6, top M7, power M8-M9 | tile signals M2-M5 and supply on M6; top M2-M7, over the tiles M6 and M7 | sign-off `routing`, runs 74, 75 | `341b223` |
| SLVT share | <= 25% of cells | 12.43% | `make vt-share` | `341b223` |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.37%, top 0.84% | sign-off runs 74, 75 | `341b223` |
| DRC | no marker beyond a stock block's | 0 at both levels | sign-off runs 74, 75 | `341b223` |
| Shuffle wires against own budgets | all met | 0 of 2,784 over; worst margin 12.7 ps | `make shuffle-report` | `341b223` |
| Size | about 300,000 cells | 228,614 placed (16 x 13,304 + 15,750) | runs 74, 75 | `341b223` |
| Pins at fixed places | every pin | 152 of 152, the same in every layout since run 39 | `make handoff-check`, runs 39, 75 | `341b223` |
| Global route without overflow (own rule) | 0 tracks | **open**: 23 tracks (10 after repair), from 10,607; listed by edge | run 75, `runs/28_release_1_2.rst` | `341b223` |

## Status

Release 1.2 is commit `341b223`: its layouts and sign-off come from one
`make signoff` run from a clean checkout of that commit with an empty build
folder, which ended without an error (runs 74 and 75,
`runs/28_release_1_2.rst`). The commits after it change only documents,
records and pictures. Releases are named by their commit; release 1.1 is the
layouts of `1f62805` and release 1.0 those of `f114e1c`. The RTL changed once
after its freeze, in commit `2b119c7`, because the loop-delay check failed.

- **`psd_tile` is signed off**: SIGNOFF PASS, 26 checks passed (run 74),
  setup +8.7 ps at SS and hold +6.1 ps at FF.
- **`psd_top` is signed off**: SIGNOFF PASS, 29 checks passed (run 75),
  setup +29.9 ps at SS, hold +8.2 ps at FF, static drop 0.84%, no judged DRC
  marker, LVS and the levels check against the tile's run. Both runs wrote
  their figures to `runs/signoff.csv`.
- **Own checks pass**: scan shift through all 2 + 17 chains, the four-state
  runs, flat timing across the tiles, skew across tiles, SLVT share, the
  shuffle report and the loop delay. `signoff/pending` lists only the
  global-route remainder below.
- **Hand-off views** (`make handoff`) are read back in their tools by
  `make handoff-check`, which also compares the pin table of the integration
  notes with the LEF, reads the delivered SDC where the sign-off
  installation cannot be reached, and fails if the views read more than
  1 ps above sign-off's slack at any port in either mode (25 ps in the
  release run, which passed). On the derated views of run 84 it fails on 36
  hold checks of 13 inputs, listed in `signoff/pending`.
  `make handoff-check-bad` passed in run 84.
- **CI** (`.ci/run`) passed 14 of 14 from a fresh clone of `af13b8b` with an
  empty HOME (run 77); the commits after it change documents and records only.

Open and known weaknesses:

- The top's global routing ends 23 tracks over the adjusted capacity on 23
  gcell edges (10 after the flow's repair, each with free tracks), and
  detailed routing clears it with no marker. Three attempts took it from
  10,607: the supply grid and soft blockages, the tile map and mirroring,
  and the tiles' M6 opened to the top's routing. Most of the remainder is M7
  under the M9 supply pairs over tile row 2, where the via stacks to the
  tiles' M6 take most of M7's tracks (`runs/28_release_1_2.rst`, section 5).
- The tile's hold at FF is +6.1 ps, on the `sample_live` flag input; moving
  the flag registers onto the samples' clock leaf did not raise it (run 70).
- The views of release 1.2 read up to 16.1 ps more hold slack than sign-off
  at some `clk` inputs at SS. Derated and written from sign-off's
  parasitics (run 84), they read at most 0.3 ps above sign-off in setup, but
  up to 3.9 ps in hold at 13 inputs with long port nets, whose capacitance a
  Liberty pin holds as one lump (`runs/30_views_derate.rst`).
- The delivered SDC names one reference register for each clock, chosen at
  SS, TT and FF together. Timed one corner at a time, its output slacks read
  1.0 to 30.8 ps below sign-off's, which picks the register for each corner
  alone, though every port meets its budget (`make handoff-sdc-equiv` on the
  release build).
- Sign-off's DRC ran on its draw of 168 of the top's 840 windows; further
  seeds were not run on the release 1.2 layout.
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
| `make signoff` | both levels rebuilt, their whole sign-off with recorded figures, the own checks and the hand-off views |
| `make eco-metal-top ECO=eco/metal_NAME`, `make eco-sources ECO=eco/metal_NAME` | a metal-only change of spare and revision cells on the routed top as the flow variant `metal_NAME` (`eco-metal-tile` for the tile), and its patched RTL and bench, signed off by `signoff/psd_top_metal.toml -D eco=metal_NAME` (integration notes, section 14) |
| `make fourstate`, `make model-test` | four-state runs of every bench run; the model's unit tests |
| `make checks` | the own checks: scan shift, flat timing, skew across tiles, shuffle report, loop delay |
| `make vt-share` | the SLVT share of both levels |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF of each level, from the sign-off reports |
| `make handoff-sdc-equiv` | the delivered SDC against the committed constraints and sign-off's port slacks (needs the sign-off installation) |
| `signoff run signoff/psd_tile.toml` | the tile's sign-off; likewise `psd_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
