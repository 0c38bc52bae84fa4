.. ===========================================================================
.. interface.rst  Ports, registers and observable behaviour of Tuna-WGE
.. ===========================================================================

==========================
Tuna-WGE interface
==========================

1 Overview
==========

Tuna-WGE computes the 108 weight gradients of a 3x3, stride-1 convolution for
one input channel against twelve output channels. For each pass it takes one
activation plane of W by H BF16 pixels and the twelve matching gradient
planes, and adds (or writes) the results into a gradient store that holds 14
input channels. The store is read out over a 64-bit stream. Commands and status
travel over a register ring in a separate clock domain.

Everything that a testbench needs to check the block from its ports is given
here. The arithmetic is defined in section 3 and the store layout in section 6.

2 Ports
=======

The ports of ``wge_top`` are listed in the following table. Every input is
sampled on the rising edge of its clock, and every output changes only after a
rising edge of its clock.

=====================  ====  =====  ==========  ==========================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  ==========================================
``clk``                in    1                  core clock, 900 MHz
``rst_n``              in    1      async       core reset, active low
``act_tvalid``         in    1      clk         activation stream valid
``act_tready``         out   1      clk         activation stream ready
``act_tdata``          in    16     clk         one BF16 pixel
``act_tlast``          in    1      clk         last pixel of the plane
``grad_tvalid``        in    1      clk         gradient stream valid
``grad_tready``        out   1      clk         gradient stream ready
``grad_tdata``         in    192    clk         twelve BF16 gradients, channel o in bits 16o+15:16o
``grad_tlast``         in    1      clk         last position of the plane
``rd_tvalid``          out   1      clk         readout stream valid
``rd_tready``          in    1      clk         readout stream ready
``rd_tdata``           out   64     clk         one store word
``rd_tlast``           out   1      clk         last word of the readout
``ring_clk``           in    1                  register ring clock, 100 MHz, asynchronous to clk
``ring_rst_n``         in    1      async       ring reset, active low
``ring_in_valid``      in    1      ring_clk    packet valid
``ring_in_data``       in    44     ring_clk    packet
``ring_out_valid``     out   1      ring_clk    packet valid
``ring_out_data``      out   44     ring_clk    packet
``ring_id``            in    2      static      this node's number on the ring
``scan_en``            in    1      both        scan shift enable, 0 in functional mode
``scan_in``            in    16     both        scan chain inputs
``scan_out``           out   16     both        scan chain outputs
=====================  ====  =====  ==========  ==========================================

``clk`` may run at any frequency from that of ``ring_clk`` up to 900 MHz.

The three streams follow AXI4-Stream. A beat transfers in a cycle in which
both valid and ready are high. ``act_tready`` and ``grad_tready`` come from
registers. ``rd_tready`` drives only the load enables of the readout output
register and of its one-word skid register, so the readout never repeats or
drops a word, whatever the pattern of ``rd_tready``. Once ``rd_tvalid`` is
high it stays high, with ``rd_tdata`` and ``rd_tlast`` unchanged, until the
word transfers.

``ring_id`` must be held constant while ``ring_rst_n`` is high.

3 Arithmetic
============

Inputs are BF16 (sign, 8-bit exponent, 7-bit fraction). Sums are IEEE 754
binary32 (FP32).

* A subnormal input is flushed to zero of the same sign before use.
* The product of an activation and a gradient is exact when its magnitude
  lies in the FP32 normal range. An exact product below 2^-126 in magnitude
  becomes a zero whose sign is the exclusive OR of the signs. A product of
  2^128 or more becomes an infinity of that sign. Zero times infinity gives
  NaN, and a NaN input gives NaN.
* Every FP32 addition rounds to nearest, ties to even. A result below 2^-126
  in magnitude is flushed to zero with the sign of the rounded result. A sum
  of opposite operands of equal magnitude is +0.0. Infinity plus an opposite
  infinity gives NaN.
* Every NaN result is the quiet NaN 0x7FC00000.

3.1 One pass
------------

A pass reads an activation plane ``a[y][x]`` and twelve gradient planes
``g[o][y][x]`` with 0 <= y < H and 0 <= x < W. Activations outside the plane
are +0.0 (padding of one pixel on each side). For output channel ``o`` and
kernel position (ky, kx), each in 0 to 2, the element forms the products

    p[n] = a[y + ky - 1][x + kx - 1] * g[o][y][x],   n = y * W + x

for every position in raster order, including positions whose activation is
padding (the product of +0.0 is formed as usual). It keeps four partial sums
``s0`` to ``s3``, each starting at +0.0, and adds ``p[n]`` into ``s[n mod 4]``
in increasing order of ``n``. The result of the pass is
``(s0 + s1) + (s2 + s3)``.

The pass command selects the input channel ``c`` (0 to 13) and the mode. In
accumulate mode the store entry becomes ``store + result``. In overwrite mode
it becomes ``result``. A store entry is undefined after power-up until an
overwrite pass writes it, and a core reset does not change it.

4 Streams
=========

4.1 Activation and gradient
---------------------------

A pass command announces one plane. The activation stream then carries its
``H * W`` pixels in raster order (row 0 first, x increasing within a row), and
the gradient stream carries its ``H * W`` positions in the same order.
``act_tlast`` and ``grad_tlast`` must be high on the last beat of the plane
and low on every other beat.

The engine consumes the two streams in a fixed relation. Gradient position
``q`` is used together with activation pixel ``q + W + 1``, so the gradient
stream runs ``W + 1`` positions behind the activation stream. The engine
accepts nothing on either stream before the pass command has started, and
accepts no beat of a later plane before that plane's command has started. A
pass takes at most ``H * W + W + 1`` cycles, from its first activation beat to
its last gradient beat, when neither stream stalls.

A stream that stalls delays the pass and changes no result. A ``tlast`` that
is missing on the last beat, or set on another beat, sets a sticky error flag
in ``STATUS`` (bit 16 for activation, bit 17 for gradient). The beat is still
used as data, and the pass ends after ``H * W`` beats, as counted from the
command.

4.2 Readout
-----------

A readout command names a first and a last input channel. The readout
transfers, for each input channel ``c`` from first to last, for each kernel row
``ky`` from 0 to 2, the eighteen store words ``w`` = 0 to 17 of that channel
and row. ``rd_tlast`` is high on the last word. A readout of ``k`` channels
transfers ``54 * k`` words.

The 36 results of one kernel row are numbered ``v = 9 * t + 3 * kx + lane``,
where ``t`` is the tile column (0 to 3), ``kx`` the kernel column and ``lane``
0 to 2. Result ``v`` belongs to output channel ``o = 3 * t + lane``. Store
word ``w`` holds result ``2 * w`` in bits 31:0 and result ``2 * w + 1`` in
bits 63:32.

5 Commands and order
====================

Commands are written to the ``CMD`` register over the ring (section 7). At most
one command waits between the ring and the core. The core takes the waiting
command when the previous pass has received its last beats, or at once when it
is idle. Commands run in the order received, with the following rules.

* A readout starts only after every earlier pass has folded into the store.
  The store is therefore never written by a fold and read by a readout at the
  same time, and a readout returns the values of all earlier passes.
* A pass cannot complete its last position until the previous pass has
  folded and no earlier readout is waiting or running. Until then its
  activation stream stops one beat short of its end and its gradient stream
  up to ``max(1, W - 3)`` beats short, because the sequencer holds the slot of
  the last activation pixel, ``W + 1`` slots ahead of the last position. Its
  earlier beats may flow.
* A pass receives its first gradient beat no earlier than 16 ``clk`` cycles
  after the previous pass's last gradient beat. For W of 15 or more this rule
  never delays a pass, because the first W + 1 activation beats come first.
* A readout command that arrives while an earlier readout is waiting or running
  waits in the command crossing, so the next command behind it is refused
  until then.

A pass has folded when every store word of its input channel has been written.
``STATUS`` counts folded passes and completed readouts (a readout completes
when its last word transfers).

6 Store
=======

The store holds, for each input channel ``c``, kernel row ``ky`` and word
``w`` (0 to 17), one 64-bit word as defined in section 4.2. It is three
256x64 single-port SRAMs, one per kernel row, with the word at address
``c * 18 + w``. Addresses 252 to 255 are unused.

7 Register ring
===============

7.1 Packets
-----------

A ring packet has 44 bits.

======  ==========  ===============================================
Bits    Field       Meaning
======  ==========  ===============================================
43      response    0 for a request, 1 for a response
42      write       1 for a write, 0 for a read
41:40   node        node addressed
39:32   address     register address
31:0    data        write data, or read data in a response
======  ==========  ===============================================

The node samples ``ring_in_valid`` and ``ring_in_data`` on each rising edge of
``ring_clk`` and drives ``ring_out_valid`` and ``ring_out_data`` from registers
loaded on that edge. A request (bit 43 = 0) whose node field equals
``ring_id`` is answered in place: the register access takes effect on that
edge, and the packet leaves in the next cycle with bit 43 set, the other
header fields unchanged, and the response data in bits 31:0. Every other packet,
and every response, leaves unchanged in the next cycle. With
``ring_in_valid`` low, ``ring_out_valid`` is low in the next cycle.

7.2 Registers
-------------

The registers are listed in the following table. A read of any other address
returns 0, and a write to any other address has no effect and returns 0.

=======  ========  ======  =============================================================
Address  Name      Access  Function
=======  ========  ======  =============================================================
0x00     CMD       W       issue a command; the response data is 1 if it was accepted,
                           0 if it was refused
0x00     CMD       R       the last accepted command word (0 after a ring reset)
0x01     STATUS    R       status, below; a write has no effect and returns 0
=======  ========  ======  =============================================================

The command word is decoded as follows. Fields not listed are ignored.

=======  ======================================================================
Bits     Field
=======  ======================================================================
31:30    operation: 0 pass in accumulate mode, 1 pass in overwrite mode,
         2 readout, 3 reserved (always refused)
29:26    pass: input channel (refused above 13). Readout: first input
         channel (refused above 13)
25:17    pass: W - 1 (W from 1 to 512)
16:7     pass: H - 1 (H from 1 to 1024)
25:22    readout: last input channel (refused if below the first or
         above 13)
=======  ======================================================================

A command write is accepted only if the command crossing is empty and out of
reset, and the command is valid. A refused write changes nothing. An accepted
write is stored in the crossing and taken by the core in order (section 5).

The ``STATUS`` register is a copy of the core's status, updated through the
status crossing whenever the core's status changes.

=======  ==================================================================
Bits     Field
=======  ==================================================================
7:0      passes folded since the core left reset, modulo 256
15:8     readouts completed since the core left reset, modulo 256
16       activation ``tlast`` error, sticky until a core reset
17       gradient ``tlast`` error, sticky until a core reset
18       a command is waiting in the command crossing
19       the core is busy (a pass, a fold or a readout is in progress)
30:20    0
31       valid: the core's status has arrived since the last reset of the
         status crossing; bits 17:0 and 19 are 0 while it is clear
=======  ==================================================================

Bit 18 is formed at the ring end, while bit 19 and the counts arrive later
through the status crossing. Bits 18 and 19 can both read 0 for up to five
``ring_clk`` cycles after the core takes a command (for one or two when no
earlier status update is crossing), so completion is read from the counts.

The first ``STATUS`` read that shows an event is listed in the following
table, as the rising edge of ``ring_clk`` after the event at which the read
is sampled, for ``clk`` at 900 MHz. The bounds follow from the register
stages of the two crossings. Each synchronizer that resolves one cycle late
adds one edge.

=============================================  ==========================================
Event                                          First read that shows it
=============================================  ==========================================
``CMD`` write to an idle core (bit 18 clear)   third edge after the write's edge
change of the core's status, such as a         fourth or fifth edge, or up to the eighth
completed readout                              when an earlier update is still crossing
a pass's fold ends, within 88 ``clk`` cycles   as a change of the core's status
of its last gradient beat
either reset rises (bit 31 set)                sixth edge
=============================================  ==========================================

8 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low. Each is
synchronized in its own domain by two flip-flops and used as a synchronous
reset. A reset pulse must last at least three ``ring_clk`` cycles (30 ns).
Either clock may be stopped, but both must run while either reset is low.
Every command or status crossing is reset at both ends by either reset, each
end through its own synchronizer, and the data that it holds has no reset.

8.1 Core reset alone
--------------------

The core enters reset by the fourth rising edge of ``clk`` after ``rst_n``
falls, and stays in reset until the fourth rising edge of ``clk`` after it
rises (two synchronizer stages and a copy of the reset in each region).
``act_tready``, ``grad_tready`` and ``rd_tvalid`` are low. The stream masters
are reset with ``rst_n`` and hold ``tvalid`` low while it is low. The current
pass, its fold and any readout are abandoned, a command that was waiting in
the crossing when ``rst_n`` fell is dropped, and the status counts and error
flags are cleared. Store and line buffer contents are kept, but the store
words of a fold that was cut short are undefined. The ring keeps forwarding
packets.

The crossing's ring end learns of the reset through its own synchronizer. It
refuses ``CMD`` writes from the third rising edge of ``ring_clk`` after
``rst_n`` falls, and accepts them again from the third rising edge after
``rst_n`` rises. A write at the first or second edge after the fall is
answered before the ring end can know of the reset, while the core may
already be in reset. If it is accepted, the ring end keeps the command
through the reset (``STATUS`` bit 18 is 1) and passes it to the core at its
first ``ring_clk`` edge out of reset, and the core runs it once. Writes are
then refused until the core has taken it. With one cycle of synchronizer
uncertainty the ring end refuses from the fourth edge and keeps a write of
the second or third edge, and a write answered 1 at the first edge is then
dropped as a waiting command. ``STATUS`` reads valid again once the reset core
has sent its status (section 7.2).

8.2 Ring reset alone
--------------------

The ring node enters reset by the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls, and stays in reset until the third rising edge of
``ring_clk`` after it rises. ``ring_out_valid`` is low, and a
packet that arrives is dropped without a response. ``CMD`` (read) and
``STATUS`` read 0. A command waiting in the crossing is dropped: it never
starts, and no command is started twice. A pass, fold or readout that the core
has already started continues to its end, and its streams keep flowing. After
the reset the core sends its full status again, so ``STATUS`` shows every fold
and readout that completed, including one that completed during the reset.
``CMD`` and ``STATUS`` do not show whether a command that was waiting when the
ring reset began was dropped or started. The master learns it from that
command's streams. A ``CMD`` write at the first or second rising edge of
``ring_clk`` after ``ring_rst_n`` falls reaches a node that is not yet in reset
and is answered, and the reset then drops it as a waiting command. If the fall
lies less than about two ``clk`` cycles before the write's edge, or with
``clk`` much slower than 900 MHz, the core may take it first, and it then runs
once to its end. It is never started twice, for any ring reset of 30 ns or
more, alone or together with ``rst_n``, whichever synchronizer sees the reset
first.

8.3 First access after a reset
------------------------------

The ring master must present the first packet after a ring reset no earlier
than the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises. That
edge is the first at which every node of a ring of four is out of reset, with
one cycle of synchronizer uncertainty in each. A packet on that edge is
answered. After a core reset, the first ``CMD`` write that is accepted starts a
pass, whose first beats transfer in the cycles after the core takes it.

9 Scan
======

In shift mode ``scan_en`` is 1 and ``clk`` and ``ring_clk`` run at 100 MHz.
Chains 0 to 11 run through one tile row each: chain ``4 * r + k`` enters a
stage register of the top, then tile column 0 of row ``r`` on its chain ``k``,
leaves column 3 and passes a second stage register before ``scan_out``, so it
is two flip-flops longer than its tiles' chains. Chains 12 to 14
hold the top's ``clk`` registers and chain 15 its ``ring_clk`` registers, so
no chain mixes clocks. Each flip-flop of a chain inverts, because the kit's
scan flip-flop has only an inverted output. The stage registers are the
exception, since their output passes an inverter in the netlist.

While ``scan_en`` is 1, the chip enable of each of the five SRAMs is held at
0, so a scan load neither reads nor writes the line buffers or the gradient
store. The write enables are not gated, because a macro does nothing without
its chip enable. In functional mode ``scan_en`` is 0 and every SRAM sees the
enables of the sequencer, the line buffers and the fold unchanged. A capture
edge is a functional edge, so it accesses an SRAM whose enable register was
loaded with 1. The pattern rules that keep the memories through a test are
given in the integration notes, section 7.
