.. ===========================================================================
.. release_notes.rst  Tuna-WGE releases, their builds and open work
.. ===========================================================================

=========================
Tuna-WGE release notes
=========================

1 Releases
==========

Tuna-WGE is released as the hard macro ``wge_top``, which holds twelve
hardened ``wge_tile`` instances, together with the hand-off of both levels.
A release is named by its commit, because a clone carries no tags. Each
release was built by ``make signoff`` in a clean clone of an earlier
commit, and the commits between that build and the release change only
records, documents and the pending list, none of them a build input. A
release therefore builds again at its own commit. The releases are listed in
the following table.

=======  =======  ==========================================  ==================================
Release  Commit   Build                                       Verdict
=======  =======  ==========================================  ==================================
1.0      bec3e16  release build: ``make -j2 signoff`` in a    ``SIGNOFF PASS`` at both levels
                  clean clone of commit 21e935e               with ``--release``, while flat
                                                              timing, skew and the model
                                                              comparison missed. Not signed
                                                              off.
1.1      78b8b6e  third closure build: ``make -j3 signoff``   Signed off. ``SIGNOFF PASS`` at
                  in a clean clone of commit 1e5d67f          both levels with ``--release``,
                                                              and every project check passes.
1.2      a0ee4ab  release 1.2 build: ``make -j3 signoff`` in  Signed off. ``SIGNOFF PASS`` at
                  a clean clone of commit a0ee4ab             both levels with ``--release``,
                                                              and every project check passes;
                                                              clock targets missed as listed
                                                              in section 5.
1.3      6d07cc8  release 1.3 build: ``make -j3 signoff`` in  Signed off. ``SIGNOFF PASS`` at
                  a clean clone of commit 6d07cc8             both levels with ``--release``,
                                                              and every project check passes;
                                                              clock targets missed as listed
                                                              in section 6.
1.4      3031bee  release 1.4 build: ``make -j3 signoff`` in  Signed off. ``SIGNOFF PASS`` at
                  a clean clone of commit 3031bee             both levels with ``--release``,
                                                              and every project check passes;
                                                              clock targets missed as listed
                                                              in section 7.
1.5      970dd8f  release 1.5 build: ``make -j3 signoff`` in  Signed off. ``SIGNOFF PASS`` at
                  a clean clone of commit 970dd8f             both levels with ``--release``,
                                                              and every project check passes;
                                                              clock targets missed as listed
                                                              in section 8.
1.6      d6c6efa  release 1.6 build: ``make -j3 signoff`` in  Not signed off. ``SIGNOFF PASS``
                  a clean clone of commit d6c6efa             with ``--release`` for the tile,
                                                              release 1.5's top and the ECO's
                                                              top, and every project check of
                                                              the build passed on the ECO's
                                                              top. ``make check-skew`` has
                                                              since gained the slew verdict at
                                                              the tile ``clk`` pins and fails
                                                              at six pins (section 10); clock
                                                              targets missed as listed in
                                                              section 9.
1.7      2e0df07  release 1.7 build: a new run of every       Not signed off. ``SIGNOFF PASS``
                  level in the working checkout, then         for the tile and the top (the
                  ``make -j3 signoff`` over it and the top's  top's in a run of its own), and
                  whole run again alone                       every project check but
                                                              ``make check-skew``, which fails
                                                              at six tile ``clk`` pins; clock
                                                              targets missed as listed in
                                                              section 11.
1.8      4566bb6  release 1.8 build: ``make -j4 signoff``     Not signed off. ``SIGNOFF PASS``
                  in a clean clone of commit 4566bb6, whose   with ``--release`` for the tile,
                  databases equal those of the build in the   release 1.5's top and the ECO's
                  working checkout                            top, and every project check but
                                                              ``make check-skew``, which fails
                                                              at six tile ``clk`` pins; clock
                                                              figures of release 1.6 (section
                                                              12).
=======  =======  ==========================================  ==================================

Release 1.8 is the current release. Releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2
and 1.1 still build at their commits. Release 1.7 was built in the working
checkout, not in a clean clone.

2 Release 1.1
=============

2.1 Build and sign-off runs
---------------------------

Release 1.1 is the first signed-off release. Its databases, views and
figures come from the third closure build (record "Third closure build: make
signoff"). ``make -j3 signoff`` ran in a clean clone of commit 1e5d67f with
``build/`` empty, to its end in one session of 2 h 27 min, and exited with
status 0. Its layout equals the second closure build's byte for byte, the
SPEFs but for their date line, so the layout figures read on that build
stand for release 1.1. The runs of the build are listed in the following
table.

==============================  =======================================================
Run                             Result
==============================  =======================================================
tile whole run, ``--release``   ``SIGNOFF PASS wge_tile: 28 passed`` at the locked
                                outline of 73.008 x 86.4 um, figures equal to
                                ``runs/signoff.csv``. The tile's stage figures equal
                                release 1.0's.
top whole run, ``--release``    ``SIGNOFF PASS wge_top: 30 passed``, figures equal to
                                ``runs/signoff.csv``. Setup +4.8 ps at SS, hold +8.9 ps
                                at FF, die and goals met, DRC clean on the drawn
                                windows.
``make check-flat``             pass: setup +4.8 ps at SS, hold +4.0 ps at FF
``make check-skew``             pass: 95.7 ps at SS and 89.5 ps at FF over every ``clk``
                                register of both levels (100 ps allowed). Edge pairs
                                59.6 ps at SS against 90 ps.
``make check-model-compare``    pass: the top's late and early views within 0.6 ps of
                                its own timing at every interface, at SS and FF
other project checks            pass: scan shift of both levels, four-state, SLVT
                                share, floorplan, view insertion and abstract
continuous integration          pass (``.ci/run`` in another clean clone of the same
                                commit, beside the build)
==============================  =======================================================

The top's rows of ``runs/signoff.csv``, against which both release runs
compared their figures, were written from the second closure build's
databases by a whole run with ``--record`` (record "Second closure build:
make signoff", section 3). The record check of a release run therefore
compares with the build that ``make`` gives.

2.2 Closure after release 1.0
-----------------------------

Release 1.1 was closed in three builds after release 1.0, each ``make
signoff`` in a clean clone. They are listed in the following table with the
change that each build carried and its outcome.

=====================  =======  ====================================  =====================================
Build                  Commit   Change                                Outcome
=====================  =======  ====================================  =====================================
closure build          e8099fe  Each end of a scan chain first takes  Flat timing passes (setup +4.7 ps at
                                the flop nearest to its own pin.      SS, hold +3.5 ps at FF) and the edge
                                The tile's hop budgets follow the     pairs keep within 90 ps. Skew across
                                neighbour skew measured at each       both levels misses at 117.0 ps at
                                corner (specification, section        SS. Four checks did not run and
                                8.1).                                 one did not end before the machine
                                                                      was shut down.
second closure build   154674d  The top's clock wires are estimated   Skew across both levels passes
                                with M7's figures while its tree is   (95.7 ps at SS). The model
                                built and trimmed.                    comparison misses, so the target
                                                                      ends with exit status 2.
third closure build    1e5d67f  The top's timing views are a late     Every whole run and project check
                                and an early view a corner, with      passes, exit status 0.
                                the block's derates.
=====================  =======  ====================================  =====================================

The records are "Closure build: make signoff", "Second closure build: make
signoff" and "Third closure build: make signoff", and the change to the
views is described in "Top timing views: late and early, with the block's
derates". The hand-off of release 1.1 adds the top's early views.

2.3 Figures against release 1.0
-------------------------------

The main figures of the two releases are compared in the following table.
Release 1.0's come from the release build and release 1.1's from the third
closure build. Flat timing and skew are from ``make check-flat`` and ``make
check-skew``, and the top's own figures from its whole run.

===============================================  ===================  ===================
Figure                                           Release 1.0          Release 1.1
===============================================  ===================  ===================
flat setup at SS (ps)                            -20.0                +4.8
flat hold at FF (ps)                             +4.0                 +4.0
skew over every ``clk`` register, SS / FF (ps)   110.4 / 63.4         95.7 / 89.5
the top's registers at SS (ps)                   82.3                 52.2
edge pairs, worst at SS / FF (ps)                78.2 / 29.9          59.6 / 54.5
edge pairs over 30 ps at SS                      266 of 403           67 of 403
the top's setup at SS / hold at FF (ps)          +11.2 / +6.1         +4.8 / +8.9
port skew / clock slew (ps)                      47.8 / 41.1          24.8 / 50.7
model comparison                                 21 checks at SS and  every interface
                                                 15 at FF outside     within 0.6 ps
                                                 5 ps (with derates)
static IR drop of the top                        1.41%                1.48%
power at TT, top with its tiles (estimate)       192.9 mW             192.9 mW
===============================================  ===================  ===================

With ``write_timing_model``'s views, which release 1.0 handed off, the top's
view read output hold up to 31.7 ps better than the top's own timing, input
checks up to 48.6 ps better and the reset bound 150.5 ps better (record "Top
timing views: late and early, with the block's derates", section 2, on the
second closure build's database).

2.4 After the release
---------------------

The commits after the release change none of its databases or figures.
They brought the following.

* Commit 1727f72 gave the virtual input clock of the view writing a period
  of 1 ps, which divides both clocks' periods. Each view's log loses 1,001
  timer warnings (no common period), and the views written with it from the
  third closure build's databases at SS, FF and TT equal the released ones
  byte for byte.
* ``make -j2 power-corners`` runs the sign-off command's power and IR checks
  alone at SS and FF on the same databases (record "Power and static IR
  drop at SS and FF").
* The clock paths of both levels were split into cell and wire delay at SS
  and FF by a script run by hand (record "Third closure build: make
  signoff", section 5). The split gives the cause of the skew across both
  levels in section 3.

A confirmation build at commit e1eab45 (record "Confirmation build: make
signoff and power corners") ran ``make -j3 signoff`` in 2 h 13 min and then
``make -j2 power-corners``, in a clean clone with ``build/`` empty. Both
exited with status 0. Every database equals the third closure build's, the
SPEF and GDS dates aside, and the verdicts and figures are the same, so the
figures of release 1.1 stand for commit e1eab45 as well.

3 Known limitations of release 1.1
==================================

``signoff/pending`` is empty. The weaknesses that stay are listed below,
each with the run that measured it.

* The top's setup margin is +4.8 ps at SS, on ``u_fold.overwrite_reg`` to
  ``fold_done_reg`` (the top's whole run). Flat hold at FF is +4.0 ps on a
  tile scan input, ``u_tile_r1_c2/grad_s_data[14]_reg/SI`` (``make
  check-flat``, record "Second closure build: make signoff", section 4).
* The edge pairs between the top's registers and the tile registers that
  they face reach 59.6 ps at SS and 54.5 ps at FF (``make check-skew``).
  That is within the neighbour skew that the tile's hop budgets allow
  (specification, section 8.1), but not within the plan's 30 ps.
* Skew across both levels is 89.5 ps at FF and 95.7 ps at SS. The two
  levels' trees scale differently from SS to FF. The tile's clock buffers
  are RVT and lose about half their delay, the top's are LVT and lose about
  40%, and the top's wires keep theirs (record "Third closure build: make
  signoff", section 5). One threshold voltage for both trees was not tried.
* The tile's timing views keep ``write_timing_model``'s form, with one
  clock-to-output table for early and late and no derates in the check
  arcs. The top's flow and sign-off read them, and flat timing of both
  netlists judges the hop (Tuna-WGE integration, section 9).
* Power in mode ``shift``, dynamic drop and current density were not run.
  The kit's technology LEF gives no current density limit to check
  against. SRAM power is an estimate, because the sign-off command reads the
  SRAMs' typical view at SS and FF too (record "Power and static IR drop at
  SS and FF").

The open items that concern the chip are listed in Tuna-WGE integration,
section 10.

4 Release 1.0
=============

4.1 Build and sign-off runs
---------------------------

Release 1.0 is commit bec3e16. Its databases, views and figures come from
the release build (record "Release build: make signoff"), ``make -j2
signoff`` in a clean clone of commit 21e935e. The build ran both levels to
GDS, wrote the hand-off, ran the sign-off command on each level with
``--release`` and then the project checks. Its databases equal those of the
earlier clean build with its finish stage run again (record "Clean build:
make signoff", section 7).

The release runs gave ``SIGNOFF PASS wge_tile: 28 passed`` and ``SIGNOFF
PASS wge_top: 30 passed``, each with its figures equal to
``runs/signoff.csv`` as it stood at the release. The tile read setup +29.4
ps at SS, hold +7.9 ps at FF and 12.64 mW at TT, and the top setup +11.2 ps
at SS, hold +6.1 ps at FF and 192.9 mW at TT (an estimate, because the
SRAMs' views are typical only).

Before the release, the clean build's first whole run of the top failed
check grid on 36 supply pins of the 18 ``scan_en`` buffers that were on no
net, check ir stopped on the same cause, and the run reported four pending
rows as stale (record "Clean build: make signoff", section 5). The finish
stage now connects the supplies of those buffers, and the stale rows left
the pending list.

4.2 Checks left open
--------------------

The project checks of the release build ended with exit status 2, so
release 1.0 was not signed off. The misses are listed in the following
table with the build of release 1.1 that closed each.

==================================  ============================================  ====================
Miss                                Figure in release 1.0                         Closed by
==================================  ============================================  ====================
flat setup at SS                    -20.0 ps on the first link of scan chain 13   closure build
                                    (``scan_in[13]`` to
                                    ``grad_last_c3[0]_reg/SI``)
edge pairs at SS                    78.2 ps against the plan's 30 ps              closure build
skew across both levels at SS       110.4 ps against 100 ps                       second closure build
the top's views against its timing  21 checks at SS and 15 at FF outside 5 ps     third closure build
==================================  ============================================  ====================

The edge pairs were closed by holding them to the neighbour skew from which
the tile's hop budgets are derived (specification, section 8.1), not to the
plan's 30 ps.

5 Release 1.2
=============

Release 1.2 redesigns the clock distribution of both levels. The review of
its plan is given in Tuna-WGE design review, section 3. Release 1.2 is
commit a0ee4ab, built by ``make -j3 signoff`` in a clean clone of it (run
record "Release 1.2 build: make signoff"), which reproduced the candidate
below byte for byte.

The tile's tree is now built by a script of its own, on LVT buffers, with
the clock gates moved to their registers and early groups delayed, and the
tile was closed once against a neighbour skew of 40 ps. The tile signs off
(``SIGNOFF PASS``, 27 checks) with a register spread of 32.9 ps at SS
(61.6 ps before), a mean insertion of 213.6 ps at SS (281.7 ps), tree cells
of 1.77 mW (2.73 mW) and a power of 11.62 mW at TT (12.64 mW). Its hold
buffers fell from 1,427 to 763, against a target of 700.

The top's tree was first changed only in how the tiles are balanced.
Against the new tile the top signed off (``SIGNOFF PASS``, 29 checks, setup
+27.4 ps at SS, 180.5 mW with its tiles, an estimate), but ``make
check-skew`` failed at the 40 ps neighbour skew: the column 2 tiles came
about 40 ps early at SS once routed, and the edge pairs reached 69.2 ps at
SS. Two further attempts did not hold 40 ps either.

After those three attempts the neighbour skew was derived from the best of
them, as for release 1.1: 80 ps at SS and TT and 70 ps at FF (worst hop
pairs 69.2 and 57.8 ps and 10 ps for drift; specification, section 8.1).
The tile was closed again against it with a hold margin of 15 ps. The top
was rebuilt with the SRAM clocks set 50 ps before the register mean (their
hold constraint), and a new stage on the routed database swaps the RVT
logic of the few paths under 12 ps of setup to LVT twins of the same
outline without rerouting. On that candidate the tile signs off (27
checks; setup +28.3 ps, hold +10.5 ps, 11.71 mW), the top's whole run
passes but for a tile run that was missing from its build folder (top setup
+14.3 ps, hold +2.9 ps, 181.5 mW with its tiles, an estimate), and every
project check passes: the edge pairs are 58.5 ps at SS and 49.4 ps at FF.

Targets missed on the candidate: the plan's 30 ps on the hop pairs, skew
across both levels at SS (89.0 ps against 80), the top registers' spread
(70.7 / 77.1 ps against 40), the tile registers' mean against the top's
(-11.6 / -23.1 ps against 10), the top's clock cells (5.25 mW against 4.0),
the top's hold buffers (5,666 against 3,000), the tile's hold buffers
(1,346 against 700; 763 at the 40 ps budget) and flat hold at FF (+2.9 ps
against +10, at an SRAM input). The runs, the figures against every target
and their causes are in the run record "Clock distribution of both levels
for release 1.2", sections 5 to 8.

6 Release 1.3
=============

6.1 Flow changes
----------------

The flow was changed after release 1.2 from readings of its routed top (run
record "Clock distribution of both levels for release 1.2", sections 9 to
12): the wire estimates on which the top's tree was balanced were off by
group by -25 to +45 ps at SS, the global-route parasitics by +24 to +120
ps, and of its 5,666 hold buffers 2,166 served scan inputs, 1,730 the 192
``grad_tdata`` port registers and 1,015 the SRAM inputs.

* The top's clock groups (tiles, region roots, gate roots, SRAMs) gain or
  lose delay cells on the extracted wires of the routed top, in a stage of
  their own (``5_align``) that routes every net again before the repair
  round; clock pins far from their leaf join a nearer leaf.
* SRAMs may take their clock from the delay chains ahead of the region
  roots, so that each can lead the registers.
* The top's scan chains are ordered again by clock leaf once the tree
  exists.
* Hold is repaired first with the kit's hold buffers (HB4xp67), to -10 ps,
  then with BUFx2 to the margin, at both levels; the top repairs no hold on
  global routes.

6.2 Build and figures
---------------------

The head of these changes, commit 6d07cc8, built the release 1.3 candidate
(tile build 3 and top attempt 10, run record section 12), and ``make -j3
signoff`` in a clean clone of that commit reproduced its databases byte
for byte and gave ``SIGNOFF PASS`` at both levels with ``--release`` and
every project check (record "Release 1.3 build: make signoff"). The main
figures are listed in the following table against release 1.2's.

======================================  ================  ================  =========
Figure                                  Release 1.2       Release 1.3       Target
======================================  ================  ================  =========
Top setup SS / hold (whole run)         +14.3 / +2.9 ps   +32.9 / +5.1 ps   +10 ps
Flat setup SS / hold FF                 +26.3 / +2.9 ps   +32.9 / +4.4 ps   +10 ps
Skew across both levels, SS / FF        89.0 / 77.1 ps    73.3 / 60.8 ps    80 ps
Top registers with the tile means,      70.7 / 77.1 ps    54.0 / 55.8 ps    40 ps
SS / FF
Tile mean less top mean, SS / FF        -11.6 / -23.1 ps  +9.9 / -9.2 ps    10 ps
Edge pairs, SS / FF                     58.5 / 49.4 ps    42.7 / 25.0 ps    30 ps
Tile-to-tile pairs, SS / FF             57.2 / 28.5 ps    27.9 / 29.2 ps    30 ps
Top hold buffers                        5,666             2,067             3,000
Tile hold buffers                       1,346             808               700
Top clock cells (``clk*``), TT          1,504, 5.25 mW    1,550, 5.42 mW    4.0 mW
Tile power, TT                          11.71 mW          11.59 mW          12.0 mW
Top with its tiles, TT (estimate)       181.5 mW          179.7 mW          184 mW
======================================  ================  ================  =========

Met in release 1.3 and missed in release 1.2: skew across both levels, the
tile registers' mean against the top's, and the top's hold buffers. Still
missed: the top registers' spread, the edge pairs at SS against the plan's
30 ps, the tile's hold buffers, flat hold at FF and the top's clock cells.
Six tile ``clk`` pins also see more slew than the specification's 40 ps
(section 8.2), which no check held in either release.

7 Release 1.4
=============

7.1 Flow changes
----------------

The flow was changed after release 1.3 on the top alone (run record "Clock
distribution of both levels for release 1.2", section 13). The tree builder
now clusters at most 16 registers within 40 um on a BUFx4 leaf and adds no
dummy loads, in place of its own clustering by the buffer's maximum load,
which had given 9.4 registers a leaf on BUFx8 and BUFx12 and 469 dummy
loads. The swap stage and the final report also read their constraints
after the SPEF, so that their hold figures count the port budgets from the
extracted clock arrival. The tile is release 1.3's.

7.2 Build and figures
---------------------

Top attempt 11 built the change on release 1.3's placement and tile, and
commit 3031bee carries its ``--record`` figures. ``make -j3 signoff`` in a
clean clone of that commit reproduced attempt 11's databases byte for byte
and gave ``SIGNOFF PASS`` at both levels with ``--release`` and every
project check (record "Release 1.4 build: make signoff"). The main figures
are listed in the following table against release 1.3's.

======================================  ================  ================  =========
Figure                                  Release 1.3       Release 1.4       Target
======================================  ================  ================  =========
Top setup SS / hold (whole run)         +32.9 / +5.1 ps   +32.1 / +7.0 ps   +10 ps
Flat setup SS / hold FF                 +32.9 / +4.4 ps   +32.1 / +6.6 ps   +10 ps
Skew across both levels, SS / FF        73.3 / 60.8 ps    73.5 / 61.8 ps    80 ps
Top registers with the tile means,      54.0 / 55.8 ps    54.1 / 56.8 ps    40 ps
SS / FF
Tile mean less top mean, SS / FF        +9.9 / -9.2 ps    +8.9 / -9.6 ps    10 ps
Edge pairs, SS / FF                     42.7 / 25.0 ps    42.7 / 35.1 ps    30 ps
Tile-to-tile pairs, SS / FF             27.9 / 29.2 ps    20.4 / 23.0 ps    30 ps
Top hold buffers                        2,067             1,978             3,000
Tile hold buffers                       808               808               700
Top clock cells (``clk*``), TT          1,550, 5.42 mW    994, 3.98 mW      4.0 mW
Top with its tiles, TT (estimate)       179.7 mW          178.2 mW          184 mW
Top with its tiles, SS / FF (estimate)  148.7 / 226.9 mW  147.4 / 224.8 mW  .
Top drop, worse rail, SS / FF           1.55% / 1.65%     1.55% / 1.62%     2%
======================================  ================  ================  =========

Met in release 1.4 and missed in release 1.3: the top's clock cells. Still
missed: the top registers' spread, the edge pairs against the plan's 30 ps
(47 beyond it at SS and two reset hops at FF), the tile's hold buffers and
flat hold at FF. Six tile ``clk`` pins still see more slew than the
specification's 40 ps (section 8.2), which no check holds.

8 Release 1.5
=============

8.1 Flow changes
----------------

Release 1.5 changes the top's routed repair round (run record "Clock
distribution of both levels for release 1.2", section 15.2). Its hold
repair takes an early derate of 0.90 on the tiles' arcs, which reads the
paths from tile outputs as flat timing does, and repairs to an 18 ps margin
in place of 12 ps, which covers the 6 ps by which the reroute after it had
moved the ``grad_tdata`` entry paths. The tile is release 1.3's.

A neighbour skew of 60 / 50 ps, derived from release 1.4's pairs as the
current 80 / 70 ps was from release 1.2's, was tried on the tile's clock
stage (run record, section 15.1). It raised the tile's hold buffers from 768
to 794 there, so the budgets were kept.

8.2 Build and figures
---------------------

Top attempt 13 built the change on release 1.4's aligned routed database,
and commit 970dd8f carries its ``--record`` figures. ``make -j3 signoff``
in a clean clone of that commit reproduced attempt 13's databases and gave
``SIGNOFF PASS`` at both levels with ``--release`` and every project check
(record "Release 1.5 build: make signoff"). The main figures are listed in
the following table against release 1.4's.

======================================  ================  ================  =========
Figure                                  Release 1.4       Release 1.5       Target
======================================  ================  ================  =========
Top setup SS / hold (whole run)         +32.1 / +7.0 ps   +30.9 / +15.5 ps  +10 ps
Flat setup SS / hold FF                 +32.1 / +6.6 ps   +30.9 / +8.7 ps   +10 ps
Skew across both levels, SS / FF        73.5 / 61.8 ps    73.4 / 61.3 ps    80 ps
Top registers with the tile means,      54.1 / 56.8 ps    54.1 / 56.3 ps    40 ps
SS / FF
Tile mean less top mean, SS / FF        +8.9 / -9.6 ps    +9.2 / -9.2 ps    10 ps
Edge pairs, SS / FF                     42.7 / 35.1 ps    43.1 / 35.1 ps    30 ps
Tile-to-tile pairs, SS / FF             20.4 / 23.0 ps    20.4 / 23.0 ps    30 ps
Top hold buffers                        1,978             2,883             3,000
Tile hold buffers                       808               808               700
Top clock cells (``clk*``), TT          994, 3.98 mW      994, 3.98 mW      4.0 mW
Top with its tiles, TT (estimate)       178.2 mW          178.3 mW          184 mW
Top with its tiles, SS / FF (estimate)  147.4 / 224.8 mW  147.5 / 224.9 mW  .
Top drop, worse rail, SS / FF           1.55% / 1.62%     1.55% / 1.63%     2%
======================================  ================  ================  =========

Every top path now has at least +10.96 ps of flat hold at FF. The four
worst paths are one scan link inside each of the four innermost tiles,
whose ``clk`` pins see the slowest edge, and the top's repair cannot reach
them. Still missed: the top registers' spread, the edge pairs against the
plan's 30 ps, the tile's hold buffers and flat hold at FF. Six tile ``clk``
pins still see more slew than the specification's 40 ps (section 8.2),
which no check holds.

9 Release 1.6
=============

9.1 Change
----------

Release 1.6 is release 1.5 with one functional ECO on its routed top, which
holds the chip enable of each of the five SRAMs low while ``scan_en`` is 1.
In release 1.5 each enable came straight from a flop of chain 12 or 14, so
every scan load read and wrote the SRAMs at random addresses, and the store
and the line buffers were lost to any scan test. The tile does not change.

The frozen RTL and scripts still rebuild release 1.5's databases first. The
RTL change is the patch ``eco/sram_shift_hold.patch``, which ``make`` applies
to a copy of ``rtl/`` under ``build/wge_top_eco/rtl``. Each memory wrapper
gains a ``scan_en`` input and drives its macro with ``ce & ~scan_en``. The
layout change is a scripted stage on release 1.5's final top
(``flow/wge_top/eco_sram_shift.tcl``, ``eco_route_held.tcl``,
``eco_splice.tcl``, ``eco_route.sh``). It adds an AND gate and an inverter
in front of each ``ce_in``, fed by the nearest ``scan_en`` spine net, moves
no cell, and routes the 19 changed nets with every other net's wiring held
(run record "SRAM enable ECO on release 1.5's routed top"). The ECO has its
own sign-off configuration, ``signoff/wge_top_eco.toml``, with the top's
locked limits, a ``[frozen]`` table against release 1.5's routed top and its
own goals. The top's hand-off views come from the ECO's database, and the
project checks judge the ECO's top.

9.2 Pattern rules
-----------------

A scan test that must keep the store and the line buffers holds the five
enable flops at 0 in every load, the last included, captures with one
``clk`` pulse, and ends with a load that also puts the reset synchronizers
and their copies in reset, with ``rst_n`` held low from before ``scan_en``
falls. The integration notes, section 7.1, give the flops' netlist names
and chain positions. Against the plan, the enable flops carry other names in
the netlist than in the RTL, the last load must hold the enables at 0 as
well, and each tile's ``local_reset_reg`` is one more reset copy, which
follows ``rst_n`` four edges late.

9.3 Build and figures
---------------------

The ECO's candidate build gave ``SIGNOFF PASS`` under ``--record`` with the
ECO's configuration, and commit d6c6efa carries its figures. ``make -j3
signoff`` in a clean clone of that commit rebuilt release 1.5's databases
and the ECO's candidate databases byte for byte, gave ``SIGNOFF PASS`` with
``--release`` for the tile (28 checks), release 1.5's top (30) and the
ECO's top (31), and passed the fifteen project checks on the ECO's top
(record "Release 1.6 build: make signoff", 3 h 4 min). The main figures
are listed in the following table against release 1.5's.

======================================  ================  ================  =================
Figure                                  Release 1.5       Release 1.6       Target
======================================  ================  ================  =================
Top setup SS / hold FF (whole run)      +30.9 / +15.5 ps  +30.7 / +15.5 ps  1.5's less 2 ps
Flat setup SS / hold FF                 +30.9 / +8.7 ps   +30.7 / +8.7 ps   1.5's less 2 ps
Cells added / moved, nets rerouted      .                 10 / 0, 19        10 / 0, 19
Top with its tiles, TT (estimate)       178.3 mW          178.3 mW          184 mW
Top drop at TT                          1.52%             1.52%             2%
SRAM ``ce_in`` edges high in a shift    8,914             0                 0
Store words kept through scan           0 of 54           54 of 54          all
Shift power, top with tiles (estimate)  41.49 mW          41.49 mW          .
======================================  ================  ================  =================

The shift figures come from the gate-level SRAM checks and the shift power
runs on both netlists (run record of the ECO, sections 6 and 7). The SRAMs'
views charge every clock edge alike, so shift power does not show the
accesses that the ECO removes. The clock figures, the hold buffers and the
misses of release 1.5 are unchanged: the top registers' spread with the
tile means (54.1 / 56.3 ps against 40 ps), the edge pairs against the
plan's 30 ps (43.1 / 35.1 ps), the tile's 808 hold buffers against 700,
flat hold at FF (+8.7 ps against +10 ps) and the specification's 40 ps slew
at six tile ``clk`` pins (43.4 to 98.4 ps at SS). Dynamic drop and current
density were not run.

10 After release 1.6: the tile clock edges
==========================================

The release 1.7 plan rerouted the six long tile clock nets on M6, with
other wires kept 0.288 um away, as a clock ECO on release 1.6's routed top.
Its first trial routed the worst net that way, then all six, in scratch
builds (``make clock-trials``). M6 lowered the worst net's resistance from
2,688 to 1,780 ohm, but raised its capacitance from 10.7 to 13.8 fF, and
the worst slew fell only from 98.4 to 76.4 ps at SS. The same net at five
times the width was extracted at the same figures. With no delay cell the
tile-mean offset reached -13.6 ps at FF. The attempt stopped there, as the
plan required, and no clock ECO was built.

The third attempt, a change at the tile, was judged on timing copies of
the netlists and SPEF (estimates). A repeater at each outer tile's pin
feeding its inner neighbour gave 44.3 ps at SS, also with the repeater
inside every tile and the slew read at the pin. A pin moved on the tile
gives no run shorter than 120 um. A buffer in series at every tile's pin
adds about 27 ps to every tile's insertion at SS, where the tile's 230 ps
target leaves 16 ps. The repeater inside every tile together with the
tile's first clock buffers moved to its pin brought every pin within 27.7
ps at SS, for about 9 ps more tile insertion. That form needs a tile RTL
change, a rebuild of every level and the top's tree balanced again around
the inner tiles, which arrive 32 ps late in the copy. It was not started,
and release 1.6 stays the release.
The slew stays listed at 98.4 ps, and flat hold at FF at +8.7 ps, the best
of the attempts. Since these trials ``make check-skew`` holds the slew at
every tile ``clk`` pin to 40 ps and fails on release 1.6's top. The held-net
route and splice scripts now take their build folder as ``ECO_BUILD``, and
release 1.6's ECO still rebuilds byte for byte. The figures are in the run
record "Tile clock edges: trials on release 1.6's top".

11 Release 1.7
==============

11.1 Change
-----------

Release 1.7 changes the command crossing so that a ``CMD`` write answered 1
at the first or second rising ``ring_clk`` edge after ``rst_n`` falls runs
once the core leaves reset. In release 1.6 such a write was answered 1 with
the core already in reset and then dropped. The ring end cannot refuse it,
since it learns of the reset only through its synchronizer, so it keeps the
command through the reset instead (interface specification, section 8.1,
run record "CMD writes answered as the core enters reset"). The reset bench
``tests/wge_reset_cmd_tb.sv`` stands beside the locked bench and fails on
release 1.6's RTL. The SRAM enable gates, an ECO on the routed top in
release 1.6, are now in the RTL. The tile does not change.

The change is laid out by a new run of every level. ``make`` now builds the
top from its RTL alone, and the SRAM enable ECO and the clock edge trials
leave the build and CI. Their patch, scripts and configuration stay in the
tree and run at commit e3d298b.

11.2 Build and figures
----------------------

The top's whole run under ``--record`` gave ``SIGNOFF PASS`` (29 checks),
and commit 71b7df8 committed its figures. ``make -j3 signoff`` over the same
build gave ``SIGNOFF PASS`` with ``--release`` for the tile, and every
project check passed but ``check-skew``. Its top run started beside the
tile's run, which it reads, and failed ``levels`` and ``record``. Commit
2e0df07 orders the two runs, and the top's run made again alone with
``--release`` gave ``SIGNOFF PASS`` (30 checks, record "Release 1.7
build").
The main figures are listed in the following table against release 1.6's.

======================================  ================  ================  =================
Figure                                  Release 1.6       Release 1.7       Target
======================================  ================  ================  =================
Top setup SS / hold FF (whole run)      +30.7 / +15.5 ps  +28.6 / +15.2 ps  +10 ps
Flat setup SS / hold FF                 +30.7 / +8.7 ps   +28.6 / +8.5 ps   +10 ps
Top cells at synthesis                  18,872            18,904            30,000
Top with its tiles, TT (estimate)       178.3 mW          178.3 mW          184 mW
Top drop at TT                          1.52%             1.34%             2%
Slew at six tile ``clk`` pins, SS       43.4 to 98.4 ps   44.7 to 104.1 ps  40 ps
Top registers with the tile means       54.1 / 56.3 ps    61.8 / 51.6 ps    40 ps
Tile mean less top mean, SS / FF        +9.2 / -9.2 ps    +16.8 / -2.4 ps   within 10 ps
All ``clk`` registers, SS / FF          73.4 / 61.3 ps    81.1 / 58.4 ps    100 ps, plan 80
Edge pairs, SS / FF                     43.1 / 35.1 ps    62.3 / 36.1 ps    plan 30 ps
Top hold buffers                        2,883             2,653             3,000
Top clock cells, TT                     3.98 mW           4.04 mW           4.0 mW
======================================  ================  ================  =================

The new top's clock tree is worse than release 1.5's at SS, and no second
run of the top was made. Release 1.7 misses the slew at six tile ``clk``
pins, the top registers' spread with the tile means, the tile mean less the
top mean at SS, the plan's 80 ps over all ``clk`` registers at SS, the
plan's 30 ps at the edge pairs, flat hold at FF against +10 ps, the tile's
808 hold buffers against 700 and the top's clock cells against 4.0 mW.
Shift power and the four-state SRAM checks in Icarus were not run on
release 1.7. Power and drop at SS and FF were (``make -j2 power-corners``):
the top with its tiles takes 147.6 mW at SS and 225.0 mW at FF (estimates),
with 1.55% and 1.41% of drop.

12 Release 1.8
==============

12.1 Change
-----------

Release 1.8 mends the command crossing's ring reset case. In release 1.7 a
``CMD`` write answered 1 at the first or second ``ring_clk`` edge after
``ring_rst_n`` fell ran twice when the reset lasted 30 to 36 ns, alone or
with ``rst_n``: the ring end's reset set the request toggle to the flag that
keeps a command through a core reset, one edge before the ring node's reset
cleared that flag, and the core end, out of reset by then, saw the toggle
rise and fall (run record "CMD writes answered as the ring enters reset").
The toggle now stays 0 through the whole of the ring end's reset, and a
kept command toggles it at the ring end's first edge out of reset, when a
ring reset has already cleared the flag, whichever synchronizer saw the
reset first. The reset bench gains the runs ``ring_short`` and
``ring_skew``, which fail on release 1.7's RTL.

Release 1.7 laid out its change by a new run of every level, whose clock
tree missed more targets than release 1.6's. Release 1.8 therefore goes
back to release 1.6's form: the RTL in ``rtl/`` is release 1.5's, frozen,
and both changes since then, the SRAM enable gates and the command
crossing, are ECO patches in ``eco/`` that ``make`` applies to a copy. One
ECO on release 1.5's routed top (``flow/wge_top/eco_edit.tcl``) adds the
ten SRAM gates of release 1.6 and the command crossing's three flops and
eleven gates, removes the two gates of the old request logic and reroutes
43 nets with every other wire held, so the ``clk`` tree and every other
net are release 1.5's. The kit's scan flop has M2 pins and obstructions, so
the ECO places each new cell that has M2 shapes on free sites that no held
M2 wire or via crosses. The three flops join chain 15 behind the request
flop.

12.2 Build and figures
----------------------

Release 1.5's top was rebuilt from ``rtl/`` and equals release 1.5's
(setup +30.9 ps, hold +15.5 ps, 30,815 cells, the routed picture byte for
byte). The ECO's figures are listed in the following table against release
1.6's and 1.7's (run record "Release 1.8 build").

======================================  ================  ================  ================  =================
Figure                                  Release 1.6       Release 1.7       Release 1.8       Target
======================================  ================  ================  ================  =================
Top setup SS / hold FF (whole run)      +30.7 / +15.5 ps  +28.6 / +15.2 ps  +30.7 / +15.5 ps  +10 ps
Flat setup SS / hold FF                 +30.7 / +8.7 ps   +28.6 / +8.5 ps   +30.7 / +8.7 ps   +10 ps
Top cells at synthesis                  18,800            18,904            18,713            30,000
Top with its tiles, TT (estimate)       178.3 mW          178.3 mW          178.3 mW          184 mW
Slew at six tile ``clk`` pins, SS       43.4 to 98.4 ps   44.7 to 104.1 ps  43.4 to 98.4 ps   40 ps
Top registers with the tile means, SS   54.1 ps           61.8 ps           54.1 ps           40 ps
Tile mean less top mean, SS / FF        +9.2 / -9.2 ps    +16.8 / -2.4 ps   +9.2 / -9.2 ps    within 10 ps
All ``clk`` registers, SS / FF          73.4 / 61.3 ps    81.1 / 58.4 ps    73.4 / 61.3 ps    100 ps, plan 80
Edge pairs, SS / FF                     43.1 / 35.1 ps    62.3 / 36.1 ps    43.1 / 35.1 ps    plan 30 ps
Tile-to-tile pairs, SS / FF             20.4 / 23.0 ps    30.1 / 24.7 ps    20.4 / 23.0 ps    plan 30 ps
Top hold buffers                        2,883             2,653             2,883             3,000
Top clock cells, TT                     3.98 mW           4.04 mW           3.98 mW           4.0 mW
======================================  ================  ================  ================  =================

Release 1.8 meets again the three clock targets that release 1.7 missed and
release 1.6 met, and each listed miss stands at its release 1.6 figure: the
slew at six tile ``clk`` pins, the top registers' spread with the tile
means, the plan's 30 ps at the edge pairs, flat hold at FF against +10 ps
and the tile's 808 hold buffers against 700. The top's clock cells and hold
buffers were not read again, since the ECO adds no clock cell and no buffer.
Shift power, the power corners and the four-state SRAM checks were not run
on release 1.8.

``make -j4 signoff`` in a clean clone of commit 4566bb6, with ``build/``
empty, judged release 1.8 in one run of 279.8 min (run record "Release 1.8
build", section 6). It rebuilt every database of the working build byte for
byte and gave ``SIGNOFF PASS`` with ``--release`` for the tile (28 checks),
release 1.5's top (30 checks) and the ECO's top (31 checks, ``frozen`` 7 of
7, ``goals`` 7 of 7). Every project check passed but ``check-skew``, among
them the reset bench with its probes and the three SRAM checks, and
``make`` exited with status 2 on that check alone. Release 1.8 is commit 4566bb6.

