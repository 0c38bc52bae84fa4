.. ===========================================================================
.. release_1_6_build.rst  Release 1.6 build: make signoff in a clean clone
.. ===========================================================================

Release 1.6 build: make signoff
===============================

1 Run
-----

``make -j3 signoff`` was started at 23:10 UTC in a fresh clone of commit
d6c6efa, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder, on a machine of
15 cores and 48 GiB. It ended at 02:14 UTC with exit status 0
(3 h 4 min). The commit holds the SRAM enable ECO on release 1.5's top
(run record "SRAM enable ECO on release 1.5's routed top"), its sign-off
configuration, the three gate-level SRAM checks among the project checks,
and ``runs/signoff.csv`` with the ECO candidate's ``--record`` figures.
``signoff/pending`` is empty.

Beside it ran, at times, the three SRAM checks on the candidate build, the
shift power runs of the ECO's record and ``.ci/run`` with an empty HOME in a
clone of commit c815d9a (exit status 0, 863 s). The flow's thread counts are
pinned, so the load changes only the run time.

2 Databases
-----------

The tile's final database and the top's clock, routed, alignment,
repair-round, swap-stage and final databases, its DEF and netlist are byte
for byte equal to those of the release 1.5 build (``cmp``), so ``make``
still rebuilds release 1.5 at this commit. The ECO's edited, scratch-routed,
spliced and final databases, its DEF, netlist and the synthesis of the
patched RTL are byte for byte equal to those of the candidate build that
gave the ``--record`` figures. The ECO's route again found the two corner
violations in round 1 and none in round 2.

3 Whole runs with --release
---------------------------

============  ======================================================================  ==============================
Level         Verdict                                                                 Excerpt
============  ======================================================================  ==============================
Tile          ``SIGNOFF PASS wge_tile: 28 passed; not applicable: frozen, macros,     ``runs/wge_tile_release16.txt``
              antenna, rebuilt, levels, faults``
Top, 1.5      ``SIGNOFF PASS wge_top: 30 passed; not applicable: frozen, antenna,
              rebuilt, faults``                                                             ``runs/wge_top_release16.txt``
ECO top       ``SIGNOFF PASS wge_top_eco: 31 passed; not applicable: antenna,
              rebuilt, faults``                                                             ``runs/wge_top_eco_release16.txt``
============  ======================================================================  ==============================

The tile's figures are release 1.3's. Release 1.5's top gives its own
figures again (setup +30.9 ps, hold +15.5 ps). The ECO's top gives setup
+30.7 ps at SS and hold +15.5 ps at FF, with ``frozen`` (six items),
``goals`` (10 cells added, 0 moved, 19 nets rerouted) and ``record`` (15
figures against ``runs/signoff.csv``) among its checks.

4 Project checks
----------------

The target ran ``make -k`` over the fifteen project checks on the ECO's top,
with exit status 0.

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``check-scan-tile``            PASS     4 chains, 943 shift cycles
``check-scan-top``             PASS     16 chains, 3,558 shift cycles, ECO's netlist
``check-four-state``           PASS     patched RTL
``check-slvt``                 PASS     0% at both levels
``check-skew``                 PASS     SS: edge 43.1 ps, tile-to-tile 20.4 ps, all
                                        ``clk`` registers 73.4 ps; FF: 35.1, 23.0 and
                                        61.3 ps
``check-flat``                 PASS     setup +30.7 / +283.9 ps, hold +25.7 / +8.7 ps
                                        at SS / FF
``top-check``                  PASS     79 checks on the placed top
``check-top-floorplan``        PASS     79 checks on the ECO's final top
``check-view-insertion``       PASS     both levels within 2 ps at SS, FF and TT
``check-model-compare``        PASS     every interface within 5 ps at SS and FF
``check-abstract``             PASS     the ECO's LEF
``check-handoff-sdc``          PASS     twelve files, every interface within 1 ps
``check-sram-shift``           PASS     ``ce_in`` low at all 3,550 shift edges, 557 s
``check-sram-retention``       PASS     54 words kept through 3 loads, 2 captures and
                                        a reset, 548 s
``check-sram-boundary``        PASS     no access at 52 watched edges, 515 s
=============================  =======  ==============================================

5 Against release 1.5
---------------------

The ECO's top has the timing of release 1.5's within 0.2 ps: the same
worst setup path at SS (``u_fold.overwrite_reg`` to
``u_fold.lane[0].u_add.aligned_1[0]_reg``, +30.9 to +30.7 ps) and the same
worst hold path at FF (+15.5 ps). Five fewer endpoints are timed, because
each ``ce_in`` is held at 0 in mode ``shift``. The three SRAM checks pass on
the ECO's netlist in this build, and failed on release 1.5's (run record of
the ECO, section 6). Power at SS and FF (``make power-corners``) was not run
again; the ECO's power at TT equals release 1.5's to 0.01 mW. The clock
misses of release 1.5 stand unchanged (release notes, section 9.3).
