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

![Routed top level (release 1.3, run 91): the 16 tiles in their 4 by 4 map, with the top's wires on M6 and M7 over the tiles and in the channels](doc/images/top_routed.png)

## Targets

The table compares each target with its measured figure, with the run or
check and the commit of the layout that gave it. The figures come from the
release 1.3 run (runs 90 and 91, `runs/32_release_1_3.rst`), one
`make signoff` from a clean checkout of commit `13412f7` with sign-off's
release bars. Closed: every target of the specification below is met.
Open: the top's global routing still ends a small remainder over its
adjusted capacity before detailed routing (last row), the one row of
`signoff/pending`, and the known weaknesses under Status.

| Target | Limit | Measured | Source | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +9.1 ps, top +22.7 ps, flat +33.7 ps | sign-off runs 90, 91; `make flat-timing` | `13412f7` |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +4.5 ps, top +5.6 ps, flat +35.7 ps | sign-off runs 90, 91; `make flat-timing` | `13412f7` |
| Scan shift mode, 100 MHz | 10 ns | tile +4.91 ns, top +0.42 ns setup | sign-off runs 90, 91 | `13412f7` |
| Port budgets, west 320 ps, east 400 ps, south 4.5 ns | met | every port, at fixed pins | sign-off `constrained`, run 91 | `13412f7` |
| Throughput | 2 bits a cycle | 2.00 | bench, workload (run 91) | `13412f7` |
| Latency, west pins to east pins | <= 40 cycles | 28 | bench, every run (run 91) | `13412f7` |
| Correction delay after its samples | <= 12 cycles | 12, from the oldest sample read | `make loop-delay` | `13412f7` |
| Skew across tiles at the recursion registers | <= 120 ps | 17.8 ps (SS), 14.8 ps (FF) | `make tile-skew` | `13412f7` |
| Tile utilization at start | 68% | 67.5% at floorplan, 75.6% routed | run 90 | `13412f7` |
| Top channels | <= 12 um | 11.33 to 11.46 um | floorplan, run 91 | `13412f7` |
| Outline | 1.5:1, 79,751 um2 | 345.870 x 230.580 um (1.500) | sign-off goals, run 91 | `13412f7` |
| Layers | tile M1-M6, top M7, power M8-M9 | tile signals M2-M5 and supply on M6; top M2-M7, over the tiles M6 and M7 | sign-off `routing`, runs 90, 91 | `13412f7` |
| SLVT share | <= 25% of cells | 12.79% | `make vt-share` | `13412f7` |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.38%, top 0.73% | sign-off runs 90, 91 | `13412f7` |
| DRC | no marker beyond a stock block's | 0 at both levels | sign-off runs 90, 91 | `13412f7` |
| Shuffle wires against own budgets | all met | 0 of 2,784 over; worst margin 10.3 ps | `make shuffle-report` | `13412f7` |
| Size | about 300,000 cells | 232,659 placed (16 x 13,542 + 15,987) | runs 90, 91 | `13412f7` |
| Pins at fixed places | every pin | 152 of 152, the same in every layout since run 39 | `make handoff-check`, runs 39, 91 | `13412f7` |
| Spare cells | about 1% of each level, every register near a cluster | tile 144 (1.06%), within 13 um; top 162 (1.01%), within 70 um | `make handoff-check`, runs 90, 91 | `13412f7` |
| Timing views against sign-off | at most sign-off's slack + 1 ps | at most +0.4 ps, every port, both modes, SS, TT, FF | `make handoff-check`, run 91 | `13412f7` |
| Global route without overflow (own rule) | 0 tracks | **open**: 21 tracks (17 after repair); listed in `signoff/pending` | run 91, `runs/32_release_1_3.rst` | `13412f7` |

## Status

Release 1.3 is commit `13412f7`: its layouts and sign-off come from one
`make signoff` run from a clean checkout of that commit with an empty build
folder, with sign-off's release bars (`--release`), which ended without an
error (runs 90 and 91, `runs/32_release_1_3.rst`). The commits after it
add the metal-only ECO stage with its trial, which is not part of the
hand-off, and the count of DRC windows, and change documents, records and
pictures; none of them changes a stage of the release's layouts or views. Releases are named by their commit; release 1.2 is
the layouts of `341b223`, release 1.1 those of `1f62805` and release 1.0
those of `f114e1c`. The RTL changed twice after its freeze: in commit
`2b119c7`, because the loop-delay check failed, and in commit `93b2f9c`,
which gives `ID` a metal revision field so that software can tell metal
revisions apart. The release notes (`doc/release_notes.rst`) list what
changed and what an integrator must update.

- **`psd_tile` is signed off**: SIGNOFF PASS under the release bars, 26
  checks passed (run 90), setup +9.1 ps at SS and hold +4.5 ps at FF.
- **`psd_top` is signed off**: SIGNOFF PASS under the release bars, 29
  checks passed (run 91), setup +22.7 ps at SS, hold +5.6 ps at FF, static
  drop 0.73%, no judged DRC marker, LVS and the levels check against the
  tile's run. The release runs compared every figure with `runs/signoff.csv`,
  which runs 88 and 89 wrote, since sign-off refuses to record in a release
  run. The lock check has nothing to compare in a clone outside the
  project's working folder; `signoff lock` passed in the project.
- **Own checks pass**: scan shift through all 2 + 17 chains, the four-state
  runs, flat timing across the tiles, skew across tiles, SLVT share, the
  shuffle report and the loop delay.
- **Hand-off views** (`make handoff`) are read back by `make handoff-check`,
  which also compares the pin, strap and spare tables of the integration
  notes with the layout, reads the delivered SDC where the sign-off
  installation cannot be reached, and fails if the views read more than
  1 ps above sign-off's slack at any port in either mode at SS, TT or FF.
  In the release run they read at most 0.4 ps above. `make handoff-check-bad`
  refused all 10 of its bad inputs in the same run.
- **Metal-only ECO**: `make eco-metal-top ECO=eco/metal_rev1` moved the
  metal revision to 1 on the release layout by rewiring its tie cells alone,
  rerouting 2 nets and moving no cell. Its own configuration
  (`signoff/psd_top_metal.toml`, with `[frozen]` keeping the base layers,
  pins and outline) gave SIGNOFF PASS psd_top_metal with 30 checks (run 96,
  `runs/31_metal_eco_trial.rst`); the trial's layout is not part of the
  hand-off.
- **CI** (`.ci/run`) passed 14 of 14 from a fresh clone of `7674fe2` with an
  empty HOME (run 99); the commits after it change documents and records only.

Open and known weaknesses:

- The top's global routing ends 21 tracks over the adjusted capacity on 21
  gcell edges (17 after the flow's repair, each one track over), and
  detailed routing clears it with no marker. Three attempts in release 1.2
  took it from 10,607: the supply grid and soft blockages, the tile map and
  mirroring, and the tiles' M6 opened to the top's routing.
- The tile's hold at FF is +4.5 ps on `sample1[1]`, below the 6 ps that
  release 1.2 kept for flat timing (flat hold is +35.7 ps). The path is some
  5 ps shorter than its neighbours' after routing, and the threshold swaps on
  the routed tile add no delay.
- The delivered SDC's reference register for `clk` is a spare flip-flop
  (`spare_target_flop1`), which a metal-only change must leave on the clock
  tree. Its single reference register a clock makes one-corner output slacks
  read below sign-off's, though every port meets its budget.
- Sign-off's DRC judged its draw of 168 of the top's 840 windows in the
  release run. Six further draws with `--seed` (runs 92, 93, 97, 98, 100
  and 101) found no marker, and the seven together judged 495 of the 840
  windows (58.9%, `runs/32_release_1_3.rst`); the other 345 were not judged.
- The metal-only ECO stage was tried on the revision cells, not yet on spare
  cells.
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
| `make handoff-sdc-equiv` | the delivered SDC against the committed constraints and sign-off's port slacks (needs the sign-off installation) |
| `signoff run signoff/psd_tile.toml` | the tile's sign-off; likewise `psd_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
