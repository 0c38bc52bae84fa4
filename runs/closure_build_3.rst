.. ===========================================================================
.. closure_build_3.rst  Third closure build: make signoff with the top's
..                      late and early timing views
.. ===========================================================================

Third closure build: make signoff
=================================

1 Run
-----

``make -j3 signoff`` was started at 03:11 UTC in a fresh clone of commit
1e5d67f, beside the working checkout (so that the ``lock`` check finds the
locked limits), with ``build/`` a link to an empty folder, on the machine of
the second closure build (15 cores, 48 GiB). It ran to its end without a stop
at 05:38 UTC and exited with status 0 (2 h 27 min). Beside the second closure build
(``runs/closure_build_2.rst``, commit 154674d) the commit carries one change
to what is built, the top's timing views (``runs/timing_views.rst``): a late
and an early view a corner with the block's derates, and the model
comparison and view insertion that read them. The pending list is empty at
this commit. No layout input changed.

The continuous-integration command (``env -u HOME bash .ci/run`` in another
clean clone of the same commit) ran beside the build at ``nice 10`` from
03:55 to 04:10 UTC and passed.

2 Stages
--------

Every database equals the second closure build's: the tile's routed netlist
and views, and the top's synthesis netlist, global-route database, routed
netlist and DEF are byte for byte equal, and so are both levels' extracted
parasitics but for the SPEF date line. The stage figures of
``runs/closure_build_2.rst``, section 2, therefore stand for this build. End
times of the stages:

=========  =====================================================================
Level      Stage ends (UTC)
=========  =====================================================================
wge_tile   2_floorplan 03:12, 3_place 03:14, 4_cts 03:15, 4_eco 03:16,
           5_1_grt 03:17, 5_route and 6_final 03:33, views 03:35
wge_top    2_floorplan 03:35, 3_place 03:38, 4_cts 03:40, 4_eco 03:41,
           5_1_grt 03:47, 5_route 04:19, 5_eco 04:52, 6_final 04:53,
           GDS and views 04:58 to 05:00
=========  =====================================================================

The top's detailed routing took 32 minutes (28 in the second closure build)
and the repair round 33 (31): the continuous-integration run shared the
machine from 03:55 to 04:10.

3 Whole runs with --release
---------------------------

The tile's run (03:35 to 03:52) gave ``SIGNOFF PASS wge_tile: 28 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults``, its
lines equal to the second closure build's but for their times
(``runs/wge_tile_closure3.txt``).

The top's run (eight cores, 05:00 to 05:38) gave ``SIGNOFF PASS wge_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with ``lock``,
``goals`` and ``record`` (against ``runs/signoff.csv``) among them
(``runs/wge_top_closure3.txt``). Every figure of its ``report.json`` equals
the second closure build's: setup +4.8 ps at SS (modes func and shift +4.8
and +303.5 ps), hold +8.9 / +28.4 / +18.5 ps at FF / SS / TT, clock skew of
the top's registers 55.9 ps, port skew 24.8 ps, clock slew 50.7 ps, power
at TT on the workload 192.9 mW (estimate: the SRAMs' views are typical
only), static IR drop 1.48%, DRC 0 on the drawn windows, mutants 96.7%
(control 95.0%).

4 Project checks
----------------

The target ran ``make -k`` over the project checks from 05:00, beside the
top's whole run, and all had ended by 05:25 with status 0. Every check's
figures equal the second closure build's, but the two that read the top's
new views.

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``make check-scan-tile``       pass     4 chains of 871, 943 shift cycles
``make check-scan-top``        pass     16 chains, 3,558 shift cycles
``make check-four-state``      pass     no unknown control output (980 ``clk`` and
                                        107 ``ring_clk`` cycles checked)
``make check-slvt``            pass     every level at most 25% (0% SLVT)
``make check-skew``            pass     SS: 95.7 ps over all ``clk`` registers (top
                                        52.2 ps, each tile 61.6 ps); edge pairs worst
                                        59.6 ps against 90 ps. FF: 89.5 ps, edge pairs
                                        worst 54.5 ps against 70 ps
``make check-flat``            pass     SS: setup +4.8 ps, hold +28.4 ps; FF: setup
                                        +280.0 ps, hold +4.0 ps
``make top-check``             pass     79 checks, 0 failed
``make check-view-insertion``  pass     both levels at SS, FF and TT within 2.0 ps
                                        (the top's views within 0.0 ps)
``make check-model-compare``   pass     the top's late and early views within 0.6 ps
                                        of its own timing at every interface, at SS
                                        and FF (tolerance 5 ps)
``make check-abstract``        pass     the L on M1 to M9, 412 pins compared
=============================  =======  ==============================================

The model comparison passes for the first time. Its table equals the one of
``runs/timing_views.rst``, section 5, which was made on the second closure
build's database, and the views written in this build equal those of that
record byte for byte.

5 Why the skew across both levels grows from SS to FF
----------------------------------------------------

The second closure build left this unexamined. On this build's databases,
each level alone (its own SDC, extracted wires, without derates), the
capture clock path to 26 registers drawn evenly from the register list was
split into cell delay (lines of output pins) and wire delay (lines of input
pins) from ``report_checks -format full_clock_expanded -fields
{input_pins}`` (``scripts/clock_split.tcl``, run by hand for both levels at
SS and FF; it is not part of ``make``).

===========================  ==============  ==============  =======
Per register (ps)            SS              FF              FF / SS
===========================  ==============  ==============  =======
tile: cells / wires          282.7 / 35.1    143.9 / 22.1    0.51 / 0.63
top: cells / wires           483.4 / 88.0    278.9 / 86.0    0.58 / 0.98
===========================  ==============  ==============  =======

The tile's tree is built of RVT buffers (157 ``BUFx12_ASAP7_75t_R`` stages
on these paths), the top's of LVT ones (202 ``BUFx4_ASAP7_75t_L`` delay
stages, 105 ``BUFx16f_ASAP7_75t_L``, 99 ``BUFx12_ASAP7_75t_L``): each
level's settings name its clock buffers, RVT in the tile's
(``flow/wge_tile/setup.tcl``) and LVT in the top's
(``flow/wge_top/setup.tcl``). RVT cells lose about half their delay from SS to FF, LVT cells about
40%, and the top's wires, one set of RC rules for both corners, keep
theirs. The tile registers' mean therefore falls from 7.5 ps after the
top's at SS to 19.8 ps before it at FF, which widens the spread across both
levels at FF. Building both trees of one threshold voltage would make them
track across corners; it was not tried.

6 Open
------

Every whole run and every project check passes, and the pending list is
empty. The weaknesses that stay are those of the second closure build: the
top's setup margin of +4.8 ps at SS and flat hold of +4.0 ps at FF, the edge
pairs above the plan's 30 ps (within the tile's budgets), skew across both
levels of 89.5 ps at FF (its cause in section 5), and the
tile's views in ``write_timing_model``'s form (``runs/timing_views.rst``,
section 7).
