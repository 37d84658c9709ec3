Release run (stopped)
=====================

The release run is ``make signoff`` on a clean clone of e45fdf1, main's
head, in an empty build folder, started at 13:29:25 UTC. Both sign-off runs
apply the release bars (``signoff run --release``). The engine's stages up to
its tree run on 8 threads, since nothing can run beside them, then three
jobs share the machine: 3 threads a stage, and 12 for each detailed route or
ECO, which take turns under the route lock. Nothing else heavy runs beside
it.

Its stage inputs differ from the deciding build's (build-15) only on the
top's side: the top's scan chains now start near the clock mean and near
their ``scan_in`` pins (9f6185b), and the thread counts of ``make signoff``
changed. The engine's stages up to its tree repeat build-15's inputs and
thread counts.

Expected schedule
-----------------

Written at 14:00 UTC, during the engine's tree. Times are minutes, a star
marks the critical path, and each basis is the run whose measured time it
takes, scaled for the thread count where that differs.

======================  =======  ============  ==============  =====================================
stage                   threads  expected      expected start  basis
======================  =======  ============  ==============  =====================================
lib to engine-place     8        23            13:29           build-15 (measured here: 15.4)
engine-cts \*           8        175           13:45           build-15
engine-views \*         3        1             16:46           build-15
top-synth \*            3        2             16:47           build-15
top-floorplan \*        3        2             16:49           build-15
engine-tree-views \*    3        8             16:51           build-15
engine-grt              3        25            16:46           build-15 (19.1 on 8)
top-place \*            3        35            16:59           build-15 (27.2 on 6)
engine-route            12       105           17:11           build-15
top-cts \*              3        75            17:34           build-15 (58.0 on 6)
engine-final            3        10            18:56           build-15 (8.0 on 8)
top-grt \*              3        55            18:49           build-15 (46.5 on 6)
top-route \*            12       90 to 120     19:44           top-14
engine-eco \*           12       5 to 200      21:14 to 21:44  skip if met; build-15's ran over 3 h
engine-handoff \*       3        7             21:19 to 01:04  engine-14
engine-signoff          3        30            after the ECO   engine-14 (20 on 8)
top-final \*            3        10            21:26 to 01:11  top-14
top-eco \*              12       5 to 200      21:36 to 01:21  skip if met; the engine's case
top-signoff \*          12       45            21:41 to 04:41  top-14
own checks \*           3        20            22:26 to 05:26  top-14
======================  =======  ============  ==============  =====================================

The run is expected to end between 22:45 and 05:45 UTC, 9 h 15 min to
16 h 15 min after its start, against the plan's 5 hours. The engine's tree
and the ECOs decide where in that range it ends. The ECO holds the top's
sign-off back because the top's final stages wait for the engine's final
views. A machine session lasts 8 hours, so the run is expected to be
resumed from its stamps in a later session, with no stage input changed.

Measured so far
---------------

Written at 17:40 UTC, with the engine's detailed route and the top's global
route running. ``make stage-table`` on the build folder::

  stage                       start      end  minutes threads  peak GB  result
  lib                      13:29:25 13:29:41      0.3       2      0.1  ok
  engine-synth             13:29:41 13:31:25      1.7       8      0.8  ok
  engine-floorplan         13:31:27 13:32:40      1.2       8      0.6  ok
  engine-place             13:32:40 13:44:47     12.1       8      1.2  ok
  engine-cts               13:44:47 16:18:56    154.2       8      1.7  ok
  engine-views             16:18:59 16:19:47      0.8       3      0.7  ok
  top-synth                16:19:47 16:20:52      1.1       3      0.4  ok
  top-floorplan            16:20:57 16:22:28      1.5       3      0.5  ok
  engine-tree-views        16:19:00 16:25:51      6.8       3      2.1  ok
  top-place                16:25:51 16:49:25     23.6       3      1.7  ok
  engine-grt               16:19:00 16:54:51     35.9       3      2.6  ok
  engine-route-lock        16:54:51 16:54:51      0.0       0      0.0  ok
  top-cts                  16:49:25 17:33:16     43.9       3      1.6  ok

The engine's tree repeated engine-15's figures exactly (port-register skew
26.1 ps at SS and 18.7 ps at FF after the third balancing pass), in 20 min
less. The check after the top's synthesis found each engine's own
configuration copy (4 engines, 16 flops each, one tied address bit). The top
stages ran faster on 3 threads than the expected schedule assumed, and the
engine's global route slower.

The top's tree balanced the 76 port registers, sign-off's count with the
scan ends, to 22.6 ps at SS and 31.3 ps at FF. The chain ends and starts
moved as intended, and the log shows the late link registers that
top15-grt found::

   Scan chain 16 ended on u_demapper.level1_words\[1\]\[23\]$_DFF_P_, 0.5 ps from the mean, after u_config_link.g_engine\[0\].data\[1\]$_DFF_P_ at 205.9 ps, 358.5 um apart
   Scan chain 16 starts on u_frame_store.g_memory\[0\].write_word\[159\]$_DFF_P_, 2.2 ps from the mean, 425.0 um from scan_in, before u_bit_port.u_fifo.store\[0\]\[22\]$_DFF_P_ at -20.2 ps and 705.1 um
   Scan chain 17 ended on u_demapper.soft_rows\[11\]\[95\]$_DFF_P_, 0.7 ps from the mean, after u_load_east.g_engine\[0\].read_select\[3\]$_SDFFE_PN0P_ at 201.3 ps, 176.8 um apart
   Scan chain 17 starts on u_sample_port.beat_data\[5\]$_DFF_P_, -0.0 ps from the mean, 172.7 um from scan_in, before u_load_west.g_engine\[0\].g_entry\[2\].beat\[44\]$_DFF_P_ at 77.5 ps and 104.6 um
   Port skew slow: 22.6 ps at u_sample_port.pin_data[24]$_DFF_P_/CLK, 76 port registers, mean 676.1 ps
   Port skew fast: 31.3 ps at u_sample_port.pin_data[24]$_DFF_P_/CLK, 76 port registers, mean 406.5 ps

The tree's repair, with the stage's own constraints (``scan_en`` free),
started at -1,614.8 ps on a scan input and left -213.0 ps on the new head
of chain 16, with 15 endpoints below its margin and 2,913 hold buffers::

       0* | ... | -1614.790 |   -19929.1 |   -75402.1 |    426 | u_decision_link0.far_data\[60\]$_DFF_P_/SI
    final | ... |  -212.962 |   -15507.6 |    -1264.0 |     15 | u_frame_store.g_memory\[0\].write_word\[159\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2913 hold buffers.

The head of chain 16 now stands 425 um from ``scan_in[16]`` instead of
705 um, yet its input path reads -213.0 ps at the placement estimate, where
the dev build of topdev-01 read +156.9 ps after global route for its own
head. Why was not traced.

Resumed
-------

The machine session ended at about 18:21 UTC and stopped every process of
the run. The top's global route had ended at 18:20:21, and the engine's
detailed route, started at 16:54:51 on 12 threads, was in its sixth
stubborn-tiles pass with 5 violations. Detailed routing keeps no partial
result, so that stage was lost.

The run was resumed at 19:06 UTC in the same checkout (e45fdf1) and build
folder with ``make signoff`` and no stage input changed. The stamps of
every finished stage held, and ``make`` started again at the engine's
detailed route, which took the route lock at 19:06:23. It ended with no
violation at 20:30:24, after 84.0 min on 12 threads with a 25.9 GB peak
(532,582 um of wire, 745,184 vias)::

   [INFO DRT-0199]   Number of violations = 2521.
   [INFO DRT-0199]   Number of violations = 1678.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The engine's fill, final report and GDS (engine-final) ran beside the
top's route from 20:30:24 to 20:42:02 (11.6 min on 3 threads).

The top's detailed route took the lock at 20:30:24 and ended with no
violation at 23:32:32, after 182.1 min on 12 threads with a 29.4 GB peak
(702,164 um of wire, 579,107 vias). Top-14's route took 89 min on 11
threads. The first optimization passes converged more slowly here::

   [INFO DRT-0199]   Number of violations = 22976.
   [INFO DRT-0199]   Number of violations = 3703.
   [INFO DRT-0199]   Number of violations = 2925.
   [INFO DRT-0199]   Number of violations = 148.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The engine's ECO took the lock at 23:32:32. Its routed base meets setup
(+1.59 ps, worst of every corner; engine-15's read -2.65 ps), hold
(+7.20 ps) and port-register skew (27.7 ps at SS), and misses on 55 scan
enable pins over the 320 ps slew limit and on clock slew (62.89 ps at the
typical corner against 60 ps), as engine-15's did::

   ECO base     slew_pins              55.00       0.00  MISS  over Liberty or SDC limit
   ECO base     clock_slew_ps          62.89      60.00  MISS  u_siso.u_output.extrinsic[205]$_DFF_P_/CLK, typical
   ECO repair   hold_ps                13.12       0.00  met   worst of every corner
   ECO repair   clock_slew_ps          47.38      60.00  met   u_siso.u_output.extrinsic[241]$_DFF_P_/CLK, typical
   ECO cells    added 156, removed 0, resized 1, threshold swapped 0, moved 1
   ECO route    297 of 68717 nets to route (incremental), 141 wires taken up here and the rest lost in the repair or new

The clock repair's sizing took hold to -9.36 ps before the hold repair
added 152 buffers, the case that eco-clock-01 traced. That fix is not in
the release run's stage inputs.

The ECO's first incremental route, started at 23:38, stopped in its second
optimization pass at about 00:33 with DRT-1231 on two pins of the
configuration bank, as engine-15's did on other pins::

   [ERROR DRT-1231] Pin u_config.g_bank\[1\].g_entry\[1\].alpha_entry\[0\]$_SDFF_PN0_/D does not have access point
   [ERROR DRT-1231] Pin u_config.g_bank\[0\].g_entry\[10\].alpha_entry\[4\]$_SDFF_PN1_/SE does not have access point
   ECO route    136 more nets taken up around the pins

The ECO took up the wires of 136 more nets around the two pins and
started its second route at 00:34:46. eco-trace-01 traced the cause, kept
wires of the pins' own nets that end on a flop's M2 pin exactly on a gcell
line, and its fix (commit 7c3eec4, on a branch that never reached main and
was lost with the machine, see below) takes those wires up before the first
route. The fix is not in the release run's stage inputs, so the ECO keeps its
retry and, where that stops too, its full reroute. At 00:35 UTC the second
route was running. The run goes on from its stamps in the next session
where this session ends before it. The top's global route is read in
releasegrt-01: -124.7 ps of setup at SS on the load link, the cause that
top15-grt found, and the new head of chain 16 met at +111.7 ps once the
route's slew repair buffered its input.

Run lost with the machine
-------------------------

The machine was replaced between sessions on 25 December, after 00:35 UTC,
and its build folder went with it. The release run therefore stopped in
the engine ECO's second route, with the engine routed and finished and the
top routed (``5_route.odb``) but neither level signed off. No sign-off
verdict, own check, hand-off or stage table of this run exists, and the
branches that held the pin access fix, the ECO's clock estimate and the
link clock step (eco-trace-01, eco-clock-01, linkclock-01) were lost with
it, since none had reached main.

The figures above are the last of this RTL. The next RTL changes the
status crossing and the reset synchronizers of the top (relayout-01), so
the run was not rebuilt.

========================  ===================  ==============================
stage                     end (UTC)            result
========================  ===================  ==============================
engine-route              24 Dec 20:30         0 violations, 84.0 min
engine-final              24 Dec 20:42         GDS written
top-route                 24 Dec 23:32         0 violations, 182.1 min
engine-eco                running at the loss  repair met every figure; first
                                               route stopped on DRT-1231
engine-handoff and later  not run
========================  ===================  ==============================
