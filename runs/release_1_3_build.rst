.. ===========================================================================
.. release_1_3_build.rst  Release 1.3 build: make signoff in a clean clone
.. ===========================================================================

Release 1.3 build: make signoff
===============================

1 Run
-----

``make -j3 signoff`` was started at 10:33 UTC in a fresh clone of commit
6d07cc8, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder, on a machine of
15 cores and 48 GiB. It ended at 13:30 UTC with exit status 0 (2 h 57 min).
The commit is the release 1.3 candidate of the run record "Clock
distribution of both levels for release 1.2", section 12 (tile build 3 and
top attempt 10), with ``runs/signoff.csv`` holding the candidate's
``--record`` figures and an empty ``signoff/pending``.

The build took half an hour longer than release 1.2's, for two reasons. The
top has one stage more (``5_align``, with its own detailed route), and from
11:00 to 13:05 a trial of the top's clock tree ran beside it with eight
threads, so the machine was oversubscribed.
The thread counts of the flow are pinned, so the load changes the run time
only. Beside the build, ``make -j2 power-corners`` was run on the
candidate's databases from 10:35 to 10:55 UTC (section 5). CI was not run
locally for this commit.

2 Databases
-----------

Every database equals the candidate's. The tile's routed and final
databases, its DEF and netlist, and the top's clock, ECO, global-route,
routed, alignment, repair-round, swap-stage and final databases, its DEF,
netlist and scan chain list, are byte for byte equal (``cmp`` on both build
folders). The SPEFs differ only in their date line. The GDS files differ in
their header dates, and KLayout's layout comparison finds their geometry
identical at both levels. The figures read on the candidate's build folder
therefore stand for release 1.3.

3 Whole runs with --release
---------------------------

The tile's run gave ``SIGNOFF PASS wge_tile: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults``
(``runs/wge_tile_release13.txt``).

The top's run (eight cores) gave ``SIGNOFF PASS wge_top: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``, with ``lock``, ``levels``,
``goals`` and ``record`` (against ``runs/signoff.csv``) among them
(``runs/wge_top_release13.txt``). Its figures are setup +32.9 ps at SS,
hold +5.1 ps, clock skew of the top's registers 55.8 ps, port skew 27.1 ps,
clock slew 42.7 ps, power at TT on the workload 179.7 mW with the tiles and
static IR drop 1.53%. The power is an estimate, because the SRAMs' views
are typical only. The tile's figures are setup +23.8 ps, hold +11.0 ps,
11.59 mW and IR drop 0.29%.

4 Project checks
----------------

The target ran ``make -k`` over the eleven project checks beside the top's
whole run, with exit status 0. Their reports equal the candidate's, the
tool banners aside.

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``check-scan-tile``            PASS     4 chains, 943 shift cycles
``check-scan-top``             PASS     16 chains, 3,558 shift cycles
``check-four-state``           PASS     .
``check-slvt``                 PASS     0% at both levels
``check-skew``                 PASS     SS: edge 42.7 ps, tile-to-tile 27.9 ps, all
                                        ``clk`` registers 73.3 ps; FF: 25.0, 29.2 and
                                        60.8 ps (limits 80 / 70 ps and 100 ps)
``check-flat``                 PASS     setup +32.9 / +270.4 ps, hold +14.0 / +4.4 ps
                                        at SS / FF
``top-check``                  PASS     .
``check-view-insertion``       PASS     both levels within 2 ps at SS, FF and TT
``check-model-compare``        PASS     every interface within 5 ps at SS and FF
``check-abstract``             PASS     .
``check-handoff-sdc``          PASS     twelve files, every interface within 1 ps
=============================  =======  ==============================================

5 Power and drop at SS and FF
-----------------------------

The command's ``power`` and ``ir`` checks were run alone at SS and FF on the
candidate's databases, with the commands of ``make power-corners`` (the
target itself stopped on a missing placement picture of the tile in that
build folder, whose floorplan and placement were taken from release 1.2's
build). All four runs passed both checks. The top's figures include the
SRAMs' typical-only views and are estimates.

==============================  ===============  ===============  ===============
Figure                          SS               TT               FF
==============================  ===============  ===============  ===============
tile, total (mW)                9.21             11.59            15.19
tile, clock network (mW)        1.45             1.79             2.41
top with its tiles (mW)         148.7            179.7            226.9
tile drop, VDD / VSS            0.29% / 0.28%    0.29% / 0.29%    0.31% / 0.31%
top drop, VDD / VSS             1.55% / 1.51%    1.38% / 1.53%    1.39% / 1.65%
==============================  ===============  ===============  ===============

6 Misses
--------

Release 1.3 misses five clock targets of the job that redesigned the
trees, and one design rule of the specification that no check held:

* The top's registers with each tile's mean spread 54.0 ps at SS and
  55.8 ps at FF, against 40 ps. The run record's figure of 42.5 ps at SS
  counted the top's registers alone (section 12 of the run record).
* 35 of the 403 edge pairs exceed the plan's 30 ps at SS (worst 42.7 ps).
* The tile holds 808 hold buffers, against 700.
* Flat hold at FF is +4.4 ps, against +10 ps.
* The top's clock cells take 5.42 mW at TT, against 4.0 mW.
* Six tile ``clk`` pins, rows 0 and 1 of columns 1 to 3, see 43.6 to
  98.3 ps of slew at SS, against the 40 ps of the specification, section
  8.2. Their drivers stand at the ends of the row channels, 63 to 140 um
  from the pins.
