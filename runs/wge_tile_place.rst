.. ===========================================================================
.. wge_tile_place.rst  Tile placement and clock tree run
.. ===========================================================================

Placement and clock tree of wge_tile
====================================

1 Run
-----

The tile was run at three lanes from the netlist to the clock tree with
``make tile``, which makes ``build/wge_tile/4_eco.odb``, runs
``scripts/check_floorplan.tcl`` and draws ``runs/wge_tile_place.png``. Timing
uses the functional constraints with scan flops, clock gates, 5% OCV and 35 ps
of setup uncertainty. Setup is reported at SS and hold at FF.

2 Floorplan
-----------

The scan netlist holds 3,479.1 um2 of cells. At 60% utilisation with 10%
growth the die needs 6,378.3 um2. With a height of 1.2 times the width, the
width rounds up to 169 steps of 0.432 um and the height to 41 steps of
2.16 um, so the tile is 73.008 x 88.560 um (ratio 1.213). One row is left free
at the top and at the bottom, which leaves 6,426.2 um2 of rows.

3 Results
---------

The figures of each stage are listed below, from ``build/wge_tile/reports``.

=========== ====== ============ ============== ============== ==============
Stage       Cells  Utilisation  Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)
=========== ====== ============ ============== ============== ==============
2_floorplan 26,681 54.6%        (unplaced)
3_place     26,515 54.9%        +20.7          0.0            -8.2
4_cts       28,264 58.2%        +2.7           0.0            +10.0
4_eco       28,264 58.2%        +2.3           0.0            +10.0
=========== ====== ============ ============== ============== ==============

Hold at SS after the tree is +36.6 ps. The 3,483 flops form four chains of
870, 871, 871 and 871 flops. The clock reaches the registers at SS
between 350 and 384 ps (mean 364 ps), and the 142 registers that face the
ports lie within 14 ps of the mean. LVT cells
are 13.7% of the tile and SLVT cells none. Every check of
``check_floorplan.tcl`` passed.

At two lanes the same flow gave a 60.048 x 73.440 um tile with 17,872 placed
cells, +20.4 ps at placement and +16.1 ps after the tree.

4 Limiting paths
----------------

The worst setup paths start at ``rst_n``. The reset enters with a 676 ps input
budget and fans out through an inverter and two buffer levels to the control
registers of every element (``take_high``, ``operand_live``, ``filled``,
``held``). After the tree a hold buffer on the port adds 50 ps to the same
path. The next paths are the operand select into the first adder stage
(``adder.aligned_1``).

Report lines after the tree::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: kernel[1].lanes[2].element.take_high_reg
      676.00 1068.05 ^ input external delay
       49.77 1136.24 ^ hold2134/Y (BUFx2_ASAP7_75t_R)
       50.47 1301.04 v place1172/Y (BUFx6f_ASAP7_75t_R)
       44.28 1378.06 ^ _43837_/Y (AND3x1_ASAP7_75t_R)
                2.70   slack (MET)
