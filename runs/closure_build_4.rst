.. ===========================================================================
.. closure_build_4.rst  Confirmation build: make signoff and power corners
.. ===========================================================================

Confirmation build: make signoff and power corners
==================================================

1 Run
-----

``make -j3 signoff`` and then ``make -j2 power-corners`` ran in a clean
clone of commit e1eab45, with ``build/`` empty at the start, from 07:09 to
09:22 UTC (2 h 13 min) and from 09:22 to 09:37 UTC. Both exited with status
0. Since the third closure build (``runs/closure_build_3.rst``, commit
1e5d67f) the commits changed the clock period of the views' virtual input
clock, added the power corners and their configurations, a script run by
hand and documents. No layout input changed.

2 Results
---------

Every stage equals the third closure build's. Byte for byte: the tile's
routed database, netlist, DEF and views, and the top's synthesis netlist,
global-route, routed and final databases, netlist, DEF, Liberty views and
hand-off files. The SPEFs of both levels differ only in their date line and
the GDS files only in the dates of their library and structure records
(compared record by record).

=============================  ========  ==========================================
Run                            Result    Lines
=============================  ========  ==========================================
tile whole run, ``--release``  pass      ``SIGNOFF PASS wge_tile: 28 passed``
                                         (``runs/wge_tile_closure4.txt``)
top whole run, ``--release``   pass      ``SIGNOFF PASS wge_top: 30 passed``
                                         (``runs/wge_top_closure4.txt``)
project checks                 pass      ``checks: exit status 0``; flat timing,
                                         skew and model comparison logs equal the
                                         third closure build's
power and IR at SS and FF      pass      four ``SIGNOFF PARTIAL`` runs, two checks
                                         each passed; figures equal those of
                                         ``runs/power_corners.rst``
=============================  ========  ==========================================

The check lines of both whole runs are those of the third closure build but
for their times and order (the checks run in parallel), and the tile's file
now keeps its ``figures:`` line as well. The figures of the README therefore
stand for commit e1eab45. The later commits until this record add a script
run by hand and documents only.
