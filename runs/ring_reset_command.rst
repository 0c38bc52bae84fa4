.. ===========================================================================
.. ring_reset_command.rst  CMD writes answered as the ring enters reset
.. ===========================================================================

CMD writes answered as the ring enters reset
============================================

1 Case and cause
----------------

With the engine idle and the command crossing empty, ``ring_rst_n`` falls
for 30 to 36 ns, with or without ``rst_n``. A ``CMD`` write sampled at the
first or second ``ring_clk`` edge after the fall reaches a node that is not
yet in reset and is answered 1, and the reset must then drop it (interface
specification, section 8.2). On release 1.7's RTL it ran twice.

Release 1.7's ring end set its request toggle to ``keep`` while its reset
acted, so that a command answered after a core reset fell would run once
the core left reset (run record "CMD writes answered as the core enters
reset"). ``keep`` is cleared by the ring node's reset. On a ring reset the
node's synchronizer (``u_ring_reset``) and the crossing ring end's
(``u_crossing_ring_reset``) act at the same edge, so at that edge the
request toggle took the old ``keep``, 1 after the load, and only at the next
edge the cleared one. A reset of 30 to 36 ns has ended by then, and the
crossing's core end, already out of reset, saw the toggle rise and fall,
which is two commands. The second waits for a plane that the master never
sends, or takes the beats of the next one.

Clearing the toggle with ``keep & node_rst_n`` removes the failures in
simulation, where both synchronizers resolve at the same edge. It was not
taken, because the two first stages sample the same fall and can resolve a
cycle apart, and the toggle would then take ``keep`` for one edge again.

2 Fix
-----

The request toggle stays 0 for the whole of the ring end's reset. A third
flip-flop, ``leaving``, marks the ring end's first edge out of reset, and at
that edge a kept command toggles the request as a load would. By then the
whole reset has been seen. A ring reset of three ``ring_clk`` cycles or more
holds ``node_rst_n`` low for at least two edges, and the two synchronizers
see the same fall at most one edge apart, so ``keep`` has been cleared
before the ring end leaves reset, whichever of them acts first. A kept
command reads as pending from the start of the reset until the core takes
it, so ``STATUS`` bit 18 shows it and a write at that first edge is refused.
The core end, the status crossing and every synchronizer are unchanged. The
status crossing has no state that one reset copies and another clears, and
no other block copies state in a reset.

The change is part of the ECO patch ``eco/command_crossing.patch``, which
also holds release 1.7's fix for a core reset alone, since the frozen RTL in
``rtl/`` is release 1.5's.

3 Runs
------

The reset bench ``tests/wge_reset_cmd_tb.sv`` has two new runs. Run
``ring_short`` writes at the first or second ring edge after the fall, with
resets of 30 to 40 ns in 1 ns steps, the fall 1.2, 3.2, 5.2, 7.2 and 9.2 ns
ahead of the first ring edge, and ``ring_rst_n`` alone or together with
``rst_n`` (220 cases). After the reset it offers the plane twice with no
command, for 64 ``clk`` cycles each, and any beat taken is an error. It then
checks ``STATUS`` and runs one fresh command whose readout is compared with
the model.

Run ``ring_skew`` puts the fall, or the rise, 50 ps before a ``ring_clk``
edge, where a first stage can resolve a cycle late, and forces one of the two
ring-side synchronizers (``u_ring_reset`` or ``u_crossing_ring_reset``) to
see it one edge after the other, beside a reference case without skew (220
cases). A fall that close to the write's edge is inside the race that
interface section 8.2 allows: the core end's request and reset synchronizers
sample at the same ``clk`` edge, so the core may take the write first and run
it. A case passes when the write is dropped or, with ``ring_rst_n`` alone,
runs once to its end with a matching readout. A second start fails.

All three runs check at every ``ring_clk`` edge that the request toggle stays
0 while the crossing's ring end is in reset, and that it does not change
without a load during a ring reset up to the ring end's first edge out. The
end-to-end checks of the trial form pass only by a margin of about two
``clk`` cycles, so this assertion is the check that separates it. The
results are listed in the following table (Verilator, ``clk`` at 1.111 ns,
seed 1).

==============  ==================================  ==================================  ==================================
Run             Release 1.7's RTL                   Trial with ``keep & node_rst_n``    Fixed RTL
==============  ==================================  ==================================  ==================================
``ring_short``  fail: 63 double starts and 220      pass                                pass: 220 dropped
                assertion faults (283 errors)
``ring_skew``   fail: 22 double starts and 220      fail: 44 assertion faults, the      pass: 183 dropped, 37 run once
                assertion faults (242 errors)       cases with the node's synchronizer  (the write at edge 1 with
                                                    late on the fall                    ``ring_rst_n`` alone)
``edges``       fail: 88 assertion faults, every    fail: 80 assertion faults           pass: 26 cases
                end-to-end check passes
==============  ==================================  ==================================  ==================================

On release 1.7's RTL every ``ring_short`` failure is a double start (48
beats taken at the first offer and 44 at the second). The failing cases are
those in which the reset, less the lead of the fall, is about 27 ns or less:
all lengths of 30 to 36 ns, from two phases at 36 ns to four at 30 ns, at
both edges and in both modes. Before the assertion was added, ``edges``
passed on that RTL, because its ring cases hold the reset for 40 ns. A copy
of the bench that expects a wrong fold count or readout after a run-once
case failed on every such case of the fixed RTL. A copy of the fixed RTL in
which the node's reset does not clear ``keep`` fails the assertion in all
220 ``ring_short`` cases.

The locked bench passes on the patched RTL (``signoff --only
lock,design,bench`` on the ECO's configuration, 15 of 15 items).

4 Not covered
-------------

* Only ``clk`` at 1.111 ns is run. With a much slower ``clk`` the core may
  take such a write before its reset acts, which interface section 8.2
  allows, and ``ring_short`` would then report it.
* Only the ring-side synchronizers are skewed. ``ring_short``'s cases at a
  1.2 ns lead expect a drop, which holds in simulation, where every
  synchronizer resolves on time; with the core-side synchronizers a cycle
  late the core could take that write and run it once.
* ``ring_skew`` accepts a run-once outcome at any lead in its ring-alone
  cases, and a run-once case looks the same end to end whether the core took
  the write before the reset or a kept flag started it afterwards. The
  assertion separates the two. Which cases are dropped and which run once
  depends on the phase of ``clk`` against ``ring_clk``.
* Both toggles are at 0 before each case of the new runs. ``edges`` covers
  both toggle states for the core reset.
* The phases are 2 ns apart, and a start that comes more than about 70 ns
  after the first access edge would pass the two offers, though not the
  ``STATUS`` busy check and the readout that follow.
