Deciding build, engine-15 and top-15 (in progress)
==================================================

The build began at 02:52 UTC from an empty build folder and a clean clone of
d83156f. The engine's stages run in one ``make`` on 8 threads with 12 for the
detailed route. The top was started from fa38706 once the engine's tree was
stamped, on 6 threads with 12 for the route, and the checkout was brought to
e1a6cdd, 362ba7e and 9740f9b while the top's synthesis to tree ran, which
changed no input of a stage that had already run (engine stages hash only
engine files; the top's tree script came in before the tree began). The
engine's ECO, hand-off and sign-off run in a third ``make``. From 07:50 the
build ran at nice 10 beside CI. This record was written at 08:25 UTC, with
the engine's ECO starting and the top's global route running. The expected
schedule is schedule-02.

Measured stages
---------------

::

  stage                       start      end  minutes threads  peak GB  result
  lib                      02:52:36 02:52:57      0.3       2      0.1  ok
  engine-synth             02:52:57 02:55:27      2.5       8      0.8  ok
  engine-floorplan         02:55:29 02:57:38      2.1       8      0.6  ok
  engine-place             02:57:38 03:15:53     18.2       8      1.2  ok
  engine-cts               03:15:53 06:10:02    174.2       8      1.7  ok
  engine-views             06:10:08 06:10:53      0.8       6      0.7  ok
  top-synth                06:10:53 06:12:14      1.4       6      0.4  ok
  top-floorplan            06:12:19 06:14:00      1.7       6      0.5  ok
  engine-tree-views        06:14:00 06:17:41      3.7       6      1.8  failed
  engine-grt               06:10:02 06:29:06     19.1       8      2.6  ok
  engine-route-lock        06:29:06 06:29:06      0.0       0      0.0  ok
  engine-tree-views        06:26:42 06:33:39      7.0       6      2.1  ok
  top-place                06:33:39 07:00:49     27.2       6      1.7  ok
  top-cts                  07:00:49 07:58:52     58.0       6      1.6  ok
  engine-route             06:29:06 08:12:57    103.8      12     24.7  ok
  engine-final             08:12:57 08:20:56      8.0       8      2.4  ok
  engine-eco-lock          08:21:18 08:21:18      0.0       0      0.0  ok
  stage_table: 17 stages from 2026-12-24 02:52:36 to 08:21:18, 328.7 minutes, 1 failed

The engine's tree took 2 h 54 min against 23 min expected in schedule-01:
its first two passes left the port-register skew at 37.2 ps against the
30.45 ps target, and the third reached 26.1 ps at SS (18.7 ps at FF), with
setup +5.2 ps and hold +15.0 ps at the placement estimate. The engine's
detailed route took 1 h 44 min on 12 threads (24.7 GB), against 33 min in
engine-14, and ended with 0 violations. The global route's repair left
+1.6 ps of setup at the estimate and added 90 hold buffers, and the
protected port paths were unchanged after it (1,634 cells, 1,997 nets).

The early engine views stopped once: the third balancing pass left two clock
buffers without loads (``clkbuf_2_1__f_clk_regs``, ``clkbuf_split_1``), whose
nets no estimate holds. e1a6cdd leaves such nets out, and the stage passed
on its second run.

Top so far
----------

Synthesis gives 37,582 cells, and the check after it finds each engine's
``cfg_`` pins driven by its own copy of 16 flops (one address bit tied).
Placement fixes 73 port registers within 8.37 um of their pins, 356
configuration and decision link registers within 9.28 um, and the 2,216
load-link registers beside their engines (beats within 27.8 um in
loadplace-01's measure, 44.35 um for a register measured to the farthest of
its 137 pins). After the tree's repair the flow estimate reads setup
-127.3 ps and hold +9.26 ps, with 2,916 hold buffers inserted at the tree.
The tree reports the port-register skew at 77.5 ps at SS on
``u_load_west.g_engine[0].g_entry[2].beat[44]``, which sign-off counts as a
port register because a scan chain starts on it, so ending the chains near
the mean (Y5) does not cover a chain's first flop. The tree's final report
lists -647.0 ps from ``smp_data[22]`` into ``u_sample_port.pin_data[22]``,
which has not been read yet.

Not done
--------

The engine's ECO, hand-off, view comparison and sign-off, the top's global
route, detailed route, ECO and sign-off, the own checks and the per-port
table had not run when this was written. The build goes on from its stamps.
