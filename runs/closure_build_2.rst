.. ===========================================================================
.. closure_build_2.rst  Second closure build: make signoff with the top's
..                      clock wires estimated at M7's figures
.. ===========================================================================

Second closure build: make signoff
==================================

1 Run
-----

``make -j3 signoff`` was started at 23:05 UTC in a fresh clone of commit
154674d, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder, on a new machine
of the same kind (15 cores, 48 GiB). It ran to its end without a stop at
01:16 UTC. Beside the closure build (``runs/closure_build.rst``) the
commit carries two changes:

* The top's flow estimates its clock wires with M7's figures
  (``set_wire_rc -clock -layer M7`` in the top's settings), where the kit
  setting gives M5's. Section 5 gives the comparison that led to it.
* The project checks run beside the whole runs (target ``signoff-checks``,
  under ``make -j3``), since they read the finished databases and views and
  not the command's output.

Each physical stage runs at eight threads; the tile's whole run took four
cores beside the top's stages, and the top's whole run eight beside the
checks. The machine is faster than the one of the earlier builds: the tile
took 21 minutes to its views (48 before), the top 73 minutes from floorplan
to GDS (135 before), and the top's whole run 36 minutes (63 before).

2 Stages
--------

Setup at SS and hold at FF, in ps, from the flow's own reports (placement
estimates up to ``4_eco``, global-route estimates at ``5_1_grt``, the
extracted routed wires from ``5_eco`` on). Cells include the taps and, at the
top, the 17 blocks; they exclude fill. The end time is that of the stage's
database.

=========  ================  ===========  ======  ======  ======
Level      Stage             End (UTC)    Setup   Hold    Cells
=========  ================  ===========  ======  ======  ======
wge_tile   2_floorplan       23:06
wge_tile   3_place           23:07        +16.8   -49.6   26,490
wge_tile   4_cts, 4_eco      23:09        +21.2   +9.9    28,661
wge_tile   5_1_grt           23:10        +0.8    +10.0   28,703
wge_tile   5_route, 6_final  23:24        +27.4   +7.9    28,703
wge_tile   views             23:26
wge_top    2_floorplan       23:26
wge_top    3_place           23:28        +4.5    -48.6   26,778
wge_top    4_cts             23:30        -57.3   +9.9    32,667
wge_top    4_eco             23:31        -54.7   -8.6    32,669
wge_top    5_1_grt           23:35        -45.4   +9.5    34,065
wge_top    5_route           00:03        +10.1   -6.1    34,065
wge_top    5_eco             00:34        +4.8    +8.9    34,651
wge_top    6_final, GDS      00:39        +4.8    +8.9    34,651
wge_top    views, pins       00:40
=========  ================  ===========  ======  ======  ======

The top's ``5_route`` line is read with the extracted wires at the start of
the repair round. The tile's stage figures and cell counts equal those of
the closure build and of release 1.0; its flow and constraints did not
change. The top's placement equals the closure build's (+4.5 ps), since the
clock wire setting acts from the clock tree on. The tree came out 20 ps less
short at setup (-57.3 against -77.5 ps) with 741 fewer cells, while the
repair at global routing bought less (-45.4 against -1.7 ps), and the top
ends at +4.8 ps where the closure build ended at +21.6 ps. Without the 17
blocks the top holds 34,634 placed cells, 379,070 with the twelve tiles'
28,703 each.

The repair round's trim, on the extracted wires, found each tile's and
region's register mean against the top's target at SS within -30.3 to +11.0
ps (tiles) and -17.2 to +13.0 ps (regions), and removed no delay cell. The
closure build had read -15 to +69 ps (tiles) and -28 to +62 ps (regions) at
the same point and removed 11.

3 Whole runs with --release
---------------------------

The tile's run gave ``SIGNOFF PASS wge_tile: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults``, its lines equal to the
closure build's but for their order and times (``runs/wge_tile_closure2.txt``).

The top's run (eight cores, 00:40 to 01:15) gave ``SIGNOFF PASS wge_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with ``lock``,
``goals`` (2 of 2) and ``record`` (17 of 17 against ``runs/signoff.csv``)
among them. Figures from its ``report.json``, beside the closure build's:

==================================  ========================  ========================
Figure                              closure build             second closure build
==================================  ========================  ========================
setup, SS, modes func and shift     +21.6 ps and +199.9 ps    +4.8 ps and +303.5 ps
hold, FF / SS / TT                  +9.2 / +15.8 / +11.1 ps   +8.9 / +28.4 / +18.5 ps
clock skew of the top's registers   89.7 ps                   55.9 ps
port skew / clock slew              43.0 ps / 42.5 ps         24.8 ps / 50.7 ps
power at TT on the workload         192.8 mW (estimate)       192.9 mW (estimate: the
                                                              SRAMs' views are typical
                                                              only)
static IR drop                      1.42%                     1.48%
die                                 139,923 um2               139,923 um2
DRC                                 0 on 290 of 1,450         0 on 290 of 1,450
                                    windows                   windows
mutants                             96.7%, control 95.0%      96.7%, control 95.0%
==================================  ========================  ========================

Verdict lines: ``runs/wge_top_closure2.txt``.

After the target, ``signoff run signoff/wge_top.toml --record -j 8`` (its
own ``--out``, 01:19 to 01:52) ran the top's whole run again on the same
databases and wrote the top's rows of ``runs/signoff.csv`` from them:
``SIGNOFF PASS wge_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`` (the command does not judge the record while it writes
it). The rows that changed: setup slack 0.011172 -> 0.004819 ns, hold slack
0.00609 -> 0.008872 ns, power 192.859 -> 192.927 mW, cell area 4039.8 ->
4031.15 um2, wire length 171,475 -> 172,099 um. The tile's rows were not
written again; its figures equal them.

The top's setup margin is the
smallest of the builds so far (+4.8 ps, on ``u_fold.overwrite_reg`` to
``fold_done_reg``), and the clock slew rose by 8.2 ps against its 60 ps
limit.

4 Project checks
----------------

The target ran ``make -k`` over the project checks from 00:40, beside the
top's whole run, and all had ended by 01:05 (the tile's run had ended at
23:40). The target ended with exit
status 2 from the checks (``wge_tile: exit status 0``, ``wge_top: exit
status 0``, ``checks: exit status 2``), from the model comparison alone.
``make check-skew`` and ``make check-flat`` were also run by hand on the same
databases, with their own ``CHECKS`` folder, as soon as the top's
``6_final`` existed; their figures equal those of the target's own run.

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``make check-scan-tile``       pass     4 chains of 871, 943 shift cycles
``make check-scan-top``        pass     16 chains, 3,558 shift cycles
``make check-four-state``      pass     no unknown control output (980 ``clk`` and
                                        107 ``ring_clk`` cycles checked, 12 of 12
                                        beats, 54 readout words)
``make check-slvt``            pass     every level at most 25% (0% SLVT)
``make check-skew``            pass     SS: 95.7 ps over all 47,478 ``clk``
                                        registers (top 52.2 ps, each tile 61.6 ps,
                                        tile mean 7.5 ps after the top's); edge
                                        pairs worst 59.6 ps against 90 ps, 67 of 403
                                        over the plan's 30 ps. FF: 89.5 ps, edge
                                        pairs worst 54.5 ps against 70 ps, 47 over
                                        30 ps
``make check-flat``            pass     SS: setup +4.8 ps, hold +28.4 ps; FF: setup
                                        +280.0 ps, hold +4.0 ps (a tile scan input,
                                        ``u_tile_r1_c2/grad_s_data[14]_reg/SI``)
``make top-check``             pass     79 checks, 0 failed
``make check-view-insertion``  pass     both levels at SS, FF and TT within 2.0 ps
``make check-model-compare``   fail     interface checks outside 5 ps: SS 12
                                        underated, 21 derated; FF 5 underated
                                        (output hold 5.4 to 18.8 ps, reset bound
                                        87.4 ps), 15 derated
``make check-abstract``        pass     the L on M1 to M9, 412 pins compared
=============================  =======  ==============================================

Skew across both levels passes for the first time: 95.7 ps at SS, against
110.4 ps in release 1.0 and 117.0 ps in the closure build. At FF it rose
from 62.8 to 89.5 ps: the tile registers' mean lies 19.8 ps before the
top's there, where it lies 7.5 ps after it at SS, and the top's registers
spread 55.9 ps (40.6 ps in release 1.0). Why the two levels' trees scale
so differently from SS to FF was not examined; the figure stays within the
100 ps. The model comparison misses as in every
earlier build, for the reason given in section 6.

5 What changed the skew
-----------------------

On the release build's routed top at SS, each register's clock arrival as
the flow estimates it (``set_wire_rc -clock -layer M5``, the kit setting)
was set against the same arrival on the extracted wires. The estimate was
slow by region: north strip +87.7 ps, west +82.2, feed +72.0, east +53.7,
south +31.3, tile ``clk`` pins +17 to +93 ps. The tree builder and the trim
before routing balance to the estimate, so the regions whose estimate is
furthest off land earliest once routed, and the trim after routing, which
only shortens chains, cannot bring an early region forward. With M7's wire
figures the same comparison read +1.8 (north), +7.3 (east), +5.5 (south),
+25.7 (west) and +23.4 ps (feed), tile pins +1 to +50 ps, and the spread of
the error over all registers fell from 17.3 to 8.9 ps. The top's clock
routes run on M4 to M7, mostly high and long, which is why M7's figures fit.

A trial from the closure build's placement (four threads, record
``runs/closure_build.rst``, section 5) reached the repair round at +4.8 /
+8.9 ps; this build repeats its figures from global routing on at eight
threads. In the flat timing the top's registers now spread 52.2 ps at SS
(89.7 ps before): north strip 573.3 to 606.4 ps, west strip 554.4 to 577.4
ps, east strip 559.5 to 601.7 ps, against 520.5 ps and up to 610.2 ps in the
closure build. Their mean (580.3 ps) lies 7.5 ps before the tile registers'
(587.8 ps), against 31.2 ps before.

6 Open
------

The row ``skew_levels`` leaves ``signoff/pending``: skew across both levels
is 95.7 ps at SS and 89.5 ps at FF, within the 100 ps of the specification,
section 8.2. The top's registers (52.2 ps at SS) still exceed their 40 ps
share, and the edge pairs (59.6 ps at SS) the plan's 30 ps; both shares are
the plan's split, the sum is met, and the tile's hop budgets rest on the
measured neighbour skew (section 8.1).

The model comparison stays open: ``write_timing_model`` writes one
clock-to-output table a clocked output for early and late alike (the late
arrival), so the model reads output hold 5 to 34 ps better than the top's
own timing, and it has no recovery group for the reset bound. The command
has no option for an early model. The differences stand in the integration
notes as a margin that the chip keeps at the top's outputs.

With the model comparison open, ``make signoff`` ends with exit status 2,
and the design is not signed off, though the sign-off command passes at both
levels and every other project check passes.
