# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Routed top level](runs/wge_top_route.png)

## Status: release 1.6 not signed off

Release 1.6 is commit d6c6efa. It was built by `make -j3 signoff` in a
clean clone of that commit with `build/` empty (record "Release 1.6 build:
make signoff"), which gave `SIGNOFF PASS` with `--release` for the tile,
for release 1.5's top and for the ECO's top, passed every project check on
the ECO's top and exited with status 0 (3 h 4 min). `make check-skew` has
since gained a verdict on the slew at every tile `clk` pin, and it fails on
release 1.6 at six pins (43.4 to 98.4 ps at SS against 40 ps), so release
1.6 is not signed off. The miss stands in `signoff/pending`. Releases 1.5 (970dd8f),
1.4 (3031bee), 1.3 (6d07cc8), 1.2 (a0ee4ab) and 1.1 (78b8b6e) still build
at their commits, and `make` still rebuilds release 1.5's databases byte
for byte before the ECO.

Release 1.6 is release 1.5 with one functional ECO on its routed top: an
AND gate in front of each SRAM's chip enable holds it low while `scan_en`
is 1, so a scan load no longer reads or writes the store and the line
buffers (run record "SRAM enable ECO on release 1.5's routed top"). The ECO
adds ten cells, moves none and reroutes 19 nets, with every other net's
wiring unchanged. A scan test that must keep the memories holds the five
enable flops at 0 in every load, captures with one pulse and ends with a
load that leaves the resets asserted (Tuna-WGE integration, section 7.1).
The release misses four clock targets and the specification's slew limit
at six tile clock pins, as release 1.5 did, marked below.

The plan for release 1.7, the six long tile clock nets rerouted on M6 as a
clock ECO, was judged by trials on release 1.6's top and stopped there: it
leaves 76.4 ps at the worst pin. Of the changes at the tile, judged on
timing copies, only a clock repeater in every tile feeding its inner
neighbour together with the tile's first clock buffers at its pin came
within 40 ps. That is a tile change with a rebuild of every level, not
started, so release 1.6 stays the release (run record "Tile clock edges:
trials on release 1.6's top").

The RTL is frozen as of commit cbb824d. An RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Each
release, the build that made it and the closure history are given in the
Tuna-WGE release notes.

## Targets and results

The targets are listed against the results of release 1.6 in the following
table, from the release 1.6 build unless the run column names another. The
top's figures are those of the ECO's top, which the hand-off and the project
checks take. SRAM paths and power rest on the SRAMs' typical-only views and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks with `--release` | tile whole run |
| Top sign-off (every check), release 1.5's top and the ECO's | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks each with `--release` | top and ECO whole runs |
| ECO against release 1.5's routed top | `[frozen]` ports, pins, pin order, outline, clock tree, placement; at most 10 cells added, none moved, at most 19 nets rerouted; top and flat timing at least release 1.5's less 2 ps | pass: 10 cells added, 0 moved, 0 removed, 19 nets rerouted; top setup +30.7 ps (at least +28.9), hold +15.5 ps (+13.5), flat setup +30.7 ps (+28.9), flat hold at FF +8.7 ps (+6.7) | ECO whole run (`frozen`, `goals`), `make check-flat` |
| SRAM enables in scan shift | no SRAM access while `scan_en` is 1; contents kept through loads and captures under the pattern rules; no access at the edge where `scan_en` falls | pass on the ECO's netlist, fail on release 1.5's (run record of the ECO, section 6) | `make check-sram-shift check-sram-retention check-sram-boundary` |
| Core clock, setup at SS with OCV | slack >= 0 at 1111 ps; +10 ps for top and flat | tile +23.8 ps, top +30.7 ps, flat +30.7 ps (flat at FF +283.9 ps) | whole runs, `make check-flat` |
| Hold at every corner | slack >= 0; flat at FF +10 ps | tile +11.0 ps, top +15.5 ps (at FF, `u_grad_entry.entry_data[104]_reg` to `u_grad_entry.skew[2].u_data.stage[0].value[8]_reg`), flat +8.7 ps at FF (**miss**, a scan link inside the four innermost tiles; every top path +10.96 ps or more) and +25.7 ps at SS | same |
| Clock skew across tiles and top | 100 ps; target 80 ps | 73.4 ps at SS, 61.3 ps at FF | `make check-skew` |
| Tile tree: one tile's spread at SS, mean insertion at SS, tree cells at TT | 40 ps, 230 ps, 2.0 mW | 32.7 ps (worst tile, flat), 214.0 ps, 377 cells 1.71 mW | `make check-skew`, tile views, tile power report |
| Top registers with each tile's mean, spread | 40 ps at SS and FF | 54.1 ps at SS, 56.3 ps at FF (**miss**; the top's registers alone 48.6 / 56.3 ps) | `make check-skew` |
| Tile registers' mean less the top's | within 10 ps at SS and FF | +9.2 ps at SS, -9.2 ps at FF | `make check-skew` |
| Hop pairs (edge and tile-to-tile) | the neighbour skew of the hop budgets, 80 ps at SS and 70 ps at FF (specification, section 8.1); plan 30 ps | edge 43.1 / 35.1 ps, tile-to-tile 20.4 / 23.0 ps at SS / FF (**miss** of the 30 ps: 46 of 403 edge pairs at SS, 2 at FF, both reset hops) | `make check-skew` |
| Slew at the tile `clk` pins | 40 ps at SS and FF (specification, section 8.2) | 18.7 to 98.4 ps at SS, 14.5 to 96.0 ps at FF, six pins beyond 40 ps (**miss**; at the pin itself on the tile's view 91.2 ps at SS) | `make check-skew` (fails), `make clock-trials` |
| Hold buffers | tile 700, top 3,000 | tile 808 (**miss**), top 2,883 | power reports (instance names) |
| Clock cells of the top at TT | 4.0 mW | 994 cells, 3.98 mW, 286 of them balancing delay cells | top power report |
| Power at TT, workload | tile 12.0 mW; top with its tiles 184 mW | tile 11.59 mW; top with its tiles 178.3 mW (estimate) | whole runs |
| Power and static IR drop at SS and FF | IR drop: top 2%, tile 1% (shares of the 3%) | power: tile 9.21 / 15.19 mW, top with its tiles 147.5 / 224.9 mW (estimates); top drop 1.55% / 1.63% on the worse rail, tile 0.29% / 0.31% | the command's power and IR checks at SS and FF on release 1.5's databases (record "Release 1.5 build: make signoff", section 5) and on the ECO's top, which gave the same figures (`make -j2 power-corners-eco`, run record of the ECO, section 8) |
| Scan shift through every chain, top | shift out after the chain length | pass: 16 chains, 3,558 shift cycles | `make check-scan-top` |
| Scan shift through every chain, tile | shift out after the chain length | pass: 4 chains, 943 shift cycles | `make check-scan-tile` |
| Timing views against their databases | clock insertion within 2 ps; interfaces within 5 ps | pass at both levels, three corners; every interface within 5 ps at SS and FF | `make check-view-insertion check-model-compare` |
| Hand-off SDCs | each file alone agrees with the project SDC | all twelve within 1 ps at every interface | `make check-handoff-sdc` |
| SLVT share | at most 25% a level | 0% at both levels | `make check-slvt` |
| Floorplan: channels, pin alignment, pin edges, straps | all | pass | `make top-check` |
| Tile outline | at most 6,310 um2 | 73.008 x 86.4 um, 6,307.9 um2 | tile whole run (`goals`) |
| Top outline | at most 141,000 um2 | 490.752 x 285.12 um, 139,923 um2 | top whole run (`goals`) |
| Port skew / clock slew at the top | 55.6 ps / 60 ps | 28.3 ps / 36.8 ps | top whole run |
| Tile size | 52,000 cells | 27,707 placed cells without fill (956 of them taps) | tile `6_final` |
| Top size (own cells) | 30,000 | 18,872 at synthesis (18,800 for the patched RTL); 30,808 placed without fill; with the twelve tiles 363,292 placed, against the first estimate of 327,000 (specification, section 1) | top synthesis and `6_final` |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Coverage | 90% lines and branches | pass | `signoff --only coverage` (in CI) |
| Bench and mutants | all pass | pass (survivors and their tests in Tuna-WGE verification, sections 4 and 5) | whole runs, CI |
| No unknown control output after reset | none | none | `make check-four-state` |

## Open work

The misses marked above stay open, with their causes in the run record
"Clock distribution of both levels for release 1.2" and the record "Release
1.5 build: make signoff", section 6:

- The top's registers with each tile's mean spread 54.1 ps at SS. The north
  strip is wire-heavy and scales apart from the other regions between SS
  and FF, and the inner tiles take their clock late (next item). Splitting
  the strip into bands with stops of their own was not tried.
- Six tile `clk` pins are driven from the ends of their row channels, 63 to
  141 um away, and see 43.4 to 98.4 ps of slew at SS against the 40 ps of
  the specification, section 8.2; their tiles' mean insertion is 7 to 17 ps
  longer than the south row's. `make check-skew` fails on it. Drivers moved
  across the tile from their pins made it worse (run record, section 13).
  The long nets on M6 with their neighbours kept away left 76.4 ps, since
  141 um of M6 and the tile's 7.6 fF pin load already give about 26 ps of
  Elmore delay. Of the changes at the tile, judged on timing copies, a
  repeater at each outer tile's pin feeding its inner neighbour gave 44.3
  ps at SS, also when it stands inside every tile and the slew is read at
  the pin. With the tile's first clock buffers moved to its pin as well,
  every pin came within 27.7 ps at SS, for about 9 ps more tile insertion
  (estimates; record "Tile clock edges: trials on release 1.6's top"). That
  form, a tile RTL change with a rebuild of every level and the top's tree
  balanced again around the inner tiles, was not started.
- Flat hold at FF is +8.7 ps. Release 1.5 repairs the top to an 18 ps
  margin, which covers the reroute after the repair, and every top path has
  +10.96 ps or more. The four worst paths are one scan link inside each of
  the four innermost tiles, the tiles whose `clk` pins see the slowest edge
  (run record, section 15.2). The top's repair cannot reach them.
- The hop pairs reach 43.1 ps at SS and 35.1 ps at FF, while the hop
  budgets still assume 80 / 70 ps (specification, section 8.1). A figure of
  60 / 50 ps derived from them was tried on the tile's clock stage and gave
  more hold buffers (794 against 768), so the budgets were kept (run
  record, section 15.1). The tile's 808 hold buffers, against 700, come
  mostly from scan links (475 at the clock stage). The figure is also taken
  by magnitude, though hold at a tile input needs only the capture-late
  side.
- The tile's timing views keep `write_timing_model`'s form, and flat timing
  of both netlists judges the hop (Tuna-WGE integration, section 9).
- Shift power at TT was measured with a gate-level shift run of the
  project's own, since the command's power check takes only a run of the
  locked bench (run record of the ECO, section 7): 41.49 mW for the top
  with its tiles on release 1.5 and on the ECO, an estimate, because the
  SRAM views charge every clock edge alike, so the accesses that the ECO
  removes do not show. The gate-level SRAM checks run in Verilator, which
  is two-state, under `make signoff`. All three also passed four-state in
  Icarus on the ECO's netlist (`SRAM_SIMULATOR=icarus`, 0.6 to 3.3 h each),
  and shift and boundary failed there on release 1.5's (run record of the
  ECO, section 6).
- Dynamic drop and current density were not run, and the kit's
  technology LEF gives no current density limit. SRAM power is an estimate
  at every corner.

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
| `make top-final` | the top from synthesis to GDS: floorplan, placement and scan, clock tree and its ECO, routing, the clock alignment and the repair round on the routed database, the Vt swap, fill and extraction |
| `make handoff` | the hand-off of both levels in `build/handoff/` (list below) |
| `make -j3 signoff` | every level from the committed files, release 1.5's top and then the ECO on it, the command's whole runs with `--release` for the tile, release 1.5's top and the ECO's top (figures compared with `runs/signoff.csv`), and the project checks on the ECO's top; it fails at the end if any run or check missed (3 h 4 min from a clean clone at commit d6c6efa, exit status 0; `check-skew` has since gained the slew verdict, which fails on release 1.6's top, so the target now fails at its end, which was not run again) |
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
