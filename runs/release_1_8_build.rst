.. ===========================================================================
.. release_1_8_build.rst  Release 1.8 build: one ECO on release 1.5's top
.. ===========================================================================

Release 1.8 build
=================

1 Run
-----

Release 1.8 lays out the command crossing's change (run records "CMD writes
answered as the core enters reset" and "CMD writes answered as the ring
enters reset") and the SRAM enable gates of release 1.6 as one ECO on
release 1.5's routed top. ``rtl/`` holds release 1.5's RTL, and both changes
are patches in ``eco/`` that ``make`` applies to a copy in
``build/wge_top_eco/rtl/``. Release 1.7's new run of every level gave a
clock tree that missed more targets than release 1.6's, and the ECO keeps
release 1.5's tree.

The build ran in the working checkout. ``build/`` held release 1.7's tile,
which equals release 1.3's, since the tile's RTL and scripts did not change.
``make top-final`` rebuilt release 1.5's top from its RTL (22:07 to 00:30
UTC), ``make eco-final`` made the ECO (00:30 to 00:55), and ``make
handoff``, the whole runs and the project checks followed, beside the bench
work, CI and a ``make -j3 signoff`` in a clean clone that was stopped.
``make -j4 signoff`` in a clean clone then judged release 1.8 in one run
(section 6).

2 Release 1.5's top
-------------------

The rebuilt top equals release 1.5's. The flow's final report gives setup
+30.9 ps and hold +15.5 ps, the placed top without fill has 30,815 cells of
82,436.8 um2, and the routed picture ``runs/wge_top_route.png`` is byte for
byte the one that release 1.6 committed. Release 1.5's figures in
``runs/signoff.csv``, which the release 1.5 candidate's whole run under
``--record`` wrote, stand again for ``wge_top``, and the top's whole run
with ``--release`` passed ``record`` against them (17 of 17 figures).

3 ECO
-----

``flow/wge_top/eco_edit.tcl`` reads release 1.5's ``6_final.odb`` and
sources the two edits. ``eco_sram_shift.tcl`` adds release 1.6's ten gates
as before. ``eco_cmd_crossing.tcl`` finds the crossing by its flops and the
XNOR of its two toggles, adds ``u_cmd_cdc.load_last_reg``,
``u_cmd_cdc.leaving_reg`` and ``u_cmd_cdc.keep_reg`` (``SDFHx1``, on the
request flop's ``ring_clk`` leaf and scan enable) and eleven gates, moves
the three loads of the old XNOR output to the gated one, drives the request
flop from the new logic, and removes the two gates that no longer reach a
load. The new flops follow the request flop in chain 15, and the stage writes
the ECO's chain listing. The new flops take the names that synthesis of the
patched RTL gives them, so the equivalence check pairs every register. The
tool's lines follow.

::

    [INFO FLW-0346] idle from _14969_ on _06505_, 3 loads
    [INFO FLW-0348] _27831_ (OA21x2_ASAP7_75t_R) removed
    [INFO FLW-0348] _27830_ (AOI21x1_ASAP7_75t_R) removed
    [INFO FLW-0307] 41 nets to route, listed in build/wge_top_eco/eco_nets.txt
    [INFO FLW-0333] u_cmd_cdc.load_last_reg on free sites clear of held M2 shapes, 1.998 um from its target
    [INFO FLW-0333] u_cmd_cdc.leaving_reg on free sites clear of held M2 shapes, 2.538 um from its target
    [INFO FLW-0333] u_cmd_cdc.keep_reg on free sites clear of held M2 shapes, 2.700 um from its target
    [INFO FLW-0333] eco_cmd_same_gate on free sites clear of held M2 shapes, 0.432 um from its target
    [INFO FLW-0304] 436 fill cells removed beside the new cells
    [INFO FLW-0331] 24 cells added, 2 removed

A first trial of the stage on a copy of the routed top (``5_align``) let
the legalizer place every new cell. The kit's scan flop has M2 pins and
obstructions, and the held-net route then reported shorts between held M2
wires and the new flops, and between the rerouted scan enable net and a held
``clk`` leaf net at a flop's pin, in every round, since keep-outs cannot move
a held wire.

::

    violation type: Short
        srcs: net:either_rst_n inst:u_cmd_cdc.keep_reg
        bbox = (47.7310, 7.7400) - (47.8310, 7.7580) on Layer M2
    violation type: Short
        srcs: net:net3452 net:clknet_leaf_15_clk_root_west04063
        bbox = (47.5510, 7.7760) - (47.8340, 7.7940) on Layer M2

The stage now places each new cell that has M2 shapes (the three flops and
the XOR) on the nearest free sites that no held M2 wire or via crosses,
keeping 36 nm from each, and legalizes the other cells around them. On the
same copy the route was then clean after two rounds, and so it was on
release 1.5's top: round 1 left four corner spacing violations on M3, which
became keep-outs, and round 2 none.

4 Whole runs
------------

The ECO's ``--record`` run with ``--only
size,equiv,frozen,placement,routing,power,slack,constrained,exceptions,goals``
renewed ``wge_top_eco``'s figures in ``runs/signoff.csv``: 18,713 cells at
synthesis, 3,721.2 um2 of cell area, setup +30.7 ps, hold +15.5 ps, 178.29
mW (estimate), 26,627 timed endpoints. ``frozen`` passed 7 of 7 items, with
the three flops under ``clock_tree`` and the two removed gates under
``placement`` listed. ``goals`` failed there on 43 rerouted nets against a
bound of 41: the command counts the two nets of the removed gates beside
the 41 that the stage routes, and the bound is now 43. The bench figures of
the goals were not measured in that run.

The whole runs with ``--release`` followed in the working checkout, the
tile's and the two tops' side by side. Release 1.5's top passed 29 checks,
among them ``record`` (17 of 17 figures) and ``drc``, and failed ``levels``,
because the tile's whole run on record was release 1.7's, whose RTL hash no
longer matched the restored ``rtl/``. The tile's new run gave ``SIGNOFF PASS
wge_tile: 28 passed`` (``record`` 16 of 16). ``levels`` then passed for both
tops in runs of their own (``--only levels``). The command's lines are in
``runs/wge_tile_release18.txt``, ``runs/wge_top_release18.txt`` and
``runs/wge_top_eco_release18.txt``. The ECO's whole run with ``--release`` gave ``SIGNOFF
PASS wge_top_eco: 31 passed``, its ``levels`` after the tile's new run had
ended, ``record`` 17 of 17, ``goals`` 7 of 7 and ``mutants`` with the locked
bench alone (survivors 12, 93 and 106, section 4 of Tuna-WGE
verification).

5 Project checks
----------------

``make signoff-checks`` in the working checkout judged the ECO's top. Every
check that had ended when this was written passed but ``check-skew``, which
fails on its slew verdict at SS and FF; ``check-sram-boundary`` was still
running, and it passed in the sign-off run (section 6). The verdict lines
follow.

::

    scan_shift: PASS, 4 chains, 943 shift cycles
    scan_shift: PASS, 16 chains, 3558 shift cycles
    four_state: PASS
    slvt_share: PASS, every level at most 25%
    clock_skew: FAIL, flat at SS, 1 check(s)
    clock_skew: FAIL, flat at FF, 1 check(s)
    flat_timing: PASS, setup and hold at SS
    flat_timing: PASS, setup and hold at FF
    view_insertion: PASS, tile and top at SS, FF and TT within 2.0 ps
    model_compare: PASS, every interface at SS (derated) within 5.0 ps
    model_compare: PASS, every interface at FF (derated) within 5.0 ps
    check_abstract: PASS, build/wge_top_eco/views/wge_top.lef
    handoff_sdc_check: PASS, all twelve files within 1.0 ps at every interface
    79 checks, 0 failed, on build/wge_top_eco/6_final.odb
    sram_shift: PASS, ce_in low at all 3550 shift edges of 5 macros, 16 chains intact
    sram_retention: PASS, 54 words of channel 5 kept through 3 loads, 2 captures and a reset

The view insertion and hand-off SDC lines are summarised here, one line for
six. Flat timing gives setup +30.7 ps and hold +25.7 ps at SS, and setup
+283.9 ps and hold +8.7 ps at FF, release 1.6's figures.

The new project check ``make check-reset-bench`` (``scripts/reset_bench.sh``)
builds the reset bench with its probes on the patched RTL. It was run by the
script on its own beside the other checks, and on release 1.7's RTL to see
it fail.

::

    reset_bench: edges PASS
    short ring resets: 220 cases, 0 failed (0 by the request toggle check, 0 by the end-to-end checks)
    reset_bench: ring_short PASS
    skewed ring resets: 183 dropped, 37 started once, 0 twice, 0 partly or late; 220 cases, 0 failed (0 by the request toggle check, 0 by the end-to-end checks)
    reset_bench: ring_skew PASS
    reset_bench: PASS, edges ring_short ring_skew on build/wge_top_eco/rtl

    reset_bench: edges FAIL (BENCH FAIL (88 errors))
    reset_bench: ring_short FAIL (BENCH FAIL (283 errors))
    reset_bench: ring_skew FAIL (BENCH FAIL (242 errors))
    reset_bench: FAIL on /var/cache/tuna-wge/scratch/rtl_r17

``make check-skew`` on the ECO's top gives release 1.6's clock figures to
the 0.1 ps, since the ECO leaves every ``clk`` net alone. The figures of
release 1.6, 1.7 and 1.8 are listed in the following table.

======================================  ================  ================  ================  =================
Figure                                  Release 1.6       Release 1.7       Release 1.8       Target
======================================  ================  ================  ================  =================
Tile mean less top mean, SS / FF        +9.2 / -9.2 ps    +16.8 / -2.4 ps   +9.2 / -9.2 ps    within 10 ps
All ``clk`` registers, SS / FF          73.4 / 61.3 ps    81.1 / 58.4 ps    73.4 / 61.3 ps    100 ps, plan 80
Top clock cells, TT                     3.98 mW           4.04 mW           3.98 mW           4.0 mW
Top registers with the tile means, SS   54.1 ps           61.8 ps           54.1 ps           40 ps
Edge pairs, SS, pairs over 30 ps        43.1 ps, 46       62.3 ps, 103      43.1 ps, 46       plan 30 ps
Tile-to-tile pairs, SS / FF             20.4 / 23.0 ps    30.1 / 24.7 ps    20.4 / 23.0 ps    plan 30 ps
Slew at the six tile ``clk`` pins, SS   43.4 to 98.4 ps   44.7 to 104.1 ps  43.4 to 98.4 ps   40 ps
Flat hold at FF                         +8.7 ps           +8.5 ps           +8.7 ps           +10 ps
======================================  ================  ================  ================  =================

The top's clock cells were not read again on release 1.8: the ECO adds three
``ring_clk`` sinks to one leaf and no clock cell, so the figure is release
1.5's. The 135 ``ring_clk`` registers arrive 165.3 to 179.4 ps after the pin
at SS (mean 173.8) and 96.4 to 106.4 ps at FF (mean 102.4).

6 Sign-off run
--------------

A first ``make -j3 signoff`` began in a clean clone of commit c6a84e0 with
``build/`` empty, stopped at once on a missing rule for the base's chain
listing, and began again at commit 2ea6a1b at 02:08 UTC. It gave ``SIGNOFF
PASS wge_tile: 28 passed`` with ``--release``, rebuilt the top's stages up
to global routing byte for byte, and was stopped at 03:20 in the top's
detailed routing, since it could not end in the time left.

The sign-off run of release 1.8 is ``make -j4 signoff`` in a clean clone of
commit 4566bb6 with ``build/`` empty at the start, from 04:49 to 09:29 UTC
(279.8 min). Release 1.8 is commit 4566bb6, and the commits from a79954a,
where the layout inputs last changed, to 4566bb6 change only documents, run
records and the text of the pending row. ``-j4`` in place of ``-j3`` leaves make a
free job slot, so that a second project check runs beside the first while
the two tops' whole runs go on. The run's
databases equal the working build's byte for byte: the tile's
``6_final.odb``, the top's ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.v`` and chain
listing, and the ECO's ``1_edit.odb``, ``eco_nets.txt``, chain listing,
``6_final.odb`` and ``6_final.v`` (compared by MD5). ``make`` exited with
status 2, on ``check-skew`` alone. The verdicts are listed in the following
table, and the command's check lines are in ``runs/wge_tile_signoff18.txt``,
``runs/wge_top_signoff18.txt``, ``runs/wge_top_eco_signoff18.txt`` and
``runs/checks_signoff18.txt``.

==================================  ============================================================
Part                                Verdict
==================================  ============================================================
tile whole run, ``--release``       ``SIGNOFF PASS wge_tile: 28 passed``, ``record`` 16 of 16;
                                    mutant survivor 94 (Tuna-WGE verification, section 4)
release 1.5's top, ``--release``    ``SIGNOFF PASS wge_top: 30 passed``, ``levels`` and
                                    ``record`` (17 of 17) after the tile's run; survivors 11
                                    and 104 (the locked bench's numbering on ``rtl/``)
ECO's top, ``--release``            ``SIGNOFF PASS wge_top_eco: 31 passed``, ``frozen`` 7 of 7,
                                    ``goals`` 7 of 7, ``record`` 17 of 17; survivors 12, 93
                                    and 106
project checks on the ECO's top     every check passed but ``check-skew``, which fails on its
                                    slew verdict at SS and FF (six tile ``clk`` pins, 43.4 to
                                    98.4 ps at SS, 40.2 to 96.0 ps at FF); ``check-sram-boundary``
                                    passed (no access at 52 watched edges)
==================================  ============================================================

The project checks give the figures of section 5: flat setup +30.7 ps and
hold +25.7 ps at SS, setup +283.9 ps and hold +8.7 ps at FF; all ``clk``
registers 73.4 ps at SS, tile mean less top mean +9.2 ps, top registers with
the tile means 54.1 ps. The two tops' whole runs took 3,212 s and 3,241 s
with ``-j 8`` each, ``drc`` the longest check in both.

7 Not run
---------

Shift power, the power and drop corners at SS and FF and the four-state
Icarus runs of the SRAM checks were not run on release 1.8; their figures
are release 1.6's (run record "SRAM enable ECO on release 1.5's routed
top", sections 6 to 8). The ECO's ``ring_clk`` cells lie in the crossing's
corner of the west strip and change no ``clk`` path.
