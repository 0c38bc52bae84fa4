.. ===========================================================================
.. verification.rst  Testbench runs and surviving mutants of Tuna-WGE
.. ===========================================================================

==========================
Tuna-WGE verification
==========================

1 Testbench
===========

The top level is verified by a self-checking testbench (``tb/wge_top_tb.sv``,
top ``wge_top_tb``) written from the interface specification. It drives the
activation, gradient and readout streams and the register ring at their ports,
and it compares every readout word with the bit-exact reference model
(``model/wge_model.sv``). Store words that no overwrite pass has written are
skipped. The bench does not look inside the design.

The following rules of the interface specification are checked in every run:

* every readout word and its ``rd_tlast`` against the model,
* a readout word held unchanged while ``rd_tready`` is low, and no word
  without an outstanding readout,
* no stream beat taken before the ring sampled its pass command, or without a
  pass command for it (section 4.1),
* the first gradient beat of a pass at least 16 cycles after the previous pass
  took its last position (section 5),
* the last beat of each stream of a pass held back until every earlier readout
  has transferred its last word (section 5),
* ring responses, forwarding and the behaviour in ring reset (section 7.1),
* ``STATUS`` counts and flags, and ready and valid low in core reset
  (sections 7.2 and 8).

A run is selected with ``+test=NAME`` and passes when its last line is
``BENCH PASS``. A watchdog ends a run that hangs with ``BENCH FAIL``. The
eleven runs take about 7 s of simulation together.

Two benches of the project's own stand beside the locked bench in the
sign-off configuration of the ECO's top, whose RTL holds the changes that
they test. The command counts them for mutants and coverage outside a
release only.

The locked bench holds ``scan_en`` at 0. The SRAM hold bench
(``tests/wge_sram_hold_tb.sv``, top ``wge_sram_hold_tb``) checks the gates
that hold the SRAM chip enables low in shift. Its run ``shift`` writes a
result into the store, raises ``scan_en`` while an accumulate pass, a
readout and the first row of a further pass would use the SRAMs, and then
checks through the ports that the store and the line buffers kept their
contents. Its run ``functional`` makes the same sequence with ``scan_en`` at
0 and expects the changed contents, so the sequence is seen to reach the
SRAMs. The bench fails in run ``shift`` on the RTL without the gates.

The reset bench (``tests/wge_reset_cmd_tb.sv``, top ``wge_reset_cmd_tb``,
run ``edges``) writes ``CMD`` at the first, second and third rising
``ring_clk`` edge after ``rst_n`` falls, with the core already in reset, at
four phases of the fall and with the command crossing's toggles at 0 and at
1. A write answered 1 must run exactly once: ``STATUS`` shows it waiting (bit
18) during the reset, every beat of its plane is taken after the reset,
``STATUS`` counts one pass, the readout matches the model and no further beat
is taken. A write answered 0 must leave nothing waiting, and a write at the
fourth edge must be refused. The bench also writes at the first and second
edges after ``ring_rst_n`` falls, with ``rst_n`` high, where the command must
either run to its end once or never start. The bench fails on the RTL of
release 1.6, where each write at the first two edges after ``rst_n`` falls is
answered 1 and never runs (run record "CMD writes answered as the core enters
reset").

Run ``ring_short`` writes at the first or second ``ring_clk`` edge after
``ring_rst_n`` falls, alone or together with ``rst_n``, with resets of 30 to
40 ns in 1 ns steps and the fall 1.2 to 9.2 ns ahead of the first edge in
2 ns steps (220 cases). After the reset it offers the pass's plane twice
with no command and expects no beat to be taken, then checks ``STATUS`` and
runs one fresh command against the model. Run ``ring_skew`` makes the same
writes with the fall, or the rise, 50 ps before a ``ring_clk`` edge, where
one of the two ring-side reset synchronizers is forced to see it one edge
late, beside a reference without skew. There the core may take the write
before its reset acts, so a case passes when the write is dropped or runs
once to its end (interface specification, section 8.2). In both runs, and in
``edges``, an assertion checks at every ``ring_clk`` edge that the command
crossing's request toggle stays 0 while its ring end is in reset, and that it
does not change without a load during a ring reset. The assertion and
``ring_skew``'s forces reach inside ``wge_top``, so they are built only with
``WGE_RESET_PROBES`` against the RTL, by the project check ``make
check-reset-bench``. The sign-off configuration runs ``edges`` and
``ring_short`` without them, since its mutant runs build the bench on a
flattened netlist. Both runs fail on the RTL
of release 1.7, where a write at those edges runs twice after a ring reset
of 30 to 36 ns (run record "CMD writes answered as the ring enters
reset").

2 Runs
======

The runs are listed in the following table together with the findings of the
design review record that each covers.

================  =======================================================  ==========
Run               Contents                                                 Findings
================  =======================================================  ==========
``workload``      four 56 by 56 passes back to back on two channels, a     R1
                  readout queued behind them, pass time
``stalls``        random stalls on both streams, sizes from 3 by 3 to      R1
                  24 by 6
``modes``         overwrite and accumulate on one channel, back-to-back    R2, R4
                  passes that change channel and mode
``backpressure``  ``rd_tready`` toggling, random and held low for 300 and  R3, R8
                  1,000 cycles, a 5 by 5 and a 1 by 65 pass behind held
                  readouts
``small``         1 by 1 to 7 by 7 passes, a readout held for 1,000        R3, R5, R7
                  cycles with passes behind it, 7 by 7 and 1 by 1 back
                  to back
``wide``          widths 1, 7, 33, 511 and 512                             R7
``core_reset``    ``rst_n`` alone in mid-pass, in mid-handshake and just   R6, S2
                  after a command, first command after the reset
``ring_reset``    ``ring_rst_n`` alone in mid-pass, with a waiting         R6, S3, S4
                  command and near the end of a fold, first packet on
                  the fourth edge
``commands``      unused addresses, ``STATUS`` write, refused commands     S2
                  and ignored fields, a write while a command waits, a
                  readout behind a running readout, a burst of ring
                  traffic
``malformed``     ``tlast`` missing or early on either stream, error
                  flags
``special``       zeros, subnormals, range limits, NaN and infinity,
                  exact cancellation, and the directed planes of
                  section 3
================  =======================================================  ==========

3 Directed planes
=================

Random planes rarely reach some corners of the arithmetic, so the ``special``
run adds directed planes. The run also checks that the model gives each plane
the results that it was built for. The first three kinds of plane run in
overwrite and in accumulate mode, and they are listed in the following table.

==============  ============================================  ===================================
Plane           Data                                          Result
==============  ============================================  ===================================
negative zero   pixels of 1.0, gradients of -(1 + f) and      -0.0 (0x80000000) from every centre
                +(1 + g) times 2^-126 (g < f) four positions  element, kept by an accumulate of
                apart                                         another such plane
zero pixels     zero and subnormal pixels, gradients of 2.0   +0.0 from every element
                or more
rounding carry  pixels of 1.0, groups of four gradients of    partial sums of 1.0 and 2.0 that
                +-1.0 alternating with opposite ones below    round up with a carry, magnitude
                2^-26                                         8.0 from every centre element
==============  ============================================  ===================================

The remaining planes aim at single adds and products inside the element, and
they run in overwrite mode only. Except in the NaN pixel plane, all pixels have
one value (1.0 unless stated) and the gradients are zero except inside the
plane, one pixel in from every edge. Every element of every tile therefore
forms the same partial sums, and the interior positions of each partial sum
hold its steps in raster order. A sign, ``j`` (0 to 63) and ``m`` (-67 to 53)
are drawn for each output channel, and ``f`` is a random fraction of seven
bits. The planes are listed in the following table.

===============  ===========================================  ====================================
Plane            Steps of each partial sum                    Result
===============  ===========================================  ====================================
exponent four    (1.5 + j/128) 2^-122, then -2^-122           partial sums of (1 + j/64) 2^-123
                                                              (exponent field 4), (1 + j/64)
                                                              2^-121 from every element
sticky           2^m, 2^(m-18), 2^(m-23), 2^(m+6)             partial sums of (65 + 2^-17) 2^m,
                                                              four times that from every element
round carry E    sums 0 and 1: 2^(E-126), -2^(E-150),         partial sums of 2^(E-126) after
                 (1 + f) 2^(E-151)                            rounding carries, 2^(E-124) from
                 sums 2 and 3: 2^(E-126), then twice          every element
                 -(1 + f) 2^(E-152)
low carry        pixels of 173 * 2^-133, steps of             partial sums of 2^-114 - 3 * 2^-141
                 186 * 2^4, 215 * 2^-2 and 209 * 2^-8         before rounding, 2^-114 after a
                                                              carry from exponent field 12,
                                                              2^-112 from every element
NaN pixel        random finite pixels and gradients, one      0x7FC00000 from every element
                 NaN pixel inside the plane
===============  ===========================================  ====================================

The round carry plane runs for E of 25, 31, 38, 66 and 128. Below 26 all four
partial sums take the steps of sums 0 and 1, because -(1 + f) 2^(E-152) would
be subnormal.

4 Surviving mutants of the top
==============================

The mutant check of the top's draw left six survivors. The outcome for each
is listed in the following table. A survivor is answered by a test of the
specified behaviour at the ports, or by a written argument where no test can
reach it, and neither the RTL nor the draw is changed.

======  ==================================================  ===========================================
Mutant  Change                                              Outcome
======  ==================================================  ===========================================
7       ``a_zero`` stuck at 0 in the zero test of the       caught by ``special`` (zero pixels)
        multiplier of tile row 1, column 2, kx 1, lane 0
10      bit 6 of ``last_row`` inverted in the second        caught by ``backpressure`` (1 by 65 pass
        before-last term of the gradient input              behind a held readout)
12      ``out_read`` of the first line buffer stuck at 1    argued equivalent at the ports, section 4.1
30      ``flush_carry`` stuck at 1 in the rounding select   caught by ``special`` (rounding carry)
        of the adder of tile row 2, column 3, kx 1, lane 1
94      first before-last term of the activation input      caught by ``stalls``, ``modes``,
        stuck at 0                                          ``backpressure``, ``small``, ``commands``
                                                            and ``special``
105     ``postponed`` of fold lane 0 stuck at 0             argued unreachable in functional mode,
                                                            section 4.2
======  ==================================================  ===========================================

With these tests the draw catches 29 of 30 mutants over all modules and 19 of
20 in control logic. One more mutant over all modules was proved equivalent by
the sign-off command and replaced in the draw. The two that are left, mutants
12 and 105, are not proved. Mutant 12 rests on the argument of section 4.1
that no port can see it, and mutant 105 on the argument of section 4.2 that
its case cannot arise in functional mode. The numbers above are those of the
draw before the top's scan stage registers and regional reset copies were
added to the RTL. In the draw of the present RTL the same two changes survive
as mutants 11 and 104, and the totals are unchanged.

The draw of the ECO's patched RTL, judged by the locked bench alone in
release 1.8's whole run with ``--release``, leaves mutants 12 and 106 (the
same two changes) and mutant 93, ``~ring_rst_n | leaving`` stuck at 0 in the
command crossing's kept term. That mutant drops every command kept through a
core reset, which the locked bench never writes at the first ring edges after
``rst_n`` falls. The reset bench's run ``edges`` expects each such command to
run once, and it counts for mutants outside a release only: in CI's run of
the same configuration, with the reset bench and the SRAM hold bench,
mutant 93 is caught and only mutants 12 and 106 survive.

Mutants 10 and 94 let a stream take its last beat while an earlier readout
still runs. They are caught by the check of the last beat in section 1, which
covers both streams. Mutant 10 matters only for a pass one pixel wide,
because only then is the beat before the last one in the row above it.

Mutant 30 is not limited to results below 2^-126. A rounding carry occurs
whenever the 24-bit significand before rounding is all ones and rounds up
(1.0 - 2^-26 rounds to 1.0, for example), and the mutant flushes every such
result to zero. A carry can never occur in the flush case itself, because the
operands are normal and so multiples of 2^-149, and a sum below 2^-126 is then
exact.

4.1 Line buffer read flag
-------------------------

``out_read`` of the first line buffer drives only the second buffer. There it
enables the load of the low pixel, which forms the write data, and the load of
the macro read data into the pair register. Stuck at 1, both registers are
also loaded on the odd column of each pair and on the odd last pixel of a row.

* The low pixel is written on odd column ``c + 1``. The slot before it is
  always column ``c`` of the same row, which loads the low pixel in either
  case, so the write data does not change.
* The pixel of a slot is formed from the pair register as loaded in the cycle
  after that slot's own access, and with the mutant the last load before it is
  always that one. On odd column ``c + 1`` the access is the write to the
  address that column ``c`` read. The macro returns the old word on a write,
  so the register receives the same pair.
* After an odd last pixel the register holds undefined data from a cycle
  without an access. That slot takes its pixel from the odd pixel register,
  and the next slot reloads the pair before its own pixel is formed.

No pixel of the second buffer changes, so no port changes. The argument holds
for a macro that returns the old word on a write, as the project's model does.

4.2 Postponed fold write
------------------------

A fold write is postponed only when it meets the read of an even word in the
same cycle. In one fold lane the reads come in the cycles of the even drain
words and the writes six cycles after the odd words, so a write can meet a
read only if the drain of a tile row has a gap. No port stimulus makes one.

* Every tile of a row sees the same slots as tile column 0, later by a fixed
  number of cycles, so stalls in the streams delay every tile alike. Each
  tile's results are loaded a fixed time after its last slot.
* Column 0 sends its nine words in consecutive cycles. Each later tile
  forwards its west stream, and sends its own nine words from the cycle after
  the last forwarded one. Its results were loaded one cycle after those of its
  west neighbour, long before. Each row drain is therefore 36 consecutive
  words.
* The drains of two passes never overlap. The next pass issues its last
  position, and so starts its drain and loads the fold command, only after
  the previous pass has folded (section 5 of the interface specification).
* A readout never runs during a fold, by the same rule.
* A core reset clears the drain, the fold and the tiles together, and a
  reset lasts at least 27 ``clk`` cycles, so no drain resumes after it.

The remaining stimulus, ``scan_en`` high, is outside functional mode. It
opens the clock gates of data registers and, from release 1.6 on, holds the
SRAM chip enables low.

5 Surviving mutants of the tile
===============================

The tile's own mutant check runs the same bench, with the tile tested in its
twelve places in the top. Its draw left five survivors. A mutant of an element
sits in every tile, and the directed planes of section 3 give every element the
same sums, so one plane covers all of its copies. The outcome for each survivor,
numbered as in that draw, is listed in the following table.

======  ==================================================  ===========================================
Mutant  Change                                              Outcome
======  ==================================================  ===========================================
1       bit 2 of ``exponent_even`` lost from the flush      caught by ``special`` (exponent four)
        test of the adder of kx 0, lane 0
9       a carry term stuck at 0 in ``carry_minus_leading``  caught by ``special`` (round carry 31)
        of the adder of kx 1, lane 2
10      bit 25 of ``b_shifted`` lost from the sticky bit    caught by ``special`` (sticky)
        of the aligned operand, adder of kx 2, lane 1
18      NaN test of the activation stuck at 0 in the        caught by ``special`` (NaN pixel)
        multiplier of kx 0, lane 0
94      ``~combining`` stuck at 1 in ``accept`` of kx 1,    argued unreachable from the ports,
        lane 1                                              section 5.1
======  ==================================================  ===========================================

With these tests the draw catches all 30 mutants over all modules and 19 of 20
in control logic. Three more mutants over all modules were proved equivalent by
the sign-off command and replaced in the draw. The one that is left, mutant 94,
is not proved. It rests on the argument of section 5.1 that no port stimulus
reaches its case.

Mutant 1 flushes every sum whose exponent field is 4 and that has no rounding
carry. In the exponent four plane each partial sum reaches that field by
cancellation, and with the mutant the element returns zero instead of
(1 + j/64) 2^-121.

Mutant 9 sits in the adder that forms the exponent of a sum whose rounding
carries out of the significand (the larger exponent field plus 2, less the
leading-zero count). It changes only such sums. A rounding carry follows an
addition, with a count of 1, or the loss of one bit in a subtraction, with a
count of 2. The draw names the term but not its bit, so the round carry and
low carry planes were chosen to expose every term that can change a result:
exponent fields 12, 25, 31, 38, 66 and 128 with a count of 1, and 32, 39, 67
and 129 with a count of 2. The terms of bit 9 feed only the unused carry out,
and the level 3 term of bit 8 matters only for exponent field 1, where no
rounding carry can occur.

Mutant 10 loses the sticky bit when bit 25 of the shifted operand is its only
source, and the sticky bit decides the rounding only at a tie. In the sticky
plane the last add aligns a partial sum of (1 + 2^-18 + 2^-23) 2^m six
binades below the product 2^(m+6). Its bit of 2^-23 lands on bit 25 alone, so
the sum rounds up to (65 + 2^-17) 2^m. With the mutant it ties and rounds to
the even 65 * 2^m.

Mutant 18 reads a NaN activation as a finite operand with the top exponent.
Against a finite gradient its product becomes an infinity or a large finite
value instead of NaN. The NaN pixel plane places one NaN pixel inside the
plane among finite nonzero data, so every element takes exactly one NaN
product and no other NaN or infinity can hide the change. The random
non-finite planes rarely expose the mutant, because their one non-finite pixel
sits in a corner that element kx 0 often does not read, and their non-finite
gradients can make the same sums NaN.

5.1 Accept during the combine
-----------------------------

The element takes a product when ``valid_2`` is high and it is not combining.
Mutant 94 also lets a product in while it combines. No port stimulus brings a
product to the element at that time.

* Products reach the element a fixed number of cycles after the sequencer
  launches their slot. The path through the gradient entry, its column skew
  and the tile rows has no stall, so the spacing of launches is kept.
* The end flag travels with the last slot of a pass. It is set from the size
  in the command and not from ``tlast``, and no slot of the pass follows it.
* The element combines for 11 cycles after it takes the product with the end
  flag, so it can take products again 12 cycles after that product.
* The sequencer launches the first gradient slot of a pass no earlier than 16
  cycles after the last slot of the previous pass (``since_end``), whatever
  the streams do. Each element therefore has 4 cycles of margin.
* A core reset clears the sequencer, the gradient entry and the elements
  together, because all their resets come from one synchronizer and a reset
  lasts at least 27 ``clk`` cycles. An element does not combine again until it
  takes a new end flag.

The remaining stimulus, ``scan_en`` high, is outside functional mode.
