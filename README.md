# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Routed top level](runs/wge_top_route.png)

## Status: third closure build after release 1.0

The figures below come from the third closure build described in
`runs/closure_build_3.rst`: `make -j3 signoff` in a clean clone of commit
1e5d67f, started with `build/` empty and run to its end in one session
(03:11 to 05:38 UTC). Its layout equals the second closure build's
(`runs/closure_build_2.rst`); what changed are the top's timing views,
which are now written in a late and an early view a corner with the block's
derates (`runs/timing_views.rst`). Release 1.0 (commit bec3e16, tag `v1.0`,
section "Release 1.0") rests on the release build of
`runs/release_build.rst`. The design is **signed off**: the sign-off
command gives `SIGNOFF PASS` at both levels with `--release`, every project
check passes, and `make -j3 signoff` exited with status 0.

- **Tile: signed off.** The target's whole run `signoff run
  signoff/wge_tile.toml --release` gives `SIGNOFF PASS wge_tile: 28 passed`
  at the locked outline of 73.008 x 86.4 um, with the hop budgets that
  section 8.1 of the specification derives from the measured neighbour skew
  (`runs/wge_tile_closure3.txt`). Its stage figures equal release 1.0's.
- **Top: signed off.** The target's whole run `signoff run
  signoff/wge_top.toml --release` gives `SIGNOFF PASS wge_top: 30 passed`:
  setup +4.8 ps at SS, hold +8.9 ps at FF, the die and goals met, DRC clean
  on the drawn windows (`runs/wge_top_closure3.txt`).
- **Project checks: all pass.** Flat timing across both levels passes at SS
  and FF (setup +4.8 ps at SS, hold +4.0 ps at FF), and skew across both
  levels passes: 95.7 ps at SS and 89.5 ps at FF against 100 ps (110.4 ps
  at SS in release 1.0). The edge pairs keep within the neighbour skew of
  the tile's budgets (59.6 ps at SS against 90 ps). Scan shift, four-state,
  SLVT share, the floorplan checks, view insertion, the abstract and the
  comparison of the top's timing views with its own timing pass; the views
  agree with the top's own timing within 0.6 ps at every interface, at SS
  and FF.

A confirmation build at commit e1eab45 (`runs/closure_build_4.rst`:
`make -j3 signoff` in 2 h 13 min, then `make -j2 power-corners`, in a clean
clone with `build/` empty) gave the same verdicts, the same databases byte
for byte and the same figures.

`signoff/pending` is empty. The weaknesses that remain are listed under
"Open work". The RTL is frozen as of commit cbb824d; an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

## Targets and results

Figures are from the third closure build (`runs/closure_build_3.rst`),
unless the run column names another; its layout, and so every layout figure,
equals the second closure build's (`runs/closure_build_2.rst`). Release
1.0's figures are in `runs/release_build.rst` and the first closure build's
in `runs/closure_build.rst`. Sign-off figures of both levels are in
`runs/signoff.csv`, whose top rows the second closure build wrote with a
`--record` run (`runs/closure_build_2.rst`, section 3), and against which
the third closure build's whole runs compared their figures. SRAM paths and power rest on the SRAMs' typical-only
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks with `--release` | tile whole run (`runs/wge_tile_closure3.txt`) |
| Top sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks with `--release` (the earlier clean build's first run failed grid and ir on 36 unconnected supply pins, and four checks whose pending rows had gone stale, `runs/wge_top_clean_signoff.txt`) | top whole run (`runs/wge_top_closure3.txt`) |
| Core clock, setup at SS with OCV | slack >= 0 at 1111 ps | tile +29.4 ps, top +4.8 ps, flat +4.8 ps (flat at FF +280.0 ps); release 1.0: flat -20.0 ps | whole runs, `make check-flat` |
| Hold at every corner | slack >= 0 | tile +7.9 ps, top +8.9 ps at FF (+28.4 ps at SS, +18.5 ps at TT), flat +4.0 ps at FF and +28.4 ps at SS | same |
| Clock skew across tiles and top | 100 ps | 95.7 ps at SS, 89.5 ps at FF (top alone 52.2 ps at SS, one tile 61.6 ps); release 1.0: 110.4 ps at SS | `make check-skew` |
| Skew at the top's edge pairs (review finding R10) | the neighbour skew of the tile's hop budgets, 90 ps at SS and 70 ps at FF (specification, section 8.1; the plan's 30 ps was not reached) | 59.6 ps at SS (67 of 403 pairs over 30 ps), 54.5 ps at FF (47 over 30 ps) | `make check-skew` |
| Scan shift through every chain, top | shift out after the chain length | pass: 16 chains (12 of 3,486, 3 of 1,882, one of 132), 3,558 shift cycles | `make check-scan-top` |
| Timing views against their databases | clock insertion within 2 ps; interfaces within 5 ps | insertion within 0.0 ps at both levels and three corners; the top's late and early views within 0.6 ps at every interface at SS and FF (before, with `write_timing_model`'s views: output hold up to 31.7 ps and input checks up to 48.6 ps better, the reset bound 150.5 ps) | `make check-view-insertion check-model-compare`, `runs/timing_views.rst` |
| SLVT share | at most 25% a level | 0% at both levels | `make check-slvt` |
| Floorplan: channels, pin alignment, pin edges, straps | all | 79 checks pass | `make top-check` |
| Tile outline | at most 6,310 um2 | 73.008 x 86.4 um, 6,307.9 um2 | tile whole run (`goals`) |
| Top outline | at most 141,000 um2 | 490.752 x 285.12 um, 139,923 um2 | top whole run (`goals`) |
| Tile setup at SS / hold | slack >= 0 at 1111 ps | +29.4 ps / +7.9 ps | tile whole run |
| Power at TT, workload | none | tile 12.64 mW; top with its tiles 192.9 mW (estimate: SRAM views typical only) | whole runs |
| Power and static IR drop at SS and FF | IR drop: top 2%, tile 1% (shares of the 3%) | power: tile 9.995 / 16.53 mW, top with its tiles 158.5 / 243.8 mW (estimates); top drop 1.55% / 1.60% on VDD, tile 0.30% / 0.33% | `make power-corners` (`runs/power_corners.rst`) |
| Port skew / clock slew at the top | 55.6 ps / 60 ps | 24.8 ps / 50.7 ps | top whole run |
| Tile size | 52,000 cells | 28,703 placed cells without fill (956 of them taps) | tile `6_final` |
| Top size (own cells) | 30,000 | 18,872 at synthesis; 34,634 placed without fill; with the twelve tiles 379,070 placed, against the requirements' 327,000 | top synthesis and `6_final` |
| Tile height / width | about 1.2 | 86.4 / 73.008 = 1.18 | specification, section 7.1 |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Coverage | 90% lines and branches | pass | `signoff --only coverage` (in CI) |
| Bench and mutants | all pass | pass (survivors and their tests in `doc/verification.rst`) | whole runs, CI |
| Scan shift through every chain, tile | shift out after the chain length | pass: 4 chains of 871, 943 shift cycles | `make check-scan-tile` |
| No unknown control output after reset | none | none in 980 `clk` and 107 `ring_clk` cycles | `make check-four-state` |

## Open work

`signoff/pending` is empty. Weaknesses that stay, each written in the
records:

- The top's setup margin is +4.8 ps at SS (`u_fold.overwrite_reg` to
  `fold_done_reg`), and flat hold at FF +4.0 ps on a tile scan input.
- The edge pairs between the top's and the tiles' registers reach 59.6 ps at
  SS and 54.5 ps at FF: within the neighbour skew that the tile's budgets
  allow (specification, section 8.1), not within the plan's 30 ps.
- Skew across both levels is 89.5 ps at FF (95.7 ps at SS). The two
  levels' trees scale differently from SS to FF: the tile's clock buffers
  are RVT and lose about half their delay, the top's are LVT and lose about
  40%, and the top's wires keep theirs (`runs/closure_build_3.rst`,
  section 5). One threshold voltage for both trees was not tried.
- The tile's timing views keep `write_timing_model`'s form (one
  clock-to-output table for early and late, no derates in the check arcs);
  the top's flow and sign-off read them, and flat timing of both netlists
  judges the hop (`doc/integration.rst`, section 9).
- Shift power, dynamic drop and current density were not run (the kit's
  technology LEF gives no current density limit to check against); SRAM
  power is an estimate (the command reads the SRAMs' typical view at SS and FF
  too, `runs/power_corners.rst`).

## Use

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The sign-off command `signoff` is a tool that the project needs: it judges
every result, and only `SIGNOFF PASS` from it is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model test, `signoff --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on the tile, the tile through placement with its floorplan and constraint gates, and `signoff --early` on both levels (14.9 min from a clean clone at commit ae31441) |
| `make model-test` | reference model against hand-worked cases and numpy vectors |
| `make lanes` | tile synthesis at one, two and three lanes |
| `make tile` | tile to GDS, LEF and timing views |
| `make top-final` | top from synthesis to GDS: floorplan, placement and scan, clock tree and its ECO, routing, the repair round on the routed database, fill and extraction |
| `make handoff` | the hand-off of both levels in `build/handoff/` (list below) |
| `make -j3 signoff` | every level from the committed files, the command's whole runs with `--release` (figures compared with `runs/signoff.csv`), and the project checks beside the top's run; it fails at the end if any run or check missed (2 h 27 min from a clean clone at commit 1e5d67f, exit status 0) |
| `make -j2 power-corners` | the command's power and IR checks alone at SS and FF on the routed databases, each tile counted at its own power at that corner (`runs/power_corners.rst`) |
| `make check-scan-tile check-scan-top check-four-state check-slvt check-skew check-flat top-check check-view-insertion check-model-compare check-abstract` | the project's own checks |

Build output goes to `build/`, which can be a link to a scratch folder. The
flow is restartable by stage: each rule names its committed inputs through a
content stamp (`scripts/stamp.sh`), so a stage is redone when the content of
an input changes, not its date. A fresh checkout over a kept `build/` redoes
nothing that is current.

## Hand-off

`make handoff` writes, for each level, into `build/handoff/<level>/`:

| File | Contents |
|---|---|
| `<level>.gds` | layout (the top's holds the tiles' layout; the kit has no SRAM layout, so the SRAM cells are empty) |
| `<level>.lef` | abstract; the top's leaves the notch free on every layer |
| `<level>_ss.lib`, `_ff.lib`, `_tt.lib` | timing models, each written in a session with one corner loaded; the top's are its late views |
| `wge_top_ss_early.lib`, `_ff_early.lib`, `_tt_early.lib` | the top's early views, for min analysis; the top's views carry its derates, so the chip sets a cell derate of 1.0 on `wge_top` (`doc/integration.rst`, section 9) |
| `<level>.v`, `<level>.spef` | routed netlist and extracted parasitics |
| `<level>_func.sdc`, `<level>_shift.sdc` | constraints of modes `func` and `shift` |
| `<level>.pins` | pin order: pin, edge, layer, position and track |

`doc/integration.rst` gives the notes for chip integration: outline, notch
and abstract, pins, layers and supplies, IR-drop share, clocks, port budgets,
resets, scan, power, the limits of the views and every open item.

## Release 1.1

- The first signed-off release: the commit that adds this section, tag
  `v1.1`. Its databases, views and figures come from the third closure
  build, `make -j3 signoff` in a clean clone of commit 1e5d67f
  (`runs/closure_build_3.rst`); the commits after 1e5d67f change only
  records and documents, none of them a build input.
- Release runs, made by that build: `SIGNOFF PASS wge_tile: 28 passed` and
  `SIGNOFF PASS wge_top: 30 passed`, both with `--release` and with their
  figures equal to `runs/signoff.csv` (`runs/wge_tile_closure3.txt`,
  `runs/wge_top_closure3.txt`); every project check passes.
- Against release 1.0: flat timing across both levels passes (setup at SS
  -20.0 -> +4.8 ps), skew across both levels passes (110.4 -> 95.7 ps at
  SS), the tile's hop budgets follow the measured neighbour skew, the top's
  clock wires are estimated with M7's figures, and the top's timing views are
  late and early views with the block's derates, which the model comparison
  passes. The hand-off adds the top's early views.
- `make -j3 signoff` builds it all from the committed files; `make handoff`
  writes the hand-off alone.
- After the tag, commit 1727f72 gave the virtual input clock of the view
  writing (`flow/lib/model_arcs.tcl`) a period of 1 ps, which removes 1,001
  timer warnings from each view's log; the views written with it from the
  third closure build's databases at SS, FF and TT are byte for byte equal
  to the released ones.

## Release 1.0

- Commit: bec3e16, tag `v1.0`. Its databases, views and figures come from
  `make -j2 signoff` in a clean clone of commit 21e935e
  (`runs/release_build.rst`); the commits between the two change only
  records and documents, none of them a build input.
- After the release, the top's scan stitching changed (each chain's two ends
  first take the flops nearest to their pins, for the flat setup miss on
  chain 13) and the tile's hop budgets were derived again from the measured
  neighbour skew (specification, section 8.1). The closure build
  (`runs/closure_build.rst`) puts both on record from a clean checkout of
  commit e8099fe. The top's flow then took M7's figures for its clock wire
  estimates, and the second closure build (`runs/closure_build_2.rst`, a
  clean checkout of commit 154674d) puts that on record. The top's timing
  views were then written again as late and early views with the block's
  derates (`runs/timing_views.rst`), and the third closure build
  (`runs/closure_build_3.rst`, a clean checkout of commit 1e5d67f) puts the
  whole design on record with every run and check passing; the status and
  the table above take its figures, and `make` at the current commit builds
  it.
- `make -j3 signoff` builds both levels to GDS, writes the hand-off, runs the
  sign-off command on each level with `--release` and, beside the top's
  run, the project checks; `make handoff` writes the hand-off alone.
- Release runs: `SIGNOFF PASS wge_tile: 28 passed` and `SIGNOFF PASS wge_top:
  30 passed`, each with its figures equal to `runs/signoff.csv` as it stood
  at the release (`runs/wge_tile_release.txt`, `runs/wge_top_release.txt`).
  At release 1.0 some project checks stayed open, so release 1.0 was not
  signed off; the third closure build, after it, is (section "Status").

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `models/` | simulation models of the two SRAMs, in which a write replaces the word |
| `model/` | bit-exact reference model and its test |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated FP vectors (numpy oracle, `model/gen_vectors.py`) and the four-state bench |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks, the pin order and the content stamps |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
