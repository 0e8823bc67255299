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

![Routed top level (run 28): the 16 tiles in their 4 by 4 map, with the shuffle in the channels and on M7 over the tiles](doc/images/top_routed.png)

## Status

The figures below come from the layouts of commit `1f55727` and the sign-off
runs recorded in `runs/` (the tile's run 6, the top's run 28). The RTL is
frozen at commit `19b2870`, and the outline with it (345.870 x 230.580 um).

- **`psd_tile` is signed off**: `signoff run signoff/psd_tile.toml` gives
  SIGNOFF PASS with all 27 checks (runs/04_tile_signoff.rst). Its margins are
  thin: setup +0.4 ps at SS, hold +3.2 ps at FF.
- **`psd_top` is routed but not signed off.** Its whole sign-off (run 28)
  passes 27 checks: function, logic, timing in both modes at every corner
  (setup +10.8 ps at SS, hold +7.1 ps at FF), placement, routing, grid,
  macros, power, static drop (0.90%), LVS and the levels check against the
  tile's passing run. DRC stays open with 1,071 markers, all in the power
  grid's via stacks (V6 spacing and the widest M6 and M7 pads), and the
  record of its figures follows a passing run.
- **Own checks**: scan shift through all 2 + 17 chains, flat timing (+23.9 ps
  at SS), skew across tiles at the recursion registers (17.3 ps), SLVT share
  (16.3%) and the four-state runs pass. Two fail and are listed in
  `signoff/pending`: the shuffle report (255 of 1,184 survivor nets over their
  200 ps budget, worst 300.8 ps, though flat timing meets) and the loop delay
  counted from the oldest sample that an interpolation reads (13 cycles; 12
  from the pair's own samples, as the specification counts).
- The mutation checks pass at both levels with survivors: at the top a tile
  clock gate held open and stray updates after a reset (no port can show
  either, since outputs are zero while `det_valid` is low and the next start
  reloads every survivor), a gain saturation bound that cannot change an
  output, and a copy grant that ignores the hold acknowledge, which no run
  reaches yet (it needs a `clk` reset that cuts a held configuration write);
  in the tile one low bit of a square that cannot reach the metric.

Open work, in order: the top's power-grid via stacks (rows of cuts and cut
pitch) for DRC, the shuffle wires (repeaters along each wire's own path,
bounded from placement on; a first trial, run 24, was taken back), more
margin in the tile's output and hold paths, and then a whole sign-off of both
levels from a clean checkout with `make signoff`.

## Targets

The table compares each target with its latest measured figure, with the run and the commit of the layout or RTL that gave it. Closed: every row but the correction delay, DRC of the top and the shuffle wires, which are open and listed in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 800 ps | tile +0.4 ps, top +10.8 ps, flat +23.9 ps | sign-off runs 6, 28; `make flat-timing` | tile fda3907, top 1f55727 |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +3.2 ps, top +7.1 ps | sign-off runs 6, 28 | tile fda3907, top 1f55727 |
| Scan shift mode, 100 MHz | 10 ns | tile +4.9 ns, top +0.39 ns setup | sign-off runs 6, 28 | tile fda3907, top 1f55727 |
| Throughput | 2 bits a cycle | 2.00 | bench, workload | 72dcd6d (RTL 19b2870) |
| Latency, west pins to east pins | <= 40 cycles | 29 | bench, every run | 72dcd6d (RTL 19b2870) |
| Correction delay after its samples | <= 12 cycles | 12 from the pair's samples, 13 from the oldest read | `make loop-delay` (open) | 72dcd6d (RTL 19b2870) |
| Skew across tiles at the recursion registers | <= 120 ps | 17.3 ps (SS), 16.3 ps (FF) | `make tile-skew` | 1f55727 |
| Tile utilization at start | 68% | 68% at floorplan, 73.0% routed | run 6 | fda3907 |
| Top channels | <= 12 um | 11.33 to 11.46 um | `make check-top` | 1f55727 |
| Outline | 1.5:1 | 345.870 x 230.580 um (1.500) | run 28 | 1f55727 |
| Layers | tile M1-M6, top M7, power M8-M9 | as limited | sign-off `routing`, both levels | tile fda3907, top 1f55727 |
| SLVT share | <= 25% of cells | 16.3% | `make vt-share` | 1f55727 |
| Static IR drop | 3% a rail (tile 2%, top 1%) | tile 0.39%, top 0.90% | sign-off runs 6, 28 | tile fda3907, top 1f55727 |
| DRC | no marker beyond a stock block's | tile 0; top 1,071 in the grid's via stacks | sign-off runs 6, 28 (open) | tile fda3907, top 1f55727 |
| Shuffle wires against own budgets | all met | 255 of 1,184 over, worst 300.8 ps | `make shuffle-report` (open) | 1f55727 |
| Size | about 300,000 cells | 225,210 placed (16 x 13,069 + 16,106) | run 28 | 1f55727 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, port budgets, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and read-back waveform model |
| `tb/`, `tests/` | testbenches, model tests, generated cases (`tests/cases/`, with their generator) |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock and ECO scripts of each level |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the specification's locked limits, and the open items (`pending`) |
| `runs/` | table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Building and testing

The project needs the installed `signoff` command (the sign-off of both
levels), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout, OpenROAD, Python 3 with NumPy and pytest, and the four
tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: model tests, four-state runs, sign-off's function checks of both levels, and both levels at full size through detailed routing with their early, floorplan, layout and equivalence checks |
| `make tile` | the tile from RTL to GDS |
| `make final-top`, `make handoff-top` | the top from RTL to GDS with the tile's views; the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) |
| `make signoff` | both levels rebuilt, their whole sign-off, and the own checks |
| `make fourstate`, `make model-test` | four-state runs of every bench run; the model's unit tests |
| `make checks` | the own checks: scan shift, flat timing, skew across tiles, shuffle report, loop delay |
| `make vt-share` | the SLVT share of both levels |
| `signoff run signoff/psd_tile.toml` | the tile's sign-off; likewise `psd_top` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
