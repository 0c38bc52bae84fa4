.. ===========================================================================
.. core_reset_command.rst  CMD writes answered as the core enters reset
.. ===========================================================================

CMD writes answered as the core enters reset
============================================

1 Case and cause
----------------

With the engine idle and the ring master not reset with the core, ``rst_n``
falls. The core is in reset by the fourth rising ``clk`` edge, about 4 ns
later, and the command crossing's core end has cleared its acknowledge. The
crossing's ring end learns of the reset only through its own two-flop
synchronizer on ``ring_clk``, so at the first and second ring edges after
the fall it still reports an empty crossing. A ``CMD`` write sampled at
either edge was loaded and answered 1, and at the third edge the ring end's
reset cleared its request toggle, so the command was gone. After ``rst_n``
rose, the master offered the plane of a pass that it had been told was
accepted, and no beat was ever taken.

2 What can be refused
---------------------

The ring end cannot refuse a write at the first edge after the fall. That
edge can come a few picoseconds after the fall, and the only ``ring_clk``
logic that knows of the reset by then would read ``rst_n`` without a
synchronizer. The core, on the other hand, must enter reset by the fourth
``clk`` edge: the locked testbench checks ``act_tready``, ``grad_tready`` and
``rd_tvalid`` low from that edge (its ``core_in_reset``), and refuses no
write before the third ring edge (its ``ring_sampled_core``). Holding the
core out of reset until the ring end refuses would take about 20 ns and fail
that bench. The writes at the first two edges are therefore answered before
the ring end can know of the reset, while the core may already be in reset,
and the fix makes each write that is answered 1 there run exactly once.

3 Fix
-----

The ring end of ``wge_cmd_cdc`` remembers whether it loaded a command at
either of the last two ``ring_clk`` edges (``load_last``, ``keep``). When its
reset acts, it sets the request toggle to ``keep`` instead of 0, while the
core end clears its acknowledge as before, so a command loaded after the
fall stays pending across the reset and the core takes it once it leaves
reset. ``keep`` is cleared by the ring node's own reset, so a ring reset
still drops every waiting command (interface, section 8.2). The core end,
the status crossing, every synchronizer and the reset timing are unchanged.
The fix adds two flip-flops and the ``node_rst_n`` input of the crossing.

A first form also passed the request through one more flip-flop at the core
end and gated ``available`` with the core end's reset. It kept the core end
from starting a kept command in the one ``clk`` cycle before its own reset
acts, which no port shows (the stream masters hold ``tvalid`` low in reset,
interface section 8.1), and no bench could tell it from the plain form, so
it was dropped before layout.

4 Runs
------

The reset bench (``tests/wge_reset_cmd_tb.sv``, run ``edges``) writes at the
first and second ring edges after the fall of ``rst_n``, with the fall 5.2,
6.6, 8.0 and 9.4 ns ahead of the first edge and the crossing's toggles at 0
and at 1, and at the third edge at both toggle states. It reads ``STATUS``
at the fifth edge, still in reset, and expects bit 18 for a kept command.
Eight further cases write at the first and second ring edges after
``ring_rst_n`` falls (5.2 and 8.0 ns ahead, both toggle states). The results
are listed in the following table (Verilator, seeds 1, 2, 3 and 7 pass).

==============================  ==========================================  ==========================================
Case                            RTL of release 1.6                          Fixed RTL
==============================  ==========================================  ==========================================
write at edge 1, 8 cases        answered 1, pass never ran (error)          answered 1, ran once, readout matches
write at edge 2, 8 cases        answered 1, pass never ran (error)          answered 1, ran once, readout matches
write at edge 3, 2 cases        refused, next command ran once              refused, next command ran once
ring reset, edges 1 and 2,      not run                                     answered 1, dropped by the ring reset
8 cases                                                                     and never started, next command ran once
verdict                         ``BENCH FAIL (16 errors)``                  ``BENCH PASS``
==============================  ==========================================  ==========================================

Five copies of the fixed RTL, each with one fault, were run as well. A
crossing that accepts during the reset fails at the third or fourth edge,
``keep`` without ``load_last`` fails the first-edge cases, and a kept
command lost when the toggles start at 1 fails those cases only. ``keep``
left standing through a ring reset fails every ring-reset case (the dropped
command comes back and runs), and a ring end that clears its request on
every reset, as release 1.6 does, fails the status read and every kept
command.

The locked bench passes on the fixed RTL (``signoff --only
lock,design,bench``, 15 of 15 items, with the SRAM hold bench). It was also
run at other ``clk`` periods with ``+period_ns`` (Verilator, seed 1), to
back the clock range of the interface specification, section 2.

=========  ==============================================================================
Period     Result
=========  ==============================================================================
1.111 ns   all eleven runs pass
1.25 ns    all eleven runs pass
2.5 ns     all eleven runs pass
5 ns       eight pass; ``wide``, ``special`` and ``workload`` end on the bench's fixed
           watchdog (25 and 50 us of simulated time) with no other error
10 ns      five pass (``core_reset``, ``ring_reset``, ``commands``, ``modes``,
           ``malformed``); five end on the watchdog and ``workload`` on the limit of
           3,000 tries for a command behind a 56 by 56 pass, with no other error
=========  ==============================================================================

5 Not covered
-------------

* Synchronizer uncertainty is not simulated. If the ring end's synchronizer
  resolves a cycle late, the ring end refuses from the fourth edge and keeps
  writes of the second and third edges, and a write answered 1 at the first
  edge is dropped like a waiting command (interface, section 8.1).
* The refused outcome at the first two edges is not reached, because the
  crossing is empty before every fall. A command already waiting when
  ``rst_n`` falls is dropped, as the locked bench's ``core_reset`` run checks.
* Only ``clk`` at 1.111 ns is run in the reset bench. At that clock the core
  end of the crossing is in reset before the first ring edge after
  ``ring_rst_n`` falls, so the ring-reset cases never reach the branch in
  which the core has started the command (it was seen to run once at
  ``+period_ns=6.3``).
* A ring reset during a running pass or fold, and both resets together, are
  left to the locked bench's ``ring_reset`` and ``core_reset`` runs.
