.. ===========================================================================
.. release_1_2_build.rst  Release 1.2 build: make signoff in a clean clone
.. ===========================================================================

Release 1.2 build: make signoff
===============================

1 Run
-----

``make -j3 signoff`` was started at 01:45 UTC in a fresh clone of commit
a0ee4ab, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder, on a machine of
15 cores and 48 GiB. It ended at 04:11 UTC with exit status 0 (2 h 26 min).
The commit is the release 1.2 candidate of the run record "Clock
distribution of both levels for release 1.2", section 8, with
``runs/signoff.csv`` renewed from the candidate's ``--record`` runs and an
empty ``signoff/pending``. For two minutes at the start a first build of
the commit before (5d635af, whose pending list still held the skew row)
ran and was stopped.

The continuous-integration command (``env -u HOME bash .ci/run`` in another
clean clone, of commit 5d635af, which differs only in the pending list)
ran beside the build from 01:45 to 02:03 UTC and passed. ``make -j2
power-corners`` ran on the candidate's databases in the working checkout
from 02:03 to 02:28 UTC, beside the build.

2 Databases
-----------

Every database equals the candidate's (top attempt 5 and tile build 2, run
record "Clock distribution of both levels for release 1.2", section 8): the
tile's routed database, the top's clock-stage, repair-round, swap-stage and
final databases, its routed netlist and DEF are byte for byte equal, and the
top's SPEF but for its date line (``cmp`` on both build folders). The swap
stage swapped the same seven cells (-2.2 to +27.8 ps in the flow's timing).

3 Whole runs with --release
---------------------------

The tile's run gave ``SIGNOFF PASS wge_tile: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults``
(``runs/wge_tile_release12.txt``).

The top's run (eight cores) gave ``SIGNOFF PASS wge_top: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``, with ``lock``, ``levels``,
``goals`` and ``record`` (17 items against ``runs/signoff.csv``) among them
(``runs/wge_top_release12.txt``). Its figures: setup +14.3 ps at SS, hold
+2.9 ps, clock skew of the top's registers 77.1 ps, port skew 46.5 ps, clock
slew 38.4 ps, power at TT on the workload 181.5 mW with the tiles (estimate:
the SRAMs' views are typical only), static IR drop 1.46%. The tile's
figures: setup +28.3 ps, hold +10.5 ps, 11.71 mW, IR drop 0.31%.

4 Project checks
----------------

The target ran ``make -k`` over the eleven project checks beside the top's
whole run, with exit status 0:

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``check-scan-tile``            PASS     4 chains, 943 shift cycles
``check-scan-top``             PASS     16 chains, 3,558 shift cycles
``check-four-state``           PASS     .
``check-slvt``                 PASS     every level at most 25%
``check-skew``                 PASS     SS: edge 58.5 ps, tile-to-tile 57.2 ps, all
                                        ``clk`` registers 89.0 ps; FF: 49.4, 28.5 and
                                        77.1 ps (limits 80 / 70 ps and 100 ps)
``check-flat``                 PASS     setup +26.3 / +274.4 ps, hold +36.4 / +2.9 ps
                                        at SS / FF
``top-check``                  PASS     .
``check-view-insertion``       PASS     both levels within 2 ps at SS, FF and TT
``check-model-compare``        PASS     every interface within 5 ps at SS and FF
``check-abstract``             PASS     .
``check-handoff-sdc``          PASS     twelve files, every interface within 1 ps
=============================  =======  ==============================================
