.. ===========================================================================
.. release_build.rst  Release build: make signoff from a clean checkout
.. ===========================================================================

Release build: make signoff
===========================

1 Run
-----

``make -j2 signoff`` was started at 11:45 UTC in a fresh clone of commit
5811530, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder. That commit made
the whole runs of the target use ``--release --record``. The tile's whole
run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``: the command refuses
``--record`` beside ``--release``, and compares a release run's figures with
``runs/signoff.csv`` instead.

Fix (commit 21e935e): the target's whole runs take ``--release`` alone. The
target was stopped at 12:38, while the top's clock tree stage ran, the clone
was updated to 21e935e, and ``make -j2 signoff`` was started again at 12:38.
Every stage that had finished stood by its content stamps (tile synthesis to
views, top synthesis, floorplan and placement); the top's clock tree stage
ran again from its start. From there the target ran to its end without a
stop: both levels to GDS, their views and hand-off, the whole run of each
level with ``--release``, and the project checks.

Each physical stage runs at eight threads; the tile's whole run took four
cores beside the top's stages, and the top's eight.

2 Stages
--------

Setup at SS and hold at FF, in ps, from the flow's own reports (placement
estimates up to ``4_eco``, global-route estimates at ``5_1_grt``, the
extracted routed wires from ``5_eco`` on). Cells exclude fill and include
the taps.

=========  ===============  ===========  ======  ======  ======
Level      Stage            End (UTC)    Setup   Hold    Cells
=========  ===============  ===========  ======  ======  ======
wge_tile   2_floorplan      11:46
wge_tile   3_place          11:49        +16.8   -49.6   26,490
wge_tile   4_cts, 4_eco     11:53        +21.2   +9.9    28,661
wge_tile   5_1_grt          11:55        +0.8    +10.0   28,703
wge_tile   5_route          12:27
wge_tile   6_final, GDS     12:29        +27.4   +7.9    28,703
wge_tile   views, pins      12:30
wge_top    1_synth          11:45
wge_top    2_floorplan      12:30
wge_top    3_place          12:34        -33.5   -48.6   26,777
wge_top    4_cts            12:43        -68.2   +9.4    33,440
wge_top    4_eco            12:45        -62.7   -10.0   33,442
wge_top    5_1_grt          12:49        -92.9   +9.8    33,804
wge_top    5_route          13:39        +10.9   -33.1   33,804
wge_top    5_eco            14:30        +15.6   +6.1    34,715
wge_top    6_final, GDS     14:39        +15.6   +6.1    34,698
wge_top    views, pins      14:41
=========  ===============  ===========  ======  ======  ======

The top's ``5_route`` line is read with the extracted wires at the start of
the repair round, which then inserts the hold buffers and reroutes. Every
detailed route ended with no violation: the tile's, the top's first route
and the repair round's reroute (DRT-0199 in their logs).

The build reproduces the databases on which the earlier records rest: the
tile's and the top's routed netlists and DEFs are equal byte for byte to
those of the clean build with its finish stage run again
(``runs/make_signoff.rst``, section 7), and so are their SPEF files but for
the date line. Every stage figure above equals that build's.

3 Whole runs with --release
---------------------------

The tile's run (four cores, 12:38 to 13:05, beside the top's stages)
gave ``SIGNOFF PASS wge_tile: 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults``. Beside the 26 checks of a plain whole run
it passed ``goals`` (die 6,307.9 um2 against 6,310 um2) and ``record``
(16 figures equal to ``runs/signoff.csv``), and ``lock`` compared the locked
limits (2 of 2). Figures: setup +29.4 ps at SS, hold +7.9 ps at FF, 12.64
mW at TT on the workload. Verdict lines: ``runs/wge_tile_release.txt``.

The top's run (eight cores, 14:41 to 15:39) gave ``SIGNOFF PASS wge_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with ``lock``,
``goals`` (2 of 2) and ``record`` (17 figures equal to ``runs/signoff.csv``)
among them. Figures from its ``report.json``:

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup, SS, modes func and shift     +11.2 ps and +258.2 ps
hold, FF / SS / TT                  +6.1 ps / +11.8 ps / +12.4 ps
clock skew of the top's registers   82.3 ps (tiles through their views)
port skew / clock slew              47.8 ps / 41.1 ps
power at TT on the workload         192.9 mW (estimate: the SRAMs' views are
                                    typical only; 179.5 mW of it in the
                                    macros, tiles included)
static IR drop                      1.41%
die                                 490.752 x 285.12 um, 139,923 um2
router violations / DRC             0 / 0 on 290 of 1,450 windows
mutants                             96.7%, control 95.0% (survivors 11 and
                                    104, ``doc/verification.rst``, section 4)
==================================  ==========================================

Verdict lines: ``runs/wge_top_release.txt``. The layout pictures
``runs/wge_tile_route.png`` and ``runs/wge_top_route.png`` were drawn again
by the target from the release build's databases, and are equal to the
committed ones.

4 Project checks
----------------

The target then ran ``make -k`` over the project checks (15:39 to 16:31);
the target ended with exit status 2 from the checks (``wge_tile: exit status
0``, ``wge_top: exit status 0``, ``checks: exit status 2``), so ``make
signoff`` fails, as it must while a check misses.

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``make check-scan-tile``       pass     4 chains of 871, 943 shift cycles
``make check-scan-top``        pass     16 chains, 3,558 shift cycles
``make check-four-state``      pass     no unknown control output (107 ``ring_clk``
                                        cycles checked, 12 of 12 beats, 54 readout
                                        words)
``make check-slvt``            pass     every level at most 25% (0% SLVT)
``make check-skew``            fail     SS: 110.4 ps over all 47,478 ``clk``
                                        registers (top 82.3 ps, each tile 61.6 ps,
                                        tile mean 29.6 ps after the top's); edge
                                        pairs worst 78.2 ps, 266 of 403 over 30 ps.
                                        FF: 63.4 ps, pairs worst 29.9 ps, pass
``make check-flat``            fail     SS: setup -20.0 ps, hold +11.8 ps; FF:
                                        setup +171.9 ps, hold +4.0 ps
``make top-check``             pass     79 checks, 0 failed
``make check-view-insertion``  pass     both levels at SS, FF and TT within 2.0 ps
``make check-model-compare``   fail     interface checks outside 5 ps: SS 11
                                        underated, 21 derated; FF 5 underated
                                        (output hold 5.3 to 19.2 ps, reset bound
                                        87.4 ps), 15 derated
``make check-abstract``        pass     the L on M1 to M9, 412 pins compared
=============================  =======  ==============================================

Every figure equals that of the earlier clean build (``runs/make_signoff.rst``,
section 4), as the equal databases lead one to expect; the flat check now
times setup and hold at both corners (commit ea29b4a), which adds hold at SS
(+11.8 ps) and setup at FF (+171.9 ps), both met. The flat setup miss is the
first link of scan chain 13 in mode ``func`` (``scan_in[13]`` to
``grad_last_c3[0]_reg/SI``), as before.

5 Open
------

Each miss stands in ``signoff/pending`` with its best figure and cause:
flat setup at SS (-20.0 ps), skew across both levels at SS (110.4 ps against
100 ps), the edge pairs at SS (78.2 ps against 30 ps) and the top's models
against the top's own timing. None of these was worked on in this build: it
rebuilt the committed flow to show that ``make signoff`` runs to its end
from a clean checkout and to give the release runs. The row that said that
``make signoff`` had not run to its end in one piece leaves the list; the
restart of section 1 is the one stop of the target.

A query of the release build's ``3_place.odb`` after the run found the cause
of the flat setup miss's long first link. Both pins of chain 13 lie at x 287
um on the south edge, below the middle of the tile array, and the nearest
flops of the chain's band lie 216 um away, at the south end of the east
strip. The stitch grows each chain from both pins by the nearest flop; the
tail's pin lies 0.19 um nearer to those flops, so the tail took them and the
head took a flop of the north strip, 362 um away across the array. Letting
the head take the nearest flop too would run both end links along the south
edge into the east strip; that change was not made or tried in this build.

6 After the release: the ends of chain 13 at placement
------------------------------------------------------

Two changes of the top's stitch were placed on the release build's
``2_floorplan.odb`` in a scratch folder, each with the top's placement stage
(eight threads), and judged by its own placement report (ideal clocks,
placement parasitics). Rows ``stitch_head_first`` and ``stitch_both_ends`` of
the run table.

=====================  ==========================  ===========  ====================================
Stitch                 Chain 13 ends               Setup (ps)   Worst path
=====================  ==========================  ===========  ====================================
release build          head: north strip           -33.5        ``scan_in[13]`` to
                                                                ``grad_last_c3[0]_reg/SI``
head takes first       tail: north strip           -77.3        ``grad_last_c3[0]_reg`` to
                                                                ``scan_out[13]``
each end takes first   both: east strip, south     +4.5         inside the fold; no chain-13
                                                                endpoint among the 20 worst of
                                                                ``clk`` (the 20th at +52.4 ps)
=====================  ==========================  ===========  ====================================

With only the head taking first, its walk took every flop near the pins and
left the tail a flop across the array. The third change, in which each end
first takes the flop nearest to its own pin, is in the flow after release
1.0; its chains were built twice, from the scratch change and from the
committed script, and are equal. It has not been routed, signed off or
timed flat.
