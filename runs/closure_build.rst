.. ===========================================================================
.. closure_build.rst  Closure build: make signoff from a clean checkout
.. ===========================================================================

Closure build: make signoff
===========================

1 Run
-----

``make -j2 signoff`` was started at 17:57 UTC in a fresh clone of commit
e8099fe, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder. Beside release
1.0 the commit carries two changes:

* The top's scan stitch lets each chain end first take the flop nearest to
  its own pin (commit 4e8291e), for the flat setup miss on the first link of
  chain 13 (``runs/release_build.rst``, section 6).
* The tile's hop budgets are derived from the neighbour skew measured on the
  release build, corner by corner (commit e8099fe; specification, section
  8.1): input ``-min`` of -70 ps at SS and TT and -50 ps at FF. The flow's
  session, which names no corner, takes the FF figure, so its constraints
  are those of release 1.0. Shift mode takes the same hold budgets (it had
  -10 ps). ``make check-skew`` holds the edge pairs to 90 ps at SS and 70 ps
  at FF.

A first start of the same target at 17:41, on commit 4e8291e, was stopped
at 17:55 during the tile's detailed route to take in the second change; its
folder was emptied. From 17:57 the target ran without a stop. Each physical
stage runs at eight threads; the tile's whole run took four cores beside
the top's stages, and the top's whole run eight.

2 Stages
--------

Setup at SS and hold at FF, in ps, from the flow's own reports (placement
estimates up to ``4_eco``, global-route estimates at ``5_1_grt``, the
extracted routed wires from ``5_eco`` on). Cells exclude fill and include
the taps; the end time is that of the stage's database.

=========  ================  ===========  ======  ======  ======
Level      Stage             End (UTC)    Setup   Hold    Cells
=========  ================  ===========  ======  ======  ======
wge_tile   2_floorplan       17:58
wge_tile   3_place           18:02        +16.8   -49.6   26,490
wge_tile   4_cts, 4_eco      18:06        +21.2   +9.9    28,661
wge_tile   5_1_grt           18:09        +0.8    +10.0   28,703
wge_tile   5_route, 6_final  18:40        +27.4   +7.9    28,703
wge_tile   views             18:45
wge_top    2_floorplan       18:45
wge_top    3_place           18:51        +4.5    -48.6   26,778
wge_top    4_cts             18:57        -77.5   +9.7    33,408
wge_top    4_eco             18:59        -74.5   -20.5   33,409
wge_top    5_1_grt           19:02        -1.7    +10.0   33,714
wge_top    5_route           19:55        +35.0   -25.4   33,714
wge_top    5_eco             20:51        +21.6   +9.2    34,494
wge_top    6_final, GDS      21:00        +21.6   +9.2    34,477
wge_top    views, pins       21:01
=========  ================  ===========  ======  ======  ======

The top's ``5_route`` line is read with the extracted wires at the start of
the repair round. The tile's databases, netlist, DEF and views are equal
byte for byte to those of the release build: the flow's constraints did not
change. The top's placement gives the figure that the stitch trial gave on
the release build's floorplan (+4.5 ps); from global routing on the new
chains keep the long scan links out of the worst paths (-1.7 ps at
``5_1_grt`` against -92.9 ps in the release build, +21.6 ps at the end
against +15.6 ps).

3 Whole runs with --release
---------------------------

The tile's run (four cores, beside the top's stages) gave ``SIGNOFF PASS
wge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults``, with the new hop budgets: ``lock``, ``goals`` and
``record`` among the passes, so its figures equal ``runs/signoff.csv``
(setup +29.4 ps at SS, hold +7.9 ps at FF). Verdict lines:
``runs/wge_tile_closure.txt``.

The top's run (eight cores, 21:01 to 22:04) gave ``SIGNOFF PASS wge_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with ``lock``,
``goals`` (2 of 2) and ``record`` (17 of 17 against ``runs/signoff.csv``)
among them. Figures from its ``report.json``, beside the release build's:

==================================  ========================  ========================
Figure                              release build             closure build
==================================  ========================  ========================
setup, SS, modes func and shift     +11.2 ps and +258.2 ps    +21.6 ps and +199.9 ps
hold, FF / SS / TT                  +6.1 / +11.8 / +12.4 ps   +9.2 / +15.8 / +11.1 ps
clock skew of the top's registers   82.3 ps                   89.7 ps
port skew / clock slew              47.8 ps / 41.1 ps         43.0 ps / 42.5 ps
power at TT on the workload         192.9 mW (estimate)       192.8 mW (estimate: the
                                                              SRAMs' views are typical
                                                              only)
static IR drop                      1.41%                     1.42%
die                                 139,923 um2               139,923 um2
router violations / DRC             0 / 0 on 290 of 1,450     0 / 0 on 290 of 1,450
                                    windows                   windows
mutants                             96.7%, control 95.0%      96.7%, control 95.0%
==================================  ========================  ========================

Verdict lines: ``runs/wge_top_closure.txt``. ``runs/signoff.csv`` was not
written again (a run with ``--record`` writes it), so the release build's
figures stay on record.

4 Project checks
----------------

The target then ran ``make -k`` over the project checks from about 22:05.
The machine was shut down at about 23:00, with the four-state check's
compile still running, so the target did not end and left no exit status
for the checks; its build folder went with the machine. The table gives
what had ended by then. The flat checks had also been run by hand on the
same databases as soon as the top's ``6_final`` existed (``make check-flat
check-skew`` with its own ``CHECKS`` folder, 21:05 to 21:36); the flat
timing figures are from that run.

=============================  ============  ==============================================
Check                          Verdict       Figures
=============================  ============  ==============================================
``make check-scan-tile``       pass          4 chains of 871, 943 shift cycles
``make check-scan-top``        pass          16 chains, 3,558 shift cycles
``make check-four-state``      not ended     the compile was running at the shutdown
``make check-slvt``            pass          every level at most 25% (0% SLVT)
``make check-skew``            fail          SS: 117.0 ps over all 47,478 ``clk``
                                             registers; edge pairs worst 77.3 ps against
                                             90 ps. FF: 62.8 ps, edge pairs 29.0 ps
                                             against 70 ps
``make check-flat``            pass (hand    SS: setup +4.7 ps, hold +15.8 ps; FF: setup
                               run)          +272.6 ps, hold +3.5 ps
``make top-check``             not run       the shutdown came first
``make check-view-insertion``  not run       the shutdown came first
``make check-model-compare``   not run       the shutdown came first
``make check-abstract``        not run       the shutdown came first
=============================  ============  ==============================================

The four checks that did not run read views and databases that differ from
the release build's only in the top (the tile's are equal byte for byte);
they passed there, but for the model comparison, and no figure of theirs
is claimed for this build.

* Flat timing passes at both corners: at SS setup +4.7 ps (the readout's
  output clock gate enable, ``u_readout.u_out_gate.gate/ENA``) and hold
  +15.8 ps; at FF setup +272.6 ps and hold +3.5 ps (a tile scan input,
  ``u_tile_r1_c2/grad_s_data[14]_reg/SI``). Chain 13's first link is no
  longer among the worst paths.
* The edge pairs keep within the neighbour skew that the tile's budgets rest
  on: worst 77.3 ps at SS against 90 ps (252 of 403 pairs beyond the plan's
  30 ps) and 29.0 ps at FF against 70 ps (none beyond 30 ps).
* Skew across both levels misses: 117.0 ps at SS over all 47,478 ``clk``
  registers (the release build read 110.4 ps), 62.8 ps at FF. The top's
  registers alone spread 89.7 ps at SS (north strip from 520.5 ps, the east
  strip's sequencer gates up to 610.2 ps), each tile 61.6 ps, and the tile
  registers' mean lies 31.2 ps after the top's. The repair round's trim
  took 11 delay cells out of late tile and region chains (row 2 tiles 50 to
  69 ps late at SS before it); the north strip came 27.7 ps early, which the
  trim cannot correct, since it only shortens chains.

5 Open
------

Two rows of ``signoff/pending`` leave the list with this build: flat timing
(setup +4.7 ps at SS, hold +3.5 ps at FF) and the edge pairs, now held to
the neighbour skew from which section 8.1 of the specification derives the
tile's hop budgets. Skew across both levels stays open at 117.0 ps, worse
than release 1.0's 110.4 ps, which remains the best figure; the model
comparison stays open as in release 1.0.

A fourth attempt at the skew followed from a comparison on the release
build's routed top at SS: each register's clock arrival estimated by the
flow (``set_wire_rc -clock -layer M5``, the kit setting) against the same
arrival on the extracted wires. The estimate was slow by region: north strip
+87.7 ps, west +82.2, feed +72.0, east +53.7, south +31.3, tile ``clk`` pins
+17 to +93 ps. Since the tree builder and the trim before routing balance
to the estimate, regions whose estimate is furthest off land earliest once
routed. With M7's wire figures the same comparison read +1.8 (north), +7.3
(east), +5.5 (south), +25.7 (west) and +23.4 ps (feed), tile pins +1 to
+50 ps, and the spread of the error over all registers fell from 17.3 to
8.9 ps (M6, and M5 with its resistance scaled by 0.5 and 0.7, were also
compared and came out between).

A trial took the M7 figures for the top's clock wires from this build's
``3_place.odb`` in a scratch clone (four threads, so its figures are not
comparable cell for cell). The tree's estimated skew read 97.4 ps at SS,
global routing -45.4 ps setup, the routed top before the repair round +10.1
/ -6.1 ps, and the repair round's trim on the extracted wires found region
offsets of -17 to +13 ps and tile offsets of -30 to +11 ps (this build:
regions -28 to +62 ps, tiles -15 to +69 ps) and removed no delay cell; after
the round +4.8 / +8.9 ps with 34,651 cells. Its finish stage and the flat
skew check were running when the machine was shut down, so its skew across
both levels was not measured. Row ``clock_rc_trial`` of the run table.

The M7 figures went into the flow (commit 154674d), and the next clean
build (``runs/closure_build_2.rst``) measures them through sign-off and the
flat checks.
