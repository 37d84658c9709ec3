Deciding build, engine-15 and top-15 (stopped)
==============================================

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

After the record
----------------

The build ran on until the machine's session ended at about 11:22 UTC, and
its processes ended with it. It was not resumed: the closure round ended
without it, and the next session began the release run from a clean
checkout instead (release-01). The figures below are from its logs.

The top's global route took 46 min 30 s on 6 threads (07:58:52 to
08:45:22, 3.2 GB) with no overflow (13.8% of the routing
resource in use). With the flow's estimate, setup started at -103.1 ps on
150 endpoints, the worst on the load link's ``ld_addr`` pins, and the repair left
-101.6 ps on 70 endpoints (TNS -2,238 ps), with 369 hold buffers::

   [INFO RSZ-0094] Found 150 endpoints with setup violations.
       0* | ... | -103.066 |   -15624.0 |    -2572.7 |    150 | u_engine3/ld_addr[0]
    final | ... | -101.604 |   -15318.1 |    -2238.2 |     70 | u_engine2/ld_addr[0]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 369 hold buffers.

The top's detailed route then waited for the route lock, which the engine's
ECO held.

Engine ECO
----------

The ECO found that the routed base misses three sign-off figures, so it ran.
Sizing alone met setup and the clock slew, but moved hold from +6.88 to
-9.52 ps, and the hold repair added 169 buffers::

   ECO base     setup_ps               -2.65       0.00  MISS  worst of every corner
   ECO base     hold_ps                 6.88       0.00  met   worst of every corner
   ECO base     slew_pins              55.00       0.00  MISS  over Liberty or SDC limit
   ECO base     clock_slew_ps          63.09      60.00  MISS  u_siso.u_output.extrinsic[205]$_DFF_P_/CLK, typical
   ECO repair   setup_ps               10.06       0.00  met   worst of every corner
   ECO repair   hold_ps                13.07       0.00  met   worst of every corner
   ECO repair   slew_pins               0.00       0.00  met   over Liberty or SDC limit
   ECO repair   clock_slew_ps          47.95      60.00  met   u_siso.u_output.extrinsic[241]$_DFF_P_/CLK, typical
   ECO cells    added 169, removed 0, resized 2, threshold swapped 7, moved 1
   ECO route    322 of 68730 nets to route (incremental), 153 wires taken up here and the rest lost in the repair or new

The 55 slew misses are the scan enable pins of the SISO unit's hold
registers, at up to 397.7 ps against 320 ps. The route then took far longer
than the plan's 5 to 30 minutes:

=========================  ===========  =============================================================
route                      time         result
=========================  ===========  =============================================================
incremental, attempt 1     42 min       529 violations from the first pass, stopped on DRT-1231
incremental, attempt 2     47 min       136 more nets taken up around the two pins, stopped on DRT-1231
full reroute (fallback)    over 87 min  18,136, 2,497, 1,693, 39 violations after passes 0 to 3, 17 when stopped
=========================  ===========  =============================================================

::

   [ERROR DRT-1231] Pin u_config.g_bank\[1\].g_entry\[1\].alpha_entry\[0\]$_SDFF_PN0_/D does not have access point
   [ERROR DRT-1231] Pin u_config.g_bank\[0\].g_entry\[10\].alpha_entry\[4\]$_SDFF_PN1_/SE does not have access point
   ECO pin u_config.g_bank\[1\].g_entry\[1\].alpha_entry\[0\]$_SDFF_PN0_/D: neighbour hold19979 (BUFx2_ASAP7_75t_R) added, 2 nets, 0 with kept wires
   [ERROR DRT-1231] Pin u_output_corner_turn.u_array.g_row\[3\].g_column\[7\].from_below\[20\]$_DFF_P_/D does not have access point
   ECO route incremental failed, every signal wire is routed again

The first pin has a new hold buffer beside it. The second pin's neighbours
were all unchanged, with their wires kept. The cause of either stop had not
been traced when the build ended. engine-14's incremental test (eco-inc-01)
stopped the same way on another configuration flop's SE pin.

Not done
--------

The engine's ECO did not finish, so its hand-off, view comparison and
sign-off did not run. The top's detailed route, ECO and sign-off, the own
checks and the per-port table did not run either. No figure of this build
is a routed top's.
