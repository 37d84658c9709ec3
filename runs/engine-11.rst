Engine ECO on the routed database
=================================

engine-10 left three sign-off classes open on the routed engine: setup
(-10.7 ps on 4 endpoints), the clocks (port registers up to 54.1 ps after
the mean against 45.45 ps, clock slew 68.7 ps against 60 ps at the typical
corner) and slew (107 scan-enable pins up to 0.459 ns against 0.32 ns).
This run rebuilt the engine with the committed flow (commit 4f6d799
settings, the same as engine-10's) to its routed base, and added the ECO
stage (``make engine-eco``, ``flow/scripts/eco.tcl``) as the flow variant
``eco``. Its hand-off views and the whole sign-off run read the ECO result.

Cause of the port-register skew
-------------------------------

A trace of the clock paths on the tree database showed that the
free-running port registers hang below the tree builder's delay chains
(``delaybuf_58`` to ``delaybuf_69``, twelve buffers of 25 to 27 ps ahead of
the ``clk_regs`` tree), and sit 50 to 80 ps after the mean of all the
engine's registers, which is what the limit counts from. The tree script
had already taken two buffers out of that chain, but it counted only the
flops that its search reached and missed those behind clock gates and with
escaped names. The ECO measures the port registers below each chain on the
routed parasitics and takes out the buffers that bring them to the mean,
as long as none of them then comes earlier than 35 ps before it::

   Delay chain delaybuf_58_core_clk: 12 buffers of 27.1 ps, 29 port registers 68.7 ps after the mean (earliest 63.6), 3 removed
   Delay chain delaybuf_46_core_clk: 10 buffers of 24.5 ps, 256 port registers 73.4 ps after the mean (earliest 67.6), 3 removed
   Delay chain delaybuf_33_core_clk: 11 buffers of 24.9 ps, 16 port registers 57.0 ps after the mean (earliest 56.1), 2 removed
   Delay chain delaybuf_26_core_clk: 6 buffers of 26.0 ps, 5 port registers 58.6 ps after the mean (earliest 54.0), 2 removed
   Delay chain delaybuf_24_core_clk: 2 buffers of 34.0 ps, 64 port registers 24.0 ps after the mean (earliest 20.6), 1 removed
   Port registers: 370, worst 35.4 ps from the mean 422.8 ps, 0 early and 1 late by more than 35.0 ps

The same stage upsized the drivers of the slowest clock edges (76.0 to
52.6 ps at the slow corner in five rounds, one leaf split), repaired slew
(5 nets), setup (15 cells swapped to a faster flavour) and hold (1,325 hold
buffers on 945 endpoints, most of them behind the moved registers).

Routing the ECO
---------------

Three ways of routing the change were tried:

- Extraction in the ECO's own session, then only the touched nets taken
  up: the router reported 984,597 violations in its first pass and crashed
  (``checkConnectivity break`` on 8,535 nets). Extraction drops the
  router's patches from the wires that stay.
- The base's own parasitics read instead, and only the touched nets (1,024
  wires) taken up: the first pass left 2,804 violations and 646 after the
  second, then the router stopped on two untouched pins (DRT-1231, a pin
  without access point).
- Every signal wire taken up and the guides kept: the router converged in
  its usual passes to no violation, in 47 min 46 s on 8 threads with a
  26.2 GB peak. The stage uses this.

Results
-------

``signoff run signoff/btc_engine.toml -j 8 --record`` on the ECO result
ended FAIL only because the pending rows of the three classes had nothing
left under them::

   fail pending/setup/func/SS: nothing fails under the pending row btc_engine:slack:setup/func/SS: remove the row
   fail pending/*: nothing fails under the pending row btc_engine:clocks: remove the row
   fail pending/*: nothing fails under the pending row btc_engine:electrical: remove the row
   SIGNOFF FAIL btc_engine (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ===========  ===========  ==========
figure (sign-off)             engine-10    engine-11    limit
============================  ===========  ===========  ==========
setup, slow (ps)              -10.7        +6.5         0
hold, worst corner (ps)       +2.4         +5.9         0
port-register skew (ps)       54.1         29.1         45.45
port registers over           34           0            0
clock slew, typical (ps)      68.7         42.6         60
pins over 0.32 ns slew        107          0            0
worst slew, slow (ns)         0.459        0.298        0.32
IR drop, VDD                  0.41%        0.41%        0.8%
power (mW)                    61.8         61.8
cells placed                  72,196       73,512
============================  ===========  ===========  ==========

Drc, lvs, routing, gatesim, equivalence, bench, coverage and the mutants
(control 75%) passed as well. With the three rows removed from
``signoff/pending`` the whole run was repeated, without ``--record``, and
gave the engine's first clean verdict::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS btc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the engine passed on the ECO result: withdrawn cells and
SLVT share (1.2%) in the synthesized, tree, routed and ECO netlists, scan
shift through every chain, the four-state reset simulation, hold buffers at
9.37% of the cell area (11,962 buffers against the 10% limit) and the
floorplan rules.

What is left
------------

The verdict comes from this build folder, not from one ``make signoff`` of
a clean checkout, which also needs the top. Hold buffers stand at 9.37% of
the cell area, close to the 10% limit. Hold inside the engine is +5.9 ps at the fast corner. Flat timing at the
top has read hold inside a block 4 to 6 ps worse than the block alone, so
the margin is thin; it is judged only once the top is routed against these
views. The layout picture in ``runs/`` was drawn from this ECO result
afterwards, with ``make pictures``. The ECO adds about an hour to the engine's build, most of it
the full detailed route.
