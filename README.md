# Tuna-WGE

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. For one input channel it streams an activation plane and twelve gradient
planes and forms the 108 weight gradients of a 3x3, stride-1 convolution in
bit-exact BF16 x BF16 to FP32 arithmetic, then folds them into a gradient store
of 14 input channels that is read out over a 64-bit stream. It is a
hierarchical hard macro on ASAP7 at 900 MHz: twelve identical hardened tiles
(`wge_tile`, three lanes each) in an L-shaped top (`wge_top`) with five SRAMs.

![Routed top level](runs/wge_top_route.png)

## Status: release 1.8 not signed off

Release 1.8 is release 1.6 with one more functional ECO on the same routed
top: the command crossing keeps a `CMD` write answered 1 as the core enters
reset, and drops it on a ring reset (Tuna-WGE interface, sections 8.1 and
8.2). The top is release 1.5's routed database, which `make` rebuilds byte
for byte from the frozen RTL in `rtl/`. The ECO adds the SRAM enable gates
of release 1.6 and the new ring end of the command crossing, and reroutes
only the nets that it changes, so the clock tree and every other wire are
release 1.5's, and the clock figures are those of release 1.6. The tile is
release 1.3's, unchanged.

Release 1.8 is not signed off. `make check-skew` fails on the slew at six
tile `clk` pins (43.4 to 98.4 ps at SS against 40 ps), the miss that
release 1.6 carried and that stands in `signoff/pending` with this best
figure. Everything else passes in the sign-off run, `make -j4 signoff` in a
clean clone of commit 4566bb6 with `build/` empty (run record "Release 1.8
build", section 6; 04:49 to 09:29 UTC on 2026-12-27, 279.8 min): `SIGNOFF
PASS` with `--release` for the tile (28 checks), release 1.5's top (30
checks) and the ECO's top (31 checks), and every project check but
`check-skew`, so `make` exits with status 2 on that check alone. The run's
databases equal the working build's byte for byte. Release 1.8 is commit
4566bb6; the commits after it change only documents and run records.

The ECO's RTL is `rtl/` with the patches `eco/sram_shift_hold.patch` and
`eco/command_crossing.patch` applied in that order, which `make` writes to
`build/wge_top_eco/rtl/`. The command crossing's change is the fix of
release 1.7, laid out there by a new run of the top whose clock tree missed
more targets than release 1.6's, and the mend of its ring reset case (run
records "CMD writes answered as the core enters reset" and "CMD writes
answered as the ring enters reset"). A command kept through a core reset now
reaches the request toggle only at the ring end's first edge out of reset,
so a ring reset of 30 ns or more, alone or with `rst_n`, never starts it
twice, whichever synchronizer sees the reset first. The reset bench
`tests/wge_reset_cmd_tb.sv` covers both cases beside the locked bench.

Release 1.7's build, the new run of every level (commit 2e0df07), is no
longer made. The tile clock edge trials (`flow/wge_top/clock_trials.mk`)
stay in the tree outside the build and CI, and run at commit e3d298b.

The RTL in `rtl/` is frozen as release 1.5's, and a change reaches the
layout as an ECO patch in `eco/`. An RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Each
release, the build that made it and the closure history are given in the
Tuna-WGE release notes.

## Targets and results

The targets are listed against the results of release 1.8 in the following
table, from the release 1.8 sign-off run (run record "Release 1.8 build",
section 6) unless the run column names another. The
top's figures are those of the ECO's top, which the hand-off and the project
checks take. SRAM paths and power rest on the SRAMs' typical-only views and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off (every check) | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks with `--release` | tile whole run |
| Top sign-off (every check), release 1.5's top and the ECO's | `SIGNOFF PASS` | release 1.5's top: `SIGNOFF PASS`, 30 checks with `--release`; the ECO's top: `SIGNOFF PASS`, 31 checks with `--release` | top and ECO whole runs |
| ECO against release 1.5's routed top | `[frozen]` ports, pins, pin order, outline, clock tree, placement (the three new flops and the two removed gates listed); at most 24 cells added, none moved, at most 43 nets rerouted; top timing at least release 1.5's less 2 ps | pass: 24 cells added, 0 moved, 2 removed, 43 nets rerouted; top setup +30.7 ps (at least +28.9), hold +15.5 ps (+13.5); flat setup +30.7 ps, flat hold at FF +8.7 ps, as release 1.6 | ECO whole run (`frozen`, `goals`), `make check-flat` |
| Equivalence of the ECO's top with the patched RTL | every register and output | 5,805 of 5,805 registers, 113 of 113 outputs, with `scan_en` at 0 | ECO whole run (`equiv`) |
| CMD writes as the core enters reset | every write answered 1 runs exactly once (interface, section 8.1) | pass: 16 writes at the first two ring edges after `rst_n` falls answered 1 and run once, writes from the third edge refused | reset bench, run `edges` |
| CMD writes as the ring enters reset | dropped, or run once where the core takes it first; never twice (interface, section 8.2) | pass: `ring_short` 220 of 220 dropped (resets of 30 to 40 ns, five phases, alone and with `rst_n`); `ring_skew` 183 dropped and 37 run once, none twice, with either ring-side synchronizer a cycle late; the request toggle stays 0 in every ring end reset; release 1.7's RTL fails both runs (63 and 22 double starts) | reset bench, runs `ring_short`, `ring_skew` (run record "CMD writes answered as the ring enters reset") |
| SRAM enables in scan shift | no SRAM access while `scan_en` is 1; contents kept through loads and captures under the pattern rules; no access at the edge where `scan_en` falls | pass on the ECO's netlist: 3,550 shift edges with `ce_in` low; 54 words kept through 3 loads, 2 captures and a reset; no access at 52 watched edges from the last shift edge until the core leaves reset | `make check-sram-shift check-sram-retention check-sram-boundary` (Verilator) |
| Core clock, setup at SS with OCV | slack >= 0 at 1111 ps; +10 ps for top and flat | tile +23.8 ps, top +30.7 ps, flat +30.7 ps (flat at FF +283.9 ps) | whole runs, `make check-flat` |
| Hold at every corner | slack >= 0; flat at FF +10 ps | tile +11.0 ps, top +15.5 ps at FF, flat +8.7 ps at FF (**miss**, a scan link inside the four innermost tiles) and +25.7 ps at SS | same |
| Clock skew across tiles and top | 100 ps; target 80 ps | 73.4 ps at SS, 61.3 ps at FF | `make check-skew` |
| Tile tree: one tile's spread at SS, mean insertion at SS, tree cells at TT | 40 ps, 230 ps, 2.0 mW | 32.7 ps (worst tile, flat), 214.0 ps, 377 cells 1.71 mW | `make check-skew`, tile views, tile power report |
| Top registers with each tile's mean, spread | 40 ps at SS and FF | 54.1 ps at SS, 56.3 ps at FF (**miss**; the top's registers alone 48.6 / 56.3 ps) | `make check-skew` |
| Tile registers' mean less the top's | within 10 ps at SS and FF | +9.2 ps at SS, -9.2 ps at FF | `make check-skew` |
| Hop pairs (edge and tile-to-tile) | the neighbour skew of the hop budgets, 80 ps at SS and 70 ps at FF (specification, section 8.1); plan 30 ps | edge 43.1 / 35.1 ps, tile-to-tile 20.4 / 23.0 ps at SS / FF (**miss** of the 30 ps: 46 of 403 edge pairs at SS, 2 at FF, both reset hops) | `make check-skew` |
| Slew at the tile `clk` pins | 40 ps at SS and FF (specification, section 8.2) | 18.7 to 98.4 ps at SS, 14.5 to 96.0 ps at FF, six pins beyond 40 ps (43.4 to 98.4 ps at SS, 40.2 to 96.0 ps at FF) (**miss**) | `make check-skew` (fails) |
| Hold buffers | tile 700, top 3,000 | tile 808 (**miss**), top 2,883 | power reports (instance names), release 1.5 |
| Clock cells of the top at TT | 4.0 mW | 994 cells, 3.98 mW, 286 of them balancing delay cells; the ECO adds three `ring_clk` sinks and no clock cell | top power report, release 1.5 |
| Power at TT, workload | tile 12.0 mW; top with its tiles 184 mW | tile 11.59 mW; top with its tiles 178.3 mW (estimate) | whole runs |
| Static IR drop at TT | top 2%, tile 1% (shares of the 3%) | top 1.52%, tile 0.29% | whole runs |
| Power and static IR drop at SS and FF | as above | power: tile 9.21 / 15.19 mW, top with its tiles 147.5 / 224.9 mW (estimates); top drop 1.55% / 1.63%, tile 0.29% / 0.31%, on release 1.6's ECO top, not run on release 1.8 | `make -j2 power-corners-eco` (run record "SRAM enable ECO on release 1.5's routed top", section 8) |
| Scan shift through every chain, top | shift out after the chain length | pass: 16 chains, 3,558 shift cycles, chain 15 of 135 flops | `make check-scan-top` |
| Scan shift through every chain, tile | shift out after the chain length | pass: 4 chains, 943 shift cycles | `make check-scan-tile` |
| Timing views against their databases | clock insertion within 2 ps; interfaces within 5 ps | pass at both levels, three corners; every interface within 5 ps at SS and FF | `make check-view-insertion check-model-compare` |
| Hand-off SDCs | each file alone agrees with the project SDC | all twelve within 1 ps at every interface | `make check-handoff-sdc` |
| SLVT share | at most 25% a level | 0% at both levels | `make check-slvt` |
| Floorplan: channels, pin alignment, pin edges, straps | all | pass: 79 checks on the ECO's top | `make top-check` |
| Tile outline | at most 6,310 um2 | 73.008 x 86.4 um, 6,307.9 um2 | tile whole run (`goals`) |
| Top outline | at most 141,000 um2 | 490.752 x 285.12 um, 139,923 um2 | top whole run (`goals`) |
| Port skew / clock slew at the top | 55.6 ps / 60 ps | 28.3 ps / 36.8 ps | ECO whole run |
| Tile size | 52,000 cells | 27,707 placed cells without fill (956 of them taps) | tile `6_final` |
| Top size (own cells) | 30,000 | 18,872 at synthesis (18,713 for the patched RTL); 30,837 placed without fill; first estimate of both levels 327,000 (specification, section 1) | top synthesis and `6_final` |
| Pass time, 56 x 56 | 3,291 cycles | 3,281 cycles | bench `+test=workload` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches by the locked bench alone | ECO whole run, CI |
| Bench and mutants | all pass | pass in the ECO's whole run with `--release` (locked bench), with three survivors: 12 and 106 of Tuna-WGE verification, section 4, and 93 in the command crossing, which the locked bench cannot reach and the reset bench catches in CI (section 4) | whole runs, CI |
| Reset bench with its probes | `edges`, `ring_short`, `ring_skew` pass on the patched RTL | pass: 26 `edges` cases, 220 `ring_short` dropped, `ring_skew` 183 dropped and 37 run once, no request toggle fault; fails on release 1.7's RTL (88, 283 and 242 errors) | `make check-reset-bench` |
| No unknown control output after reset | none | none (four-state Icarus run on the patched RTL) | `make check-four-state` |

## Open work

The misses marked above stay open. Their causes are given in the run
records "Clock distribution of both levels for release 1.2", "Release 1.5
build: make signoff", section 6, and "Tile clock edges: trials on release
1.6's top".

- Six tile `clk` pins are driven from the ends of their row channels, 63 to
  141 um away, and see 43.4 to 98.4 ps of slew at SS against the 40 ps of
  the specification, section 8.2. `make check-skew` fails on it, so no
  release is signed off. Drivers moved across the tile made it worse, and
  the long nets on M6 left 76.4 ps. On timing copies of release 1.6, a
  repeater in every tile feeding its inner neighbour together with the
  tile's first clock buffers at its pin brought every pin within 27.7 ps at
  SS, for about 9 ps more tile insertion (estimates). That form, a tile RTL
  change with a rebuild of every level and the top's tree balanced again
  around the inner tiles, was not started.
- The top's registers with each tile's mean spread 54.1 ps at SS. The north
  strip is wire-heavy and scales apart from the other regions between SS
  and FF, and the inner tiles take their clock late. Splitting the strip
  into bands with stops of their own was not tried. The hop pairs reach
  43.1 ps at SS against the plan's 30 ps.
- Flat hold at FF is +8.7 ps. The four worst paths are one scan link inside
  each of the four innermost tiles, whose `clk` pins see the slowest edges,
  and the top's repair cannot reach them.
- The tile's 808 hold buffers, against 700, come mostly from scan links
  (475 at the clock stage).
- The tile's timing views keep `write_timing_model`'s form, and flat timing
  of both netlists judges the hop (Tuna-WGE integration, section 9).
- A `CMD` write answered 1 at the first ring edge after `rst_n` falls is
  dropped, not kept, if the ring end's synchronizer resolves a cycle late
  (interface, section 8.1). A write answered 1 at the first or second ring
  edge after `ring_rst_n` falls runs once instead of being dropped if the
  fall lies within about two `clk` cycles of its edge (interface, section
  8.2). The reset bench forces ring-side synchronizer skew but not the
  core side's.
- Shift power, the power and drop corners at SS and FF and the four-state
  Icarus runs of the SRAM checks were made on release 1.6's top, not on
  release 1.8's; the ECO adds only `ring_clk` cells in the command
  crossing. Dynamic drop and current density were not run, and the kit's
  technology LEF gives no current density limit. SRAM power is an estimate
  at every corner.

## Use

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The sign-off command `signoff` is a tool that the project needs: it judges
every result, and only `SIGNOFF PASS` from it is signed off.

| Command | Result |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model test, `signoff --only lock,design,bench` on release 1.5's top, `lock,design,bench,coverage,mutants` on the ECO's configuration (the patched copy of the RTL, with the reset bench and the SRAM hold bench), `lock,design,bench,coverage` on the tile, the tile through placement with its floorplan and constraint gates, and `signoff --early` on both levels (21.1 min from a clean clone of commit a68536a with an empty HOME, exit status 0) |
| `make model-test` | reference model against hand-worked cases and numpy vectors |
| `make lanes` | tile synthesis at one, two and three lanes |
| `make tile` | tile to GDS, LEF and timing views |
| `make top-final` | release 1.5's top from synthesis to GDS: floorplan, placement and scan, clock tree and its ECO, routing, the clock alignment and the repair round on the routed database, the Vt swap, fill and extraction |
| `make eco-final` | the ECO on release 1.5's final top, into `build/wge_top_eco/`: the patched RTL and its synthesis, the SRAM enable gates beside the SRAM pins and the command crossing's new cells beside its request flop (`flow/wge_top/eco_edit.tcl`), the changed nets routed with every other wire held, fill, extraction and GDS |
| `make handoff` | the hand-off of both levels in `build/handoff/` (list below); the top's comes from the ECO's database |
| `make -j4 signoff` | every level from the committed files, release 1.5's top and then the ECO on it, the command's whole runs with `--release` for the tile, release 1.5's top and the ECO's top (figures compared with `runs/signoff.csv`), and the project checks on the ECO's top, in make's free job slots beside the whole runs; it fails at the end if any run or check missed, and on release 1.8 it fails on `check-skew` alone (279.8 min from a clean clone, with `build/` empty) |
| `make -j2 power-corners` | the command's power and IR checks alone at SS and FF on the routed databases, each tile counted at its own power at that corner (`power-corners-eco` on the ECO's top) |
| `make check-scan-tile check-scan-top check-reset-bench check-four-state check-slvt check-skew check-flat top-check check-top-floorplan check-view-insertion check-model-compare check-abstract check-handoff-sdc check-sram-shift check-sram-retention check-sram-boundary` | the project's own checks, on the ECO's top and RTL (`CHECK_TOP=build/wge_top` and `CHECK_RTL=rtl` give release 1.5's; `SRAM_NETLIST` names the netlist of the three SRAM checks) |
| `make shift-power` | power and static drop in mode `shift` at TT for the tile, release 1.5's top and the ECO's top (about an hour) |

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
