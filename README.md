# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Routed top level, third pass](runs/wge_top_route.png)

The design is **not signed off**. The tile is: a whole run of
`signoff run signoff/wge_tile.toml` gives `SIGNOFF PASS` (`runs/wge_tile_signoff.txt`,
figures in `runs/signoff.csv`). The top is routed to GDS and has a whole run
on record (`runs/wge_top_signoff.rst`), whose verdict is `SIGNOFF OPEN`. It
passes the function and logic groups, crossings, DRC, LVS, IR drop and
setup, and misses hold by 4.8 ps on one shift path, clock slew by 1.5 ps on
eight registers, signal slew on one `scan_en` net that crosses the tile array,
and one M5 spacing marker at a tile pin. The project's checks of flat hold,
skew across both levels and skew at the edge pairs miss as well. Each miss
stands in `signoff/pending` and in the table below.

**RTL freeze.** The RTL is frozen as of commit cbb824d (the top's scan stage
registers and regional reset copies). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Line and branch coverage run in CI.

## Targets and results

The table gives each target against its measured figure and the run that
produced it (records in `runs/`, reports under `build/signoff/`). Top figures
are from the third routed pass (RTL cbb824d, flow 60a3722); tile figures from
the tile's whole run after that RTL change. SRAM paths and power rest on the
SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks | `signoff run signoff/wge_tile.toml` (`runs/wge_tile_signoff.txt`) |
| Top sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF OPEN`: slack, clocks, electrical, routing open | `signoff run signoff/wge_top.toml --record` (`runs/wge_top_signoff.rst`) |
| Core clock, setup at SS with OCV | slack >= 0 at 1111 ps | tile +31.5 ps, top +40.1 ps, flat +20.6 ps | tile and top whole runs, `make check-flat` |
| Hold at every corner | slack >= 0 | tile +7.9 ps; top -4.8 ps at FF (one shift path), +0.3 ps at TT; flat -4.8 ps | same (missed) |
| Port skew at port registers | 5% of the period (55.6 ps) | top 49.7 ps at SS | top whole run |
| Clock slew at register pins, TT | 60 ps | top 61.5 ps on 8 pins | top whole run (missed) |
| Signal slew | 320 ps | top 526.6 ps on one `scan_en` net | top whole run (missed) |
| Clock skew, tile | 100 ps | 58.8 ps at SS, 30.7 ps at FF | `make check-skew` |
| Clock skew across tiles and top | 100 ps | 137.2 ps at SS, 68.0 ps at FF (top alone 99.1 ps) | `make check-skew` (missed) |
| Skew at the top's edge pairs (review finding R10) | 30 ps | 60.5 ps at SS, 43.3 ps at FF, 66 and 65 of 409 pairs over | `make check-skew` (missed) |
| Static IR drop (3% shared) | tile 1%, top 2% | tile 0.28%; top 1.28% VDD, 1.19% VSS | whole runs |
| Power at TT, workload | none | tile 12.41 mW; top 190.0 mW with its tiles (estimate) | whole runs |
| DRC, LVS | clean | clean at both levels (top: 300 of 1,500 windows) | whole runs |
| Routing | no violation | tile clean; top one M5 spacing marker | whole runs (missed) |
| Tile size | 52,000 cells | 28,266 placed cells (fill excluded) | `runs/wge_tile_route.rst` |
| Top size (own cells) | 30,000 | 18,872 at synthesis | top whole run |
| Tile utilization | 60% | 58.1% after the clock tree | `runs/wge_tile_place.rst` |
| Tile height / width | about 1.2 | 88.56 / 73.008 = 1.213 | same |
| SLVT share | 25% a level | 0% at both levels | `make check-slvt` |
| Channels between tiles | 10 um | 5.184 um (columns), 4.32 um (rows) | `make top-check` |
| Pins across channels on one track, pins on planned edges | all | all (78 checks) | `make top-check` |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Coverage | 90% lines and branches | top 100% / 99.6%, tile 100% / 100% | `signoff --only coverage` (in CI) |
| Bench and mutants | all pass | pass; top 29 of 30 and 19 of 20, tile 30 of 30 and 19 of 20 | `signoff --only bench,mutants` (`doc/verification.rst`) |
| Scan shift through every chain | shift out after the chain length | pass: 4 tile chains of 871, top chains 0 to 11 of 3,486 and 12 to 15 | `make check-scan-tile check-scan-top` |
| No unknown control output after reset | none | none in 980 clk and 107 ring cycles | `make check-four-state` |

## Open work

Each miss of the table stands in `signoff/pending` with its cause. The
following weaknesses were found along the way and are not mended yet.

- The tile's Liberty views are written with the SDC's 2 fF output load, so
  the top counts that load on top of its own wire.
- The clock insertion in the timing views (`min_clock_tree_path`,
  `max_clock_tree_path`) is not consistent: the tile's SS view gives 250.2 to
  323.4 ps where the tile's own run measures 303.8 to 362.6 ps, and the top's
  SS view gives a minimum above its maximum. The top's clock stage balances
  the tiles to that insertion, and the skew script reads it too.
- The `scan_en` nets to the tiles of row 0 cross the tile array with no row
  for a repeater on their way.
- The top's grid puts a VSS M5 strap end under the `scan_en` pin of
  `u_tile_r2_c0`.
- `make signoff` has not been run in full from a clean checkout. CI runs the
  model, function and early checks from a clean clone (16.5 min at commit
  bceca88).

## Use

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The sign-off command `signoff` is a tool that the project needs: it judges
every result, and only `SIGNOFF PASS` from it is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model test, `signoff --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on the tile, the tile through placement with its floorplan and constraint gates, and `signoff --early` on both levels |
| `make model-test` | reference model against hand-worked cases and numpy vectors |
| `make lanes` | tile synthesis at one, two and three lanes |
| `make tile` | tile to GDS, LEF and timing views |
| `make top-final` | top from synthesis to GDS: floorplan, placement and scan, clock tree and its ECO, routing, the repair round on the routed database, fill and extraction |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF, SDC and pin order of both levels in `build/handoff/` |
| `make signoff` | every level from the committed files, the command's whole runs and the project checks |
| `make check-scan-tile check-scan-top check-four-state check-slvt check-skew check-flat top-check` | the project's own checks |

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
