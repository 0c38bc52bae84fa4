.. ===========================================================================
.. first_synthesis.rst  First synthesis counts of the tile
.. ===========================================================================

First synthesis of wge_tile
===========================

1 Run
-----

The tile was synthesised at ``LANES`` = 1, 2 and 3 with ``make lanes``, which
runs ``flow/synth/synth.tcl`` once for each value. Logic is mapped to the RVT
and LVT cells of the slow (SS) libraries, flops to DFFHQNx1 (RVT), and the 29
ICGx1 clock gates of the RTL are kept as instantiated. No SLVT cell is used.

2 Results
---------

The counts below are taken from ``build/synth/lanes/wge_tile_lanes*.stat.rpt``
and include the flops, clock gates and tie cells.

===== ====== ============
LANES Cells  Area (um2)
===== ====== ============
1      8,792  1,115.4
2     17,121  2,158.1
3     25,701  3,225.2
===== ====== ============

The plan allows 26,000 placed cells per tile. Three lanes is the nearest value
at synthesis and also after placement, where the full flow gave 26,515 cells
at three lanes and 17,872 at two (see the placement record of wge_tile).

An earlier sweep of the same RTL with the default ABC script of the kit flow
counted 8,960, 17,207 and 25,790 cells. Those figures are quoted in section 4
of the Tuna-WGE specification and differ from the table by less than
2%.

3 Mapping script
----------------

The ABC script was chosen on the placed tile at two lanes, on an earlier state
of the RTL. The default script of the kit flow missed setup in the element's
operand select, while the delay-driven script now in ``synth.tcl`` met it with
fewer cells, as the next table shows.

============================ ====== ============== ==============
Script                       Cells  Setup WNS (ps) Setup TNS (ps)
============================ ====== ============== ==============
kit flow default (``&nf``)   18,382 -52.1          -254.2
delay-driven (``map -B``)    17,843 +23.8          0.0
============================ ====== ============== ==============

Report lines of the sweep::

    LANES=1 cells=8792 area_um2=1115.355420
    LANES=2 cells=17121 area_um2=2158.146180
    LANES=3 cells=25701 area_um2=3225.154320
