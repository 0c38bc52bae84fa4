.. ===========================================================================
.. release_1_7_build.rst  Release 1.7 build: a new run of every level
.. ===========================================================================

Release 1.7 build
=================

1 Run
-----

Release 1.7 fixes the command crossing for a ``CMD`` write answered as the
core enters reset (run record "CMD writes answered as the core enters
reset") and carries the SRAM enable gates of release 1.6 in the RTL. The
RTL change is laid out by a new run of every level, not by an ECO on
release 1.6's routed top, so ``make`` builds the top from its RTL with no
ECO stage. The ECO's patch, scripts and configuration stay in the tree
outside the build and run at commit e3d298b.

``build/`` began empty. The tile and the top were built by ``make tile
tile_views`` and ``make top-final`` in the working checkout, with the RTL
and scripts of commit a7c9f11 (15 cores, 48 GiB, the flow's threads pinned), beside the bench
runs and CI. The top's whole run under ``--record`` followed, then ``make
-j3 signoff`` over that build, which redid no stage.

2 Stages of the top
-------------------

The tile's stages gave release 1.3's figures again: its whole run with
``--release`` passed ``record`` (16 figures against ``runs/signoff.csv``).
The top's stages are listed in the following table with the flow's own
timing reports.

==========  ===========  ==================  =================================
Stage       End (UTC)    Setup / hold (ps)   Notes
==========  ===========  ==================  =================================
1_synth     16:18        .                   18,904 cells
4_eco       16:26        -23.5 / -3.8        after the tree and its repair
5_route     17:05        .                   0 violations after routing
5_align     17:45        +9.5 / -34.2        clock groups aligned, rerouted
5_eco       18:21        +28.6 / +15.2       1,329 hold buffers in the round
5_vt        18:22        +28.6 / +15.2       nothing to swap
6_final     18:27        +28.6 / +15.2       fill, extraction, GDS
==========  ===========  ==================  =================================

3 Whole runs
------------

The top's whole run under ``--record`` gave ``SIGNOFF PASS wge_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``, with
setup +28.6 ps at SS, hold +15.2 ps at FF, 0 DRC violations, 178.34 mW at
TT with its tiles (estimate) and 1.34% static drop
(``runs/wge_top_record17.txt``), and its figures were committed to
``runs/signoff.csv`` at commit 71b7df8. The verdicts of ``make -j3 signoff`` are
given in section 5.

4 Project checks
----------------

The project checks were first run on the build alone, then by ``make -j3
signoff``. Each passed except ``check-skew``, whose slew verdict fails at
six tile ``clk`` pins. The clock figures of ``check-skew`` are listed in the
following table against release 1.6's.

======================================  ================  ================  =================
Figure                                  Release 1.6       Release 1.7       Target
======================================  ================  ================  =================
Slew at the tile ``clk`` pins, SS       43.4 to 98.4 ps   44.7 to 104.1 ps  40 ps
Slew at the tile ``clk`` pins, FF       40.2 to 96.0 ps   41.6 to 101.4 ps  40 ps
All ``clk`` registers, SS / FF          73.4 / 61.3 ps    81.1 / 58.4 ps    100 ps, plan 80
Top registers with the tile means       54.1 / 56.3 ps    61.8 / 51.6 ps    40 ps
Tile mean less top mean, SS / FF        +9.2 / -9.2 ps    +16.8 / -2.4 ps   within 10 ps
Edge pairs, SS / FF                     43.1 / 35.1 ps    62.3 / 36.1 ps    budget 80 / 70
Edge pairs beyond 30 ps, SS / FF        46 / 2            103 / 2           plan 0
Tile-to-tile pairs, SS / FF             20.4 / 23.0 ps    30.1 / 24.7 ps    plan 30 ps
Worst tile's own spread, SS             32.7 ps           32.7 ps           40 ps
Flat setup SS / hold FF                 +30.7 / +8.7 ps   +28.6 / +8.5 ps   +10 ps
Top hold buffers                        2,883             2,653             3,000
Top clock cells (``clk*``), TT          994, 3.98 mW      1,004, 4.04 mW    4.0 mW
======================================  ================  ================  =================

The new run's clock tree came out worse than release 1.5's at SS. The
north strip's registers arrive early against the tiles (the worst edge
pair is ``grad_data_c2[13]_reg`` into tile r0 c2, 62.3 ps), and the tiles
of columns 1 and 2 of row 0 late (their register means 567.6 and 569.0 ps
against 541.8 ps for r2 c0). The alignment stage starts from the flow's
own tree and did not bring the strip back to release 1.5's figures. The
flat hold at FF is again one scan link inside each of the four innermost
tiles (+8.53 ps in u_tile_r1_c2). No second run of the top was made.

The SRAM checks printed the enable and reset flops' chain positions of the
new netlist, which the integration notes, section 7.1, now give.

5 Verdicts of make signoff
--------------------------

``make -j3 signoff`` ran in the working checkout at commit 71b7df8 over the
finished build, from 19:26 to 20:27 UTC, and redid no stage. It ended with
exit status 2.

=========  =========================================================================  =================================
Part       Result                                                                     Excerpt
=========  =========================================================================  =================================
Tile       ``SIGNOFF PASS wge_tile: 28 passed; not applicable: frozen, macros,        ``runs/wge_tile_release17.txt``
           antenna, rebuilt, levels, faults``
Top        ``SIGNOFF FAIL wge_top: 28 passed; failed: levels, record``
Checks     exit status 2: every check passed but ``check-skew`` (slew verdict at SS
           and FF)
=========  =========================================================================  =================================

The top's run failed ``levels`` ("wge_tile: no run of its own has judged
this GDS") and ``record`` (``power_mw`` 39.28 against 178.34). Over a
finished build the target started the tile's and the top's runs together,
and the tile's run empties its folder first, so the top's run found no
tile run and counted no power for the twelve tiles. Commit 2e0df07 makes
the top's run wait for the tile's. The top's run was then made again alone
with ``--release``, the same command as the target's, beside the tile's
finished run, from 20:21 to 20:57 UTC. It gave ``SIGNOFF PASS wge_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``
(``runs/wge_top_release17.txt``), with ``levels`` and ``record`` (17
figures) among its checks. The tile, the top and every project check but
``check-skew`` have therefore passed on release 1.7's databases, though not
in a single run of ``make signoff``, and no clean clone was built.

6 Power at SS and FF
--------------------

``make -j2 power-corners`` on the same build passed all four runs. The
figures are listed in the following table (estimates, since the SRAMs'
views are typical only).

==========  ============  ============  ============  ============
Corner      Tile power    Tile drop     Top power     Top drop
==========  ============  ============  ============  ============
SS          9.21 mW       0.29%         147.6 mW      1.55%
FF          15.19 mW      0.31%         225.0 mW      1.41%
==========  ============  ============  ============  ============
