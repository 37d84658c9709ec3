Second clean make signoff: the engine
=====================================

This run is ``make signoff NUM_CORES=11`` on a clean checkout of commit
1096391 with an empty build folder, started at 12:54:14. It is the first
routed engine with its scan chains ordered by clock leaf, the clock drivers
sized to 40 ps in the tree, port registers measured by their midpoint and a
15 ps hold margin after global route. The engine passed every check of the
sign-off command and every own check. The top of the same build (top-14) was stopped in its
global route and restarted with commit f440e73 (see top-13), and had not
finished routing when this record was written.

Stage times
-----------

===================  ========  ====================================================
stage                end       time
===================  ========  ====================================================
approved library     12:54:26  0 min 12 s
engine synthesis     12:55:41  1 min 15 s
engine floorplan     12:56:34  0 min 53 s
engine placement     13:03:54  7 min 20 s
engine clock tree    13:10:23  6 min 29 s
engine route         13:53:59  43 min 36 s (global route 10 min 26 s, detailed 33 min 2 s)
engine final         13:57:26  3 min 27 s
engine ECO           14:35:29  38 min 3 s (every signal wire routed again)
engine views         14:42:34  7 min 5 s, one timer session per corner
engine sign-off      14:58:10  15 min 36 s on 4 threads, beside the top's tree
engine own checks    15:03:36  2 min 24 s
===================  ========  ====================================================

The engine's part of the build took 1 h 48 min to its views, which the top's
tree waits for, and 2 h 9 min to its last own check.

Global route and detailed route
-------------------------------

With the 15 ps margin the repair after global route took in 97 endpoints,
and the stage ended in 10 min 26 s against over 90 min in engine-13::

   [INFO RSZ-0046] Found 97 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   Took 283 seconds: repair_timing -setup_margin 5 -hold_margin 15 -repair_tns 100 -verbose

Detailed route converged to no violation in its sixth pass (33 min 2 s on
11 threads, 24.9 GB peak).

ECO
---

The ECO read the routed base at setup -17.8 ps and hold +4.9 ps on the
base's parasitics. It upsized two clock drivers and split one leaf (63.4 to
50.9 ps at the slow corner against its 55 ps target), took 5 buffers out of
the delay chains above the late port registers, repaired one slew net and
three setup endpoints (three cells to a faster flavour) and added 240 hold
buffers on 205 endpoints. After repair it read setup +11.2 ps and hold
+15.0 ps::

   Delay chain delaybuf_58_core_clk: 12 buffers of 27.2 ps, 29 port registers 36.2 ps after the mean (earliest 30.5), 1 removed
   Delay chain delaybuf_46_core_clk: 10 buffers of 24.5 ps, 256 port registers 42.1 ps after the mean (earliest 38.4), 2 removed
   ECO cells new, moved or resized: 246; nets with new pins: 454
   ECO route full: 68920 of 69168 nets taken up

The router took 18,200, 2,567, 1,897, 31, 1, 1 and 0 violations in its seven
passes. The 246 changed cells cost a full detailed route, so the ECO took
38 min, against about 5 min for the repair alone.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/btc_engine.toml -j 4``. It failed
only on the record, because the cell area fell by 3.7% with the smaller hold
repair::

   fail cell_area_um2: 8959.4, recorded as 9307.8 (within 186)
   SIGNOFF FAIL btc_engine (not signed off): 27 passed; failed: record

The same build was then signed off again with ``--record`` (4 threads, from
15:05 to 15:28), which renews ``runs/signoff.csv``::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ==========  ==========  ==========
figure (sign-off)                engine-11   engine-14   limit
===============================  ==========  ==========  ==========
setup, func, SS (ps)             +6.5        +8.1        0
hold, func, FF (ps)              +5.9        +5.9        0
hold, func, SS (ps)                          +34.9       0
port-register skew, SS (ps)      29.1        34.1        45.45
clock slew, TT (ps)              42.6        44.7        60
worst slew, SS (ns)              0.298       0.276       0.32
IR drop (VDD)                    0.41%       0.42%       0.8%
power, TT (mW)                   61.8        61.5
cells placed                     73,512      68,699
cell area (um2)                  9,307.8     8,959.4
hold buffers, share of area      9.37%       5.80%       10%
DRC and router violations        0           0           0
===============================  ==========  ==========  ==========

The worst setup path runs from ``u_siso.u_competitor.event_label[6]`` into
``u_siso.u_minima.g_position[24].least[0]``, and the worst hold path at FF
from ``u_siso.u_output.extrinsic[198]`` into the output corner turn's array. Drc, lvs, gate simulation,
equivalence, bench, coverage (100% lines and branches) and the mutants
(96.7%, control 75%) passed.

The own checks of the engine passed: withdrawn cells and SLVT share, scan
shift through every chain, the four-state reset simulation, hold buffers at
5.80% of the cell area and the floorplan rules.

Incremental ECO route
---------------------

The cause of the DRT-1231 stop of the earlier incremental routes was sought
in the router's source (The-OpenROAD-Project/OpenROAD, ``src/drt``). The
error comes from ``FlexDRWorker::initNet_term_helper`` when none of a pin's
access points lies in the worker's window. Access points are computed per
class of identical instances (``FlexPA_unique.cpp``) with only the instance
itself as the rule-check target (``FlexPA_acc_point.cpp``), and the stored
ones are cleared and computed again in every ``detailed_route`` run
(``FlexPA::init``). So neither a neighbour legalized onto a pin nor stale
stored access points can take a pin's access points away, and the cause
remains open. The first pass sweeps every window when any wire is kept,
which is why it took as long as a full pass at the top.

``flow/scripts/eco.tcl`` now takes up, in incremental mode, only the nets
with new pins and the nets of changed cells (the neighbour halo went, since
neighbours do not change a pin's access points), keeps the router's log,
and on DRT-1231 names the pin, takes up every signal wire and routes again.
On a copy of this run's routed base (3 threads) it took up 219 of 69,168
nets. Pin access took 6 min 53 s, and the first pass reached half the die
in 14 min with 261 violations, against 18,200 in the full route's first
pass, without DRT-1231. It was stopped there because its 22.4 GB beside the
top's detailed route left under 2 GB of the 48 GB free. The fallback has not
run. Both levels keep ``ECO_ROUTE=full`` until an incremental route has
finished on a routed block.

What is left
------------

The engine's hold at FF (+5.9 ps) is judged inside the top only by the flat
timing of top-14. The ECO still takes up every signal wire, and its route
takes most of its 38 min.

.. image:: engine-routed.png
   :alt: Routed btc_engine of run engine-14
   :width: 45%
