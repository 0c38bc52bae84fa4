.. ===========================================================================
.. timing_views.rst  The top's timing views: late and early, with derates
.. ===========================================================================

Top timing views: late and early, with the block's derates
==========================================================

1 Run
-----

All runs below read the routed top of the second closure build
(``runs/closure_build_2.rst``: ``build/wge_top/6_final.odb`` and its SPEF,
the tile's views of that build), at commit d445c6d. The views were written by
``make top-views`` (one session a corner) and compared by ``make
check-model-compare`` and ``make check-view-insertion``; the trials of
section 4 wrote their views to a scratch folder with the same script.

2 Diagnosis
-----------

Before this change the top's views were those of OpenSTA's
``write_timing_model``. Its source (``search/MakeTimingModel.cc``) fixes the
analysis to max: each output gets one clock-to-output table, from the late
arrival, which serves early and late analysis alike, and the SDC's derating
factors are moved aside while the model is made. The model comparison on
the second closure build's database (with the SDC's derates, as the block
was closed) read:

* output hold 7.9 to 31.7 ps better in the view than in the top's own
  timing at SS, 3.5 to 17.9 ps at FF: the early clock-to-output is missing;
* input setup and hold 14.0 to 48.6 ps better at SS, 7.3 to 27.9 ps at FF:
  the check arcs lack the derates;
* output setup 6.1 to 6.5 ps better at SS: the view was written from an
  ideal clock edge, where the block was closed with the driving cell's slew
  at ``clk``;
* the reset bound from ``rst_n`` 150.5 ps better at SS (89.6 ps at FF): the
  bound ignores clock latency, and the tool's setup arc subtracts it.

21 interface checks at SS and 15 at FF lay outside the comparison's 5 ps.

3 Method
--------

``flow/lib/model_arcs.tcl`` runs in the session that writes a corner's view,
after ``write_timing_model``, whose view it keeps for its ports, arcs, load
axes and output slews. It writes every value again from the top's own timing:

* clock-to-output: the latest and the earliest arrival at each output from
  each clock edge, with the SDC's derates, into a late and an early view;
  the driver's load table of the tool's view moves them along the load axis,
  scaled by the cell derate;
* setup and hold at the inputs: every input starts at time zero of a virtual
  clock, and for each end the margin is, as the tool defines it, data
  arrival less capture latency plus the setup time (setup) or capture
  latency less data arrival plus the hold time (hold), the largest over the
  port's ends, with the derates; at a max delay bound from the port (the
  resets) the margin is the data delay and the setup time against the bound;
* the driving cell of the SDC stays in the session, so the tree and the first
  stages are timed at the slew that the block was closed with. OpenSTA puts
  its delay on the port's wires; ``flow/lib/model_drive.tcl`` times the
  tool's view in a wrapper under the same SDC (sta), and the delay of the
  driving cell into each view pin leaves the arcs, since the next level
  counts it itself;
* clock tree path arcs: the latencies of ``report_clock_latency``, without
  derates, less that driving cell delay.

Before writing, the same measurements without derates and with the driving
cell's delay are set against the tool's values: every check and every
clock-to-output arc of the tool must have its measured twin within 0.05 ps,
and the reverse. All three corners read "1112 checks and 258 clock-to-output
arcs agree with the tool's view within 0.000 ps". The first version of the
script measured the data arrival from the end's data arrival time, which
adds the offset between the virtual and the capture clock's edges, and this
check stopped it (``act_tlast setup_rising rise: tool -377.030 ps, method
110622.967 ps``); the path's own arrival is read since.

The next level reads the late view for max analysis and the early one for
min analysis (OpenSTA: ``read_liberty -max`` and ``-min``), and sets a cell
derate of 1.0 on ``wge_top``, since its arcs carry the block's derates. The
model comparison does the same.

4 Trials
--------

On the same database, in order; model comparison with the SDC's derates.

==========================================  ==============================  ==============================
Trial                                       SS                              FF
==========================================  ==============================  ==============================
write_timing_model's view (before)          21 checks outside 5 ps          15 checks outside 5 ps
derated, early and late; clock driving      14 outside: inputs +10 / -10    not run
cell kept, its delay not removed; data      ps, outputs -5 / +5 ps
inputs from an ideal edge
the driving cell's slew at every input as   1 outside: ``grad_tvalid`` hold  all within 0.6 ps
``set_input_transition``, no driving cell   +7.3 ps                          
driving cell kept, its delay into the pin   all within 0.6 ps               all within 0.6 ps
removed (this change)
==========================================  ==============================  ==============================

The second trial counted the driving cell's delay at ``clk`` twice, once in
the arcs and once in the wrapper (5.0 to 5.5 ps at SS). In the third, the
``grad_tvalid`` input runs on a long wire (10.3 fF) to its first buffer:
from an ideal ramp at the driver's slew (44.3 ps) that wire took 13.7 ps and
slowed the slew to 89.8 ps at the buffer, where with the driving cell the
timer put 28.6 ps on the driver and 0 ps on the wire, and 69.9 ps of slew at
the buffer. The view then read that input's hold 7.3 ps better than the
top's own timing. Keeping the driving cell and removing the delay that it
shows into the view's pin reproduces the top's own split.

5 Model comparison, before and after
------------------------------------

Worst slack of each interface in ps (``make check-model-compare``): the
top's own timing, the view before (``write_timing_model``) and after.

===========  ===  =====  =======  ======  =====  ======  =====
SS                       own      before  diff   after   diff
===========  ===  =====  =======  ======  =====  ======  =====
activation   in   setup  333.4    370.8   37.4   333.4   0.0
activation   in   hold   72.2     108.7   36.5   72.2    0.0
activation   out  setup  377.7    384.1   6.4    378.3   0.6
activation   out  hold   201.0    231.1   30.1   200.5   -0.5
gradient     in   setup  81.2     129.8   48.6   81.2    -0.0
gradient     in   hold   71.8     108.2   36.4   71.8    0.0
gradient     out  setup  143.5    149.9   6.4    144.1   0.6
gradient     out  hold   356.8    388.5   31.7   356.2   -0.5
readout      in   setup  55.1     92.8    37.6   55.1    0.0
readout      in   hold   66.1     104.0   37.9   66.1    0.0
readout      out  setup  214.9    221.2   6.3    215.4   0.5
readout      out  hold   171.3    194.1   22.7   170.9   -0.4
ring         in   setup  5278.6   5316.8  38.2   5278.6  -0.0
ring         in   hold   41.6     55.6    14.0   41.6    -0.0
ring         out  setup  5755.2   5761.7  6.5    5755.7  0.6
ring         out  hold   130.3    138.2   7.9    130.0   -0.3
scan         in   setup  191.8    236.2   44.5   191.8   0.0
scan         in   hold   37.6     72.2    34.6   37.6    -0.0
scan         out  setup  150.7    156.8   6.1    151.0   0.3
scan         out  hold   167.5    173.5   6.0    167.3   -0.2
reset        in   setup  868.7    1019.2  150.5  868.7   -0.0
===========  ===  =====  =======  ======  =====  ======  =====

===========  ===  =====  =======  ======  =====  ======  =====
FF                       own      before  diff   after   diff
===========  ===  =====  =======  ======  =====  ======  =====
activation   in   setup  467.3    488.7   21.4   467.3   0.0
activation   in   hold   31.5     53.1    21.6   31.5    0.0
activation   out  setup  524.4    527.4   3.0    525.0   0.6
activation   out  hold   81.9     97.5    15.6   81.4    -0.5
gradient     in   setup  346.5    374.4   27.9   346.5   -0.0
gradient     in   hold   37.9     62.9    25.0   37.9    0.0
gradient     out  setup  347.5    350.5   3.0    348.1   0.6
gradient     out  hold   185.1    203.0   17.9   184.6   -0.6
readout      in   setup  275.0    296.6   21.5   275.0   -0.0
readout      in   hold   27.5     49.6    22.1   27.5    0.0
readout      out  setup  390.6    393.5   2.9    391.1   0.5
readout      out  hold   66.2     78.0    11.8   65.8    -0.4
ring         in   setup  5629.0   5648.4  19.4   5629.0  0.0
ring         in   hold   13.6     20.9    7.3    13.6    0.0
ring         out  setup  5870.5   5873.5  3.0    5871.1  0.6
ring         out  hold   57.2     60.7    3.5    56.9    -0.3
scan         in   setup  322.3    346.4   24.1   322.3   0.0
scan         in   hold   21.3     28.7    7.3    21.3    -0.0
scan         out  setup  297.0    300.0   3.0    297.6   0.6
scan         out  hold   61.8     67.0    5.2    61.3    -0.5
reset        in   setup  936.0    1025.6  89.6   936.0   0.0
===========  ===  =====  =======  ======  =====  ======  =====

The reset inputs have no hold check (the SDC sets none). The outputs' 0.5
ps left is the output net: the top's own timing loads each output with its
wire and the SDC's 10 fF, the view with the 10 fF alone.

The comparison still fails on a bad input: the tool's own view of the same
session (``views/wge_top_<corner>_tool.lib``), read alone for early and late
with the SDC's derates on it, gives 19 checks outside 5 ps at SS and 14 at
FF.

6 Clock insertion
-----------------

``make check-view-insertion`` now times the top with the driving cell at
``clk`` and removes its delay into the view's pin, as the views do; the
tile's views are unchanged and are read as before. Clock tree path arcs of
the top's views, in ps (``clk`` rise; fall in brackets):

======  ==================  ==================  =====================
Corner  ``clk`` min         ``clk`` max         ``ring_clk`` min / max
======  ==================  ==================  =====================
SS      505.3 (555.0)       631.7 (714.5)       143.4 / 168.7
FF      302.7 (313.7)       405.5 (432.0)       85.4 / 98.6
TT      382.3 (408.3)       482.0 (518.8)       106.7 / 123.7
======  ==================  ==================  =====================

Before, from an ideal edge: 501.6 to 626.2 ps at SS, 301.1 to 403.2 ps at
FF, 380.2 to 478.8 ps at TT. Every view agrees with the register arrivals of
its database within 0.0 ps; the check's tolerance stays 2 ps. The driving
cell's own delay into the view's ``clk`` pin is 5.3 ps at SS and 2.7 ps at
FF without derates.

7 Limits
--------

* The arcs hold for the clock slew that the assumed driving cell
  (``BUFx4_ASAP7_75t_R``) gives at ``clk`` (19.7 ps at SS): the views'
  clock-to-output and check arcs are scalar in the clock pin's slew.
* Output slews are the tool's, without derates (OpenSTA derates delays, not
  slews).
* The comparison covers SS and FF; the TT views are written the same way and
  their clock insertion is checked, but their interfaces are not compared.
* The tile's views, which the top's flow and sign-off read, are still
  ``write_timing_model``'s (one clock-to-output for early and late, no
  derates in the check arcs). Changing them would change the top's inputs
  at the last build; the hop between the levels is judged by flat timing of
  both netlists at SS and FF (``make check-flat``), which passes.
