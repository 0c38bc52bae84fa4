# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Placed top level](runs/wge_top_place.png)

The design is **not signed off**. The tile is: a whole run of
`signoff run signoff/wge_tile.toml` gives `SIGNOFF PASS` (`runs/wge_tile_signoff.txt`,
figures in `runs/signoff.csv`). The top is routed to GDS and has been run
through the command's timing and layout groups (`runs/wge_top_route.rst`):
setup is met (+27.3 ps), and the misses are hold of up to 16.2 ps on scan
inputs, one port-skew and five slew items, and one M5 spacing marker. No
post-route repair round has run yet. The top's whole run, DRC, LVS and flat
timing across the hierarchy are open. What is open stands in `signoff/pending` and below.

## Targets and results

The table gives each target against its measured figure, with the run that
produced it (records in `runs/`, sign-off reports under `build/signoff/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks | `signoff run signoff/wge_tile.toml --record` |
| Core clock, setup at SS with OCV, tile | slack >= 0 at 1111 ps | +31.5 ps | same, check slack (`runs/wge_tile_route.rst`) |
| Hold at SS and FF, tile | slack >= 0 | +7.9 ps (FF) | same |
| Tile clock skew | 100 ps | 58.8 ps | same |
| Tile static IR drop (share of 3%) | 1% | 0.28% VDD, 0.26% VSS | same (12.41 mW at TT) |
| Tile DRC, LVS, routing | clean | clean | same |
| Tile size | 52,000 cells | 28,266 placed cells (fill excluded) | `runs/wge_tile_route.rst` |
| Tile utilization | 60% | 58.1% after the clock tree | `runs/wge_tile_place.rst` |
| Tile height / width | about 1.2 | 88.56 / 73.008 = 1.213 | same |
| SLVT share, tile and top | 25% | 0% in both | stage reports |
| Top placed setup WNS at SS | -55 ps (trial goal) | -42.0 ps | `runs/wge_top_place.rst` |
| Top size (own cells) | 30,000 | 18,785 at synthesis | top synthesis |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Bench, coverage, mutants | all pass | pass at both levels; top draw 29 of 30 and 19 of 20 | `signoff --only bench,coverage,mutants` (`doc/verification.rst`) |
| Channels between tiles | 10 um | 5.184 (columns), 4.32 (rows) | top floorplan check |
| Scan shift through every chain | shift out after the chain length | pass: 4 tile chains of 871, 16 top chains | `make check-scan-tile check-scan-top` (top on `4_eco`) |
| No unknown control output after reset | none | none in 981 clk cycles | `make check-four-state` |
| Skew at the top's edge pairs | 30 ps | 60.8 ps at FF, 35.9 ps at SS (estimate, `4_eco`) | `make check-skew` (missed) |
| Top clock spread | 100 ps | 61.5 ps at SS (estimate, `4_eco`) | `make check-skew` |
| Top setup at SS, routed | slack >= 0 | +27.3 ps | `signoff --only timing,layout` (`runs/wge_top_route.rst`) |
| Top hold, routed | slack >= 0 | -15.2 ps at SS, -12.3 ps at FF (scan inputs, no post-route repair yet) | same |
| Top IR drop (share of 3%) | 2% | 1.28% (190.0 mW, tiles at their own power) | same |
| Top routing | no violation | one M5 spacing marker | same |
| Top DRC, LVS | clean | not run | |
| Flat timing across the hierarchy | SS and FF | not run on final views; a dry run on `4_eco` without top parasitics read +37.0 ps setup and -59.0 ps hold | `make check-flat` |

## Use

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The sign-off command `signoff` is a tool that the project needs: it judges
every result, and only `SIGNOFF PASS` from it is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model test, `signoff --only lock,design,bench,mutants`, the tile through placement with its floorplan and constraint gates, and `signoff --early` on both levels |
| `make model-test` | reference model against hand-worked cases and numpy vectors |
| `make lanes` | tile synthesis at one, two and three lanes |
| `make tile` | tile to GDS, LEF and timing views |
| `make top-synth top-floorplan top-place top-cts` | top stages |

Build output goes to `build/`, which can be a link to a scratch folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `models/` | simulation models of the two SRAMs, in which a write replaces the word |
| `model/` | bit-exact reference model and its test |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated FP vectors (numpy oracle, `model/gen_vectors.py`) |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
