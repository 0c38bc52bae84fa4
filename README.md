# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Routed top level](runs/wge_top_route.png)

## Status: release 1.7 not signed off

Release 1.7 is commit 2e0df07. It is a new run of every level, built in the
working checkout with `build/` empty and then judged by `make -j3 signoff`
over that build (record "Release 1.7 build"). The tile and the top give
`SIGNOFF PASS` with `--release` (the top's run made again alone, after the
target had started it beside the tile's run, which it reads), and every
project check passes except `make check-skew`, whose slew verdict fails at six tile `clk` pins (44.7 to
104.1 ps at SS against 40 ps). Release 1.7 is therefore not signed off, and
the miss stands in `signoff/pending`. Releases 1.6 (d6c6efa), 1.5
(970dd8f), 1.4 (3031bee), 1.3 (6d07cc8), 1.2 (a0ee4ab) and 1.1 (78b8b6e)
still build at their commits.

Release 1.7 fixes the command crossing: a `CMD` write that the ring answers
with 1 at the first or second `ring_clk` edge after `rst_n` falls, with the
core already in reset, now runs once the core leaves reset, where release
1.6 dropped it (Tuna-WGE interface, section 8.1, run record "CMD writes
answered as the core enters reset"). Such a write cannot be refused, since
the ring end learns of the reset only through its synchronizer while the
core enters reset within four `clk` edges. The reset bench
`tests/wge_reset_cmd_tb.sv` covers it beside the locked bench. The SRAM
enable gates, which release 1.6 added as an ECO on release 1.5's routed
top, are now in the RTL, so a scan load neither reads nor writes the store
and the line buffers (Tuna-WGE integration, section 7.1). The change was
laid out by a new run of every level, and the top's new clock tree misses
more of the clock targets than release 1.6 did, marked below.

The SRAM enable ECO (`flow/wge_top/eco.mk`, `eco/sram_shift_hold.patch`,
`signoff/wge_top_eco.toml`) and the tile clock edge trials
(`flow/wge_top/clock_trials.mk`) stay in the tree outside the build and CI.
They run at commit e3d298b, on release 1.5's and 1.6's databases.

The RTL is frozen as of commit a7c9f11. An RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Each
release, the build that made it and the closure history are given in the
Tuna-WGE release notes.

## Targets and results

The targets are listed against the results of release 1.7 in the following
table, from the release 1.7 build unless the run column names another. The
tile is release 1.3's, unchanged. SRAM paths and power rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks with `--release` | tile whole run |
| Top sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks with `--release` | top whole run |
| CMD writes as the core enters reset | every write answered 1 runs exactly once (interface, section 8.1) | pass: 16 writes at the first two ring edges after `rst_n` falls answered 1 and run once, writes from the third edge refused; fail on release 1.6's RTL | reset bench, run `edges` (run record "CMD writes answered as the core enters reset") |
| SRAM enables in scan shift | no SRAM access while `scan_en` is 1; contents kept through loads and captures under the pattern rules; no access at the edge where `scan_en` falls | pass | `make check-sram-shift check-sram-retention check-sram-boundary` (Verilator) |
| Core clock, setup at SS with OCV | slack >= 0 at 1111 ps; +10 ps for top and flat | tile +23.8 ps, top +28.6 ps, flat +28.6 ps (flat at FF +262.6 ps) | whole runs, `make check-flat` |
| Hold at every corner | slack >= 0; flat at FF +10 ps | tile +11.0 ps, top +15.2 ps at FF, flat +8.5 ps at FF (**miss**, a scan link inside the four innermost tiles) and +23.3 ps at SS | same |
| Clock skew across tiles and top | 100 ps; target 80 ps | 81.1 ps at SS (**miss** of the 80 ps target), 58.4 ps at FF | `make check-skew` |
| Tile tree: one tile's spread at SS, mean insertion at SS, tree cells at TT | 40 ps, 230 ps, 2.0 mW | 32.7 ps (worst tile, flat), 214.0 ps, 377 cells 1.71 mW | `make check-skew`, tile views, tile power report |
| Top registers with each tile's mean, spread | 40 ps at SS and FF | 61.8 ps at SS, 51.6 ps at FF (**miss**; the top's registers alone 56.7 / 51.6 ps) | `make check-skew` |
| Tile registers' mean less the top's | within 10 ps at SS and FF | +16.8 ps at SS (**miss**), -2.4 ps at FF | `make check-skew` |
| Hop pairs (edge and tile-to-tile) | the neighbour skew of the hop budgets, 80 ps at SS and 70 ps at FF (specification, section 8.1); plan 30 ps | edge 62.3 / 36.1 ps, tile-to-tile 30.1 / 24.7 ps at SS / FF (**miss** of the 30 ps: 103 of 403 edge pairs and 1 tile-to-tile pair at SS, 2 edge pairs at FF) | `make check-skew` |
| Slew at the tile `clk` pins | 40 ps at SS and FF (specification, section 8.2) | 18.7 to 104.1 ps at SS, six pins beyond 40 ps at SS (44.7 to 104.1 ps) and at FF (41.6 to 101.4 ps) (**miss**) | `make check-skew` (fails) |
| Hold buffers | tile 700, top 3,000 | tile 808 (**miss**), top 2,653 | power reports (instance names) |
| Clock cells of the top at TT | 4.0 mW | 1,004 cells, 4.04 mW (**miss**), 283 of them balancing delay cells | top power report |
| Power at TT, workload | tile 12.0 mW; top with its tiles 184 mW | tile 11.59 mW; top with its tiles 178.3 mW (estimate) | whole runs |
| Static IR drop at TT | top 2%, tile 1% (shares of the 3%) | top 1.34%, tile 0.29% | whole runs |
| Power and static IR drop at SS and FF | as above | power: tile 9.21 / 15.19 mW, top with its tiles 147.6 / 225.0 mW (estimates); drop: top 1.55% / 1.41%, tile 0.29% / 0.31% | `make -j2 power-corners` (record "Release 1.7 build") |
| Scan shift through every chain, top | shift out after the chain length | pass: 16 chains, 3,558 shift cycles | `make check-scan-top` |
| Scan shift through every chain, tile | shift out after the chain length | pass: 4 chains, 943 shift cycles | `make check-scan-tile` |
| Timing views against their databases | clock insertion within 2 ps; interfaces within 5 ps | pass at both levels, three corners; every interface within 5 ps at SS and FF | `make check-view-insertion check-model-compare` |
| Hand-off SDCs | each file alone agrees with the project SDC | all twelve within 1 ps at every interface | `make check-handoff-sdc` |
| SLVT share | at most 25% a level | 0% at both levels | `make check-slvt` |
| Floorplan: channels, pin alignment, pin edges, straps | all | pass | `make top-check` |
| Tile outline | at most 6,310 um2 | 73.008 x 86.4 um, 6,307.9 um2 | tile whole run (`goals`) |
| Top outline | at most 141,000 um2 | 490.752 x 285.12 um, 139,923 um2 | top whole run (`goals`) |
| Port skew / clock slew at the top | 55.6 ps / 60 ps | 23.3 ps / 37.3 ps | top whole run |
| Tile size | 52,000 cells | 27,707 placed cells without fill (956 of them taps) | tile `6_final` |
| Top size (own cells) | 30,000 | 18,904 at synthesis, 23,358 placed (the command's count); first estimate of both levels 327,000 (specification, section 1) | top synthesis and whole run |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Coverage | 90% lines and branches | pass | `signoff --only coverage` (in CI) |
| Bench and mutants | all pass | pass (survivors and their tests in Tuna-WGE verification, sections 4 and 5) | whole runs, CI |
| No unknown control output after reset | none | none | `make check-four-state` |

## Open work

The misses marked above stay open. Their causes are given in the run
records "Release 1.7 build", "Clock distribution of both levels for release
1.2" and "Release 1.5 build: make signoff", section 6.

- Six tile `clk` pins are driven from the ends of their row channels, 62 to
  140 um away, and see 44.7 to 104.1 ps of slew at SS against the 40 ps of
  the specification, section 8.2. `make check-skew` fails on it, so no
  release is signed off. Drivers moved across the tile made it worse, and
  the long nets on M6 left 76.4 ps on release 1.6's top. On timing copies
  of release 1.6, a repeater in every tile feeding its inner neighbour
  together with the tile's first clock buffers at its pin brought every pin
  within 27.7 ps at SS, for about 9 ps more tile insertion (estimates;
  record "Tile clock edges: trials on release 1.6's top"). That form, a
  tile RTL change with a rebuild of every level and the top's tree balanced
  again around the inner tiles, was not started.
- The new run of the top for release 1.7 gave a worse clock tree at SS than
  release 1.5's: the top's registers with the tile means spread 61.8 ps,
  the tile mean lies 16.8 ps after the top's, all `clk` registers spread
  81.1 ps, and 103 edge pairs exceed the plan's 30 ps. The north strip
  arrives early against the tiles, and the tiles of row 0, columns 1 and 2,
  late behind their slow clock edges. The top was run once, and its clock
  alignment was not tuned again.
- Flat hold at FF is +8.5 ps. The four paths under +10 ps are one scan link
  inside each of the four innermost tiles, whose `clk` pins see the slowest
  edges. The top's repair cannot reach them.
- The tile's 808 hold buffers, against 700, come mostly from scan links
  (475 at the clock stage). The top's clock cells take 4.04 mW at TT,
  against 4.0 mW.
- The tile's timing views keep `write_timing_model`'s form, and flat timing
  of both netlists judges the hop (Tuna-WGE integration, section 9).
- A `CMD` write answered 1 at the first ring edge after `rst_n` falls is
  dropped, not kept, if the ring end's synchronizer resolves a cycle late
  (interface, section 8.1). Simulation cannot show that case.
- Shift power and the four-state Icarus runs of the SRAM checks were made
  on release 1.5's and 1.6's tops, not on release 1.7's, where the SRAM
  checks ran in Verilator (two-state). Dynamic drop and current density were not run, and the
  kit's technology LEF gives no current density limit. SRAM power is an
  estimate at every corner.

## Use

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The sign-off command `signoff` is a tool that the project needs: it judges
every result, and only `SIGNOFF PASS` from it is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model test, `signoff --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on the tile, the tile through placement with its floorplan and constraint gates, and `signoff --early` on both levels (18.4 min from a clean clone at commit a7ce47c with an empty HOME, exit status 0) |
| `make model-test` | reference model against hand-worked cases and numpy vectors |
| `make lanes` | tile synthesis at one, two and three lanes |
| `make tile` | tile to GDS, LEF and timing views |
| `make top-final` | the top from synthesis to GDS: floorplan, placement and scan, clock tree and its ECO, routing, the clock alignment and the repair round on the routed database, the Vt swap, fill and extraction |
| `make handoff` | the hand-off of both levels in `build/handoff/` (list below) |
| `make -j3 signoff` | every level from the committed files, the command's whole runs with `--release` for the tile and the top (figures compared with `runs/signoff.csv`), and the project checks; it fails at the end if any run or check missed, and on release 1.7 it fails on `check-skew` alone |
| `make -j2 power-corners` | the command's power and IR checks alone at SS and FF on the routed databases, each tile counted at its own power at that corner |
| `make check-scan-tile check-scan-top check-four-state check-slvt check-skew check-flat top-check check-top-floorplan check-view-insertion check-model-compare check-abstract check-handoff-sdc check-sram-shift check-sram-retention check-sram-boundary` | the project's own checks (`CHECK_TOP` and `CHECK_RTL` name another top's build folder and RTL, `SRAM_NETLIST` the netlist of the three SRAM checks) |
| `make shift-power` | power and static drop in mode `shift` at TT for the tile and the top (about an hour) |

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
| `wge_top_ss_early.lib`, `_ff_early.lib`, `_tt_early.lib` | the top's early views, for min analysis; the top's views carry its derates, so the chip sets a cell derate of 1.0 on `wge_top` (Tuna-WGE integration, section 9) |
| `<level>.v`, `<level>.spef` | routed netlist and extracted parasitics |
| `<level>_func_ss.sdc` ... `<level>_shift_tt.sdc` | constraints of modes `func` and `shift`, one file a corner (SS, FF, TT), with the clocks' measured arrivals written in as numbers, so that they need nothing outside the hand-off (`scripts/handoff_sdc.tcl` generates them; `make check-handoff-sdc` times each beside the project SDC) |
| `<level>.pins` | pin order: pin, edge, layer, position and track |

Tuna-WGE integration gives the notes for chip integration:
outline, notch and abstract, pins, layers and supplies, IR-drop share,
clocks, port budgets, resets, scan, power, the limits of the views and every
open item.
