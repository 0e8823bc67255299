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

![Routed top level (release run 38): the 16 tiles in their 4 by 4 map, with the shuffle in the channels and on M7 over the tiles](doc/images/top_routed.png)

## Targets

The table compares each target with its measured figure, with the run or
check and the commit of the layout that gave it. The figures come from the
release run (runs 37 and 38, `runs/20_release_signoff.rst`). Closed: every
target below is met, and `signoff/pending` lists nothing. Open: no target;
the known weaknesses are listed under Status.

| Target | Limit | Measured | Source | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +8.8 ps, top +26.6 ps, flat +63.9 ps | sign-off runs 37, 38; `make flat-timing` | `f114e1c` |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +5.3 ps, top +8.4 ps, flat +34.4 ps | sign-off runs 37, 38; `make flat-timing` | `f114e1c` |
| Scan shift mode, 100 MHz | 10 ns | tile +4.91 ns, top +0.45 ns setup | sign-off runs 37, 38 | `f114e1c` |
| Throughput | 2 bits a cycle | 2.00 | bench, workload (run 38) | `f114e1c` |
| Latency, west pins to east pins | <= 40 cycles | 28 | bench, every run (run 38) | `f114e1c` |
| Correction delay after its samples | <= 12 cycles | 12, from the oldest sample read | `make loop-delay` | `f114e1c` (RTL `2b119c7`) |
| Skew across tiles at the recursion registers | <= 120 ps | 18.5 ps (SS), 11.5 ps (FF) | `make tile-skew` | `f114e1c` |
| Tile utilization at start | 68% | 67.5% at floorplan, 75.4% routed | run 37 | `f114e1c` |
| Top channels | <= 12 um | 11.33 to 11.46 um | `make check-top` | `f114e1c` |
| Outline | 1.5:1, 79,751 um2 | 345.870 x 230.580 um (1.500) | sign-off goals, run 38 | `f114e1c` |
| Layers | tile M1-M6, top M7, power M8-M9 | as limited | sign-off `routing`, runs 37, 38 | `f114e1c` |
| SLVT share | <= 25% of cells | 13.42% | `make vt-share` | `f114e1c` |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.37%, top 0.68% | sign-off runs 37, 38 | `f114e1c` |
| DRC | no marker beyond a stock block's | 0 at both levels | sign-off runs 37, 38 | `f114e1c` |
| Shuffle wires against own budgets | all met | 0 of 2,784 over; worst margin 14.8 ps | `make shuffle-report` | `f114e1c` |
| Size | about 300,000 cells | 230,472 placed (16 x 13,400 + 16,072) | runs 37, 38 | `f114e1c` |

## Status

Release 1.0 is tagged `v1.0`. Its layouts and sign-off come from one
`make signoff` run from a clean checkout of commit `f114e1c` with an empty
build folder (runs 37 and 38, `runs/20_release_signoff.rst`); the commits
after it change only documents, records and pictures. The RTL changed once
after its freeze, in commit `2b119c7`, because the loop-delay check failed.

- **`psd_tile` is signed off**: SIGNOFF PASS, 26 checks passed (run 37),
  setup +8.8 ps at SS and hold +5.3 ps at FF.
- **`psd_top` is signed off**: SIGNOFF PASS, 29 checks passed (run 38),
  setup +26.6 ps at SS, hold +8.4 ps at FF, static drop 0.68%, no judged DRC
  marker, LVS and the levels check against the tile's run. Both runs wrote
  their figures to `runs/signoff.csv`.
- **Own checks pass**: scan shift through all 2 + 17 chains, the four-state
  runs, flat timing across the tiles (worst +34.4 ps, hold at FF), skew across
  tiles (18.5 ps), SLVT share (13.42%), the shuffle report (all 2,784 nets
  within their budgets) and the loop delay (12 cycles from the oldest sample
  read). `signoff/pending` lists nothing.
- **Hand-off views** (`make handoff`) are read back in their tools by
  `make handoff-check`. In the release run it failed once on the pin table of
  the integration notes, which still held the old pins; the table was
  generated again from the release LEF and the read-back passes.

Known weaknesses: the tile's hold margin at FF (+5.3 ps, on the sample inputs)
is under the 6 ps that the flat run may take from it, though flat timing of
both levels meets; sign-off's DRC ran on its draw of 168 of the 840 windows of
a grid that repeats in every channel; the top's global routing overflows
(10,607) before detailed routing clears it; surviving mutants are listed with
their reasons in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, port budgets, design review, verification, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and read-back waveform model |
| `tb/`, `tests/` | testbenches, model tests, generated cases (`tests/cases/`, with their generator) |
| `constraints/` | SDC of both levels by mode |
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
| `make fourstate`, `make model-test` | four-state runs of every bench run; the model's unit tests |
| `make checks` | the own checks: scan shift, flat timing, skew across tiles, shuffle report, loop delay |
| `make vt-share` | the SLVT share of both levels |
| `signoff run signoff/psd_tile.toml` | the tile's sign-off; likewise `psd_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
