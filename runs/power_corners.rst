.. ===========================================================================
.. power_corners.rst  Power and static IR drop at SS and FF
.. ===========================================================================

Power and static IR drop at SS and FF
=====================================

1 Run
-----

Sign-off measures power and static IR drop at TT, the command's default
corner. ``make -j2 power-corners`` runs the same two checks of the command
(``--only power,ir``) at SS and FF, on the routed databases of the second
closure build (``runs/closure_build_2.rst``), whose layout the third closure
build reproduced (``runs/closure_build_3.rst``). The Makefile target and its
configurations are those of the commit that adds this record (parent
234a87a); the run took 06:33 to 06:54 UTC, two corners side by side, four
threads each.

* The tile runs ``signoff/wge_tile_corner.toml -D corner=SS`` (and ``FF``):
  the tile's sign-off configuration with ``[power] corner`` set.
* ``scripts/power_corner.py`` then writes the top's configuration for that
  corner (generated, in ``build/signoff/wge_top_<corner>.toml``): the top's
  sign-off configuration with ``[power] corner`` set and each ``wge_tile``
  counted at the tile's power at the same corner
  (``power.macro_mw.wge_tile``). Without it the command counts each tile at
  the power of the tile's sign-off run, which is at TT. The script stops
  when the tile's report lacks a passed power check at that corner. Given
  the tile's sign-off report (TT) for corner SS, it stopped with "does not
  measure power at corner SS", and on a missing report with "cannot read",
  exit status 1 both times.

All four runs (tile and top at SS and FF) end ``SIGNOFF PARTIAL`` (only two
checks run) with both checks passed, exit status 0. The workload is the
bench run ``workload`` at 1.112 ns in mode ``func``, the same as at TT.

2 Figures
---------

Power in mW, static drop in % of the corner's supply (SS 0.63 V, 100 C; TT
0.70 V, 25 C; FF 0.77 V, 0 C, from the kit's Liberty). The TT column is the
third closure build's whole runs. Every top figure includes the five SRAMs,
whose views are typical only: the command reads their TT Liberty at every
corner and adds 3.0 mW each (``power.macro_mw``), so the top's figures are
estimates.

==============================  ===========  ===========  ===========
Figure                          SS           TT           FF
==============================  ===========  ===========  ===========
tile, total                     9.995        12.64        16.53
tile, leakage                   0.070        0.006        0.004
tile, clock network             2.15         2.75         3.63
top with its tiles, total       158.5        192.9        243.8
top, standard cells             10.81        13.45        17.62
top, standard cells' leakage    0.111        0.010        0.006
top, five SRAMs (Liberty)       12.77        12.77        12.77
top, twelve tiles               119.9        151.7        198.4
tile drop, VDD / VSS            0.30 / 0.30  0.31 / 0.31  0.33 / 0.33
tile drop, VDD (mV)             1.88         2.15         2.52
top drop, VDD / VSS             1.55 / 1.43  1.48 / 1.45  1.60 / 1.56
top drop, VDD (mV)              9.77         10.4         12.3
tile and top, sum of VDD drops  1.85         1.79         1.93
==============================  ===========  ===========  ===========

The top's rows of standard cells and SRAMs are sums over the command's
``power/instances.tsv`` of each top run (standard cells: every instance that
is neither an SRAM nor a tile, fill and taps included); the SRAM row is the
Liberty power alone, to which the command adds 3.0 mW an SRAM, and the tile
row is twelve times the tile's total at that corner. The command's own
leakage figure of the top (0.755, 0.654 and 0.650 mW) holds the SRAMs'
typical Liberty leakage of 0.644 mW at every corner. Standard-cell leakage
rises about twelve times from TT to SS at both levels.

3 Reading
---------

* FF gives the most power (243.8 mW, 1.26 times TT) and the largest drop:
  1.60% on VDD in the top against its share of 2%, and 1.93% for both levels
  together against the 3% of the requirements. The worst point stays where
  it is at TT (``hold5931`` at 172.4, 280.3 um, beside the feed region at the
  north edge).
* At SS the worst VDD point moves to the SRAM ``u_linebuf1.u_macro`` at the
  west edge (1.55%): the supply is 10% lower and the SRAMs' estimated power
  does not fall with it, since their views are typical only.
* Leakage is small at every corner: the design uses no SLVT cells, and the
  tile's leakage at SS (0.070 mW) is under 1% of its power.
* Each figure rests on the same activity, from a run without cell delays, so
  glitch power is left out at every corner (the command's note).

4 Not run
---------

Power in mode ``shift``, dynamic drop and current density were not run.
The kit's technology LEF has no ``DCCURRENTDENSITY`` or
``ACCURRENTDENSITY`` statement, so there is no current limit to judge the
segment currents of ``ir/VDD.current.csv`` against.
