.. ===========================================================================
.. wge_tile_route.rst  Tile routing, final views and sign-off run
.. ===========================================================================

Routing and sign-off of wge_tile
================================

1 Run
-----

The tile was taken from ``build/wge_tile/4_eco.odb`` to GDS with
``make tile_final``. This runs ``flow/lib/route.tcl`` and
``flow/lib/finish.tcl``, streams the GDS with the kit's ``def2stream.py`` and
writes the abstract LEF and the SS, FF and TT timing views of the routed tile,
each from its own OpenROAD run with one corner loaded. OpenROAD used four
threads. Make was given ``-o build/synth/wge_tile.v`` because the synthesis
rule depends on every file in ``rtl/``, and the top's RTL was newer than the
tile netlist while the tile's own RTL was unchanged.

The flow was run twice from ``4_eco`` and gave the same DEF and netlist
both times. The steps of the second run took the times listed below on the
shared machine.

=================================================== ==========
Step                                                Time (s)
=================================================== ==========
Global route and repair on global routes            55
Detailed route (4 threads)                          1,866
Fill, final views, extraction and IR analysis       75
GDS stream                                          6
LEF and three timing views                          53
Sign-off of timing, layout and decks (``-j 4``)     528
=================================================== ==========

Detailed routing took 1,652 s in the first run.

2 Global route
--------------

Global routing used the kit's adjustment of 0.25 on M2 to M6 and finished
without overflow, so no layer or density change was needed. The final
congestion report of the global router is given in the next table.

====== ========== ======= =======
Layer  Resource   Demand  Usage
====== ========== ======= =======
M2     154,869    60,802  39.3%
M3     221,760    107,084 48.3%
M4     170,353    16,219  9.5%
M5     163,548    10,515  6.4%
M6     103,886    23      0.0%
====== ========== ======= =======

With global-route parasitics the tile read -20.2 ps of setup slack at SS, on
eight endpoints in the adder's operand select (``adder.aligned_1``). Repair
on the global routes resized 50 cells (44 of them to LVT), inserted six
buffers, removed one and cloned one, which brought setup to +0.7 ps. It also
added 26 hold buffers to reach the 10 ps hold margin at FF, where the worst
path had +6.4 ps. The tile then held 28,266 cells.

3 Detailed route
----------------

The detailed router reached zero violations in its 16th iteration. The count
after each iteration that changed it is listed below.

========== ======= ======= ======= ======= ======= ======= ======= =======
Iteration  0       1       2       3       4       6       8       11
========== ======= ======= ======= ======= ======= ======= ======= =======
Violations 4,759   466     277     33      23      10      6       1
========== ======= ======= ======= ======= ======= ======= ======= =======

The routed tile has 112,397 um of signal wire (M2 29,990, M3 62,946,
M4 13,892, M5 5,551 and M6 18 um) and 250,592 vias. Peak memory was 9.4 GB.
Most signal wire lies on M2 and M3, while M4 to M6 stay nearly empty.
The kit has no antenna rules, and ``check_antennas`` found no violation.

4 Final views
-------------

Fill takes 31,711 cells of the kit's DECAP and FILLER masters, in both Vt
flavours, and ``check_placement`` is clean after it. The final database,
DEF, GDS and netlist (without taps and fill) are in ``build/wge_tile`` as
``6_final.*``, and the views are in ``build/wge_tile/views``. The SS view
gives 524 ps from ``clk`` to ``act_e_valid`` at a load of 2 fF, against
525 ps in a direct timing run on the routed tile without derates. Note that the
``6_final`` stage report counts the fill among its cells (59,977 cells,
utilisation 1.000). Without fill the tile holds 28,266 cells, of which 980
are taps, at 58.1% utilisation.

5 Timing
--------

Post-route timing was read with parasitics extracted by OpenRCX with the kit's
rules, setup at SS and hold at FF. The figures of each stage are listed
below.

====================== ====== ============ ============== ============== =============
Stage                  Cells  Utilisation  Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)
====================== ====== ============ ============== ============== =============
4_eco (placement RC)   28,234 58.1%        +24.4          0.0            +9.9
5_1_grt before repair  28,234 58.1%        -20.2          -96.9          +6.4
5_1_grt                28,266 58.1%        +0.7           0.0            +10.1
6_final (extracted)    28,266 58.1%        +31.5          0.0            +7.9
====================== ====== ============ ============== ============== =============

Setup gained 30.8 ps from global to detailed routing. Sign-off found the same
setup and hold slack as the flow (31.517 ps and 7.897 ps), so no post-route
ECO was run. The worst setup path is the operand select into
``kernel[2].lanes[0].element.adder.aligned_1[0]_reg``, and the worst hold path
is a scan link (``QN`` to ``SI``) inside ``kernel[0].lanes[0].element``.

6 Sign-off
----------

Sign-off was run on the timing, layout and deck groups with::

    signoff run signoff/wge_tile.toml --only timing,layout,decks \
        --out build/signoff/wge_tile_layout -j 4

In the first run every check passed except ``power`` and ``ir``, which could
not start because the tile's design entry named no testbench at the time.
The entry now names the top's testbench, with the tile instance
``dut.u_tile_r0_c0``, and the final run on the rebuilt files passed every
check of the three groups. Its results are listed in the following table.

============ ======== ======================================================
Check        Result   Figures
============ ======== ======================================================
placement    pass     27,286 placed cells, 3,708.1 um2, 58.1%, taps 12.4 um
grid         pass     VDD and VSS fed and connected
routing      pass     0 violations, opens and shorts, no net above M6
antenna      n/a      the kit has no antenna rules
macros       n/a      no macro in the tile
power        pass     12.41 mW at TT on the run ``test=workload``
ir           pass     0.28% on VDD and 0.26% on VSS (limit 1%)
slack        pass     setup +31.5 ps (func, SS), hold +7.9 ps (func, FF)
clocks       pass     skew 58.8 ps, port skew 23.5 ps, clock slew 20.5 ps
electrical   pass     worst slew 306 ps of 320 ps, capacitance 18.0 of 23.0 fF
parasitics   pass     all 27,079 loaded nets annotated at each corner
corners      pass     SS, TT and FF, one set of RC rules
sdc          pass
constrained  pass     14,208 timed endpoints
exceptions   pass     2 exceptions, 0 excepted endpoints
drc          pass     0 judged markers in 36 of 72 windows
lvs          pass     219 ports labelled, 0 opens, shorts and untapped wells
============ ======== ======================================================

The slack of each mode and corner at sign-off is given below.

====== ====== ============== =============
Mode   Corner Setup (ps)     Hold (ps)
====== ====== ============== =============
func   SS     +31.5          +30.4
func   TT     +173.3         +15.9
func   FF     +237.2         +7.9
shift  SS     +5,625.1       +30.4
shift  TT     +5,738.3       +15.9
shift  FF     +5,802.2       +7.9
====== ====== ============== =============

The deck checks a sample of the die's 10 um windows. A second draw of 36
windows (``--seed 2``) was also clean. The 11,679 markers of the first draw
lie in rules that stock ASAP7 blocks also break and are not judged.

7 IR drop
---------

Sign-off feeds each supply at the tile's 51 M6 pin shapes and takes the power
of the workload run. The worst drop is 1.94 mV (0.28%) on VDD and 1.82 mV
(0.26%) on VSS, against the tile's limit of 1%.

The final stage of the flow also analyses the grid with PDNSim, with power
from the timer's default activity, as a check that needs no testbench. Its
results are listed in the next table.

====== ============ =========== ========== ==========
Corner Supply (V)   Power (mW)  VDD drop   VSS drop
====== ============ =========== ========== ==========
SS     0.63         28.1        0.69%      0.74%
TT     0.70         35.7        0.71%      0.78%
FF     0.77         47.2        0.78%      0.85%
====== ============ =========== ========== ==========

The TT row comes from a separate OpenROAD run with only the TT libraries
loaded. The default activity gives about three times the power of the
workload run at TT, and the drop is larger in proportion.

8 Open points
-------------

The following points are not closed by this run:

* The function and logic groups were not run here.
* The deck ran on two draws of 36 of the 72 windows, which may overlap, and
  not on the whole die.
* Hold at FF is +7.9 ps. Hold inside a block can read 4 to 6 ps worse in flat
  timing of the whole chip than in the block alone, which would leave about
  2 ps.
* Power and IR drop are judged on one tile instance of the top's workload.

9 Report lines
--------------

Global router::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total           814416        194643           23.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 154017 um

Detailed router::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:55:27, elapsed time = 00:31:06, memory = 8870.52 (MB), peak = 9436.21 (MB)
    Total wire length = 112396 um.
    Total number of vias = 250592.

Final stage::

    setup_wns_ps    31.5
    hold_wns_ps     7.9
    Net              : VSS
    Corner           : fast
    Total power      : 4.72e-02 W
    Percentage drop  : 0.85 %

Sign-off::

    PASS  slack        30 of 30 items passed, 119 s
    PASS  power        3 of 3 items passed, 349 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  drc          3 of 3 items passed, 526 s
    figures: die_area_um2=6465.6 core_area_um2=6426.2 cell_area_um2=3708.1 wire_length_um=1.124e+05 power_mw=12.414 period_ns=1.111 setup_slack_ns=0.031517 hold_slack_ns=0.007897 timed_endpoints=14208 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL wge_tile (not signed off): 15 passed; not applicable: macros, antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, rebuilt, levels, goals, faults, record

6 Supply connections of repair buffers
--------------------------------------

The CI gate ``scripts/check_placed.tcl`` found 2,084 supply pins without a net
in ``3_place.odb``: the buffers that ``buffer_ports`` and ``repair_design``
insert arrive unconnected, and only the final stage ran ``global_connect``.
The placement, clock and ECO stages now end with ``global_connect``, and the
gate passes on the new ``3_place.odb``. The placement itself is unchanged by
this, and the routed stages of this record were kept, because their final
stage already connected every supply pin (the grid and LVS checks passed).
