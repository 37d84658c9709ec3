Re-layout of the status crossing change (stopped in the top's ECO)
==================================================================

The RTL change of commit 0bb1a8a touches only the top's control block: the
status snapshot keeps its value through a core reset, and the synchronizers
of each domain's reset into the other and the status sender's acknowledge
synchronizer take no reset. The routed databases of the previous RTL were
lost with the machine (release-01), so no ECO of a frozen database was
possible, and both levels are built again from synthesis in an empty build
folder, on a clean clone.

The engine's stages up to its tree ran first, as ``make signoff`` runs them
(``make NUM_CORES=8 engine-cts``), from commit 1db4cce, started at 08:31:24
UTC. The RTL change and the records after it leave every engine stage input
unchanged (``git diff 1db4cce`` is empty on ``rtl/engine``, ``rtl/common``,
``rtl/macros``, ``flow``, ``constraints``, ``scripts``, ``designs``,
``Makefile`` and the engine's sign-off files), so the same checkout is then
brought to main's head and goes on from its stamps. The engine's tree
setting in its ORFS configuration changed to 30.45 ps in 1db4cce, which
changes the stage's input hash and not its command line.

Schedule
--------

The tree stage ended at 09:40:58 UTC after 60.7 min on 8 threads, with the
figures of engine-15 and release-01 (37.2 ps of port skew after its second
balancing pass, 26.1 ps after the third), where release-01's took 154.2 min.
This machine runs the stages about 1.6 to 2.5 times as fast as the last
one did (engine-place 6.7 min against 12.1). ``make signoff`` was then
started in the same checkout at d443bb5, at 09:45:38, and took the stages up
to the tree from their stamps. Before it, a start of the later stages alone
ran twice side by side for about half a minute, through a fault of the
launching script, and was stopped before any stage finished; a single
start after it finished ``engine-views`` (27 s, alone on the machine) and was
stopped for ``make signoff``, which kept that stamp. The times below are release-01's, scaled by
1.8.

======================  =======  ========  ==============
stage                   threads  expected  expected start
======================  =======  ========  ==============
engine-grt              3        20        09:46
top-place               3        13        09:50
engine-route            12       47        10:06
top-cts                 3        24        10:03
top-grt                 3        26        10:27
top-route               12       101       10:53
engine-final            3        7         10:53
engine-eco              12       35 - 85   12:34
engine-handoff          3        5         13:10 - 14:00
top-final               3        7         12:34
top-eco                 12       70        13:15 - 14:05
top-signoff             12       25        14:25 - 15:15
own checks              3        15        14:50 - 15:40
======================  =======  ========  ==============

Tree and global route
---------------------

The check after the top's synthesis found each engine's own configuration
copy::

   check_link_copies: PASS: 4 engines, each with its own 16 flops and 1 tied pin bit

The engine's global route took 16.1 min and the top's stages ran about two
to three times as fast as in release-01 (top-place 10.3 min, top-cts
14.7 min, top-grt 26.8 min, all on 3 threads).

The top's tree did not balance its port registers this time. 72 of the 76
stand more than 25 ps after the mean, and the feed step gave up on both of
its clusters, because each joins leaves of the main tree with leaves of the
35-sink clock net ``_33675_``, and the step feeds only a cluster whose leaves
share one input net::

   Port register feeds: 10 leaves in 2 clusters later than 25.0 ps after the mean 679.0 ps
   Port register leaves clkbuf_leaf_40_clk_regs clkbuf_2_3__f__33675_ clkbuf_2_2__f__33675_ clkbuf_2_1__f__33675_ clkbuf_2_0__f__33675_ hang on different nets and keep them
   Port skew slow: 105.7 ps at u_bit_port.pin_word[29]$_SDFF_PN0_/CLK, 76 port registers, mean 679.0 ps
   Port skew fast: 90.0 ps at u_bit_port.pin_word[29]$_SDFF_PN0_/CLK, 76 port registers, mean 408.6 ps

release-01's tree, on the placement of the previous RTL, read 22.6 ps at SS.
The RTL change moved the synthesis and so the placement, and the step's
clustering has no fallback for mixed nets. The ECO balances port registers
to 35 ps on the routed base, so sign-off decides this figure. The flow was
not changed, since the change under test is the RTL's.

The tree's repair left -149.8 ps on the new head of chain 16
(``u_decision_link1.read_delay[0]``, 398.8 um from ``scan_in``) and inserted
4,926 hold buffers (release-01: 2,913). After global route, with no
overflow, the top reads -112.6 ps of setup at SS on the load link, the miss
that top15-grt traced, with hold at its 15 ps margin and 445 more hold
buffers::

       final | ... | -149.760 |   -15665.9 |     -993.6 |     25 | u_decision_link1.read_delay\[0\]$_SDFF_PN0_/SI
       final | ... | -112.569 |   -15413.3 |     -974.7 |     69 | u_engine3/ld_addr[0]
       final | ... |  15.001 |   0.000 | u_control.u_status_sender.snapshot[28]$_DFF_P_/SI

Detailed routes
---------------

Both detailed routes ended with no violation. The engine's took 41.2 min on
12 threads (25.3 GB), with 532,637 um of wire and 743,872 vias (release-01:
532,582 um and 745,184 vias), its passes going 18,477, 2,479, 1,756, 31, 1,
1, 0. The top's took 108.0 min on 12 threads (28.4 GB), with 730,119 um and
596,827 vias (release-01: 702,164 um and 579,107), its passes going
25,169, 4,495, 3,610, 200, 52, 10, 10, 0. The engine's ECO took the route
lock at 12:30:57.

Engine ECO
----------

The engine's routed base misses setup by 3.49 ps (release-01's read
+1.59 ps) and clock slew at the typical corner, and meets hold, signal slew
(release-01 missed on 55 scan enable pins) and port skew. Sizing met setup
and clock slew and took hold to -9.90 ps, and the hold repair brought it
back::

   base     setup_ps               -3.49       0.00  MISS  worst of every corner
   base     hold_ps                 6.57       0.00  met   worst of every corner
   base     port_skew_ps           27.19      45.45  met   u_sequencer.st_half[0]$_SDFFE_PN0P_/CLK, core_clk, slow
   base     clock_slew_ps          62.52      60.00  MISS  u_siso.u_output.extrinsic[205]$_DFF_P_/CLK, typical
   sizing   hold_ps                -9.90       0.00  MISS  worst of every corner
   repair   setup_ps               10.09       0.00  met   worst of every corner
   repair   hold_ps                13.44       0.00  met   worst of every corner
   repair   clock_slew_ps          48.09      60.00  met   u_siso.u_output.extrinsic[241]$_DFF_P_/CLK, typical
   cells    added 156, removed 0, resized 4, threshold swapped 24, moved 2
   route    310 of 68717 nets to route (incremental), 154 wires taken up here and the rest lost in the repair or new

The incremental route stopped after 19 min in its third pass on DRT-1231,
on the same configuration-bank pin as in release-01 and on one more::

   route    attempt 1: 3 passes, stopped: DRT-1231
   route    DRT-1231 on u_config.g_bank\[1\].g_entry\[1\].alpha_entry\[0\]$_SDFF_PN0_/D, u_siso.u_competitor.stage_metric\[17\]$_SDFF_PN0_/D
   route    153 more nets taken up around the pins

The fix that eco-trace-01 made for this stop was lost before it was merged,
so the ECO ran its retry, with 153 more nets taken up, at about 12:59. The
retry stopped in its third pass on DRT-1231 on another pin, and at about
13:18 the ECO took up every signal wire and routed the engine again::

   route    attempt 2: 3 passes, stopped: DRT-1231
   route    failed on DRT-1231: u_output_corner_turn.u_array.g_row\[3\].g_column\[7\].from_below\[20\]$_DFF_P_/D
   route    68174 of 68717 nets taken up (full)

The full reroute took 36.9 min and ended with no violation (532,766 um,
746,277 vias). The ECO ended at 13:56:25 after 85.5 min on 12 threads
(28.8 GB). Its check of the rerouted engine meets setup, hold, port skew and
clock slew, but 15 scan enable pins now stand over the 320 ps slew limit,
by up to 12.8 ps, because the slew repair was measured on the wires that the
full reroute replaced, and the ECO does not repair again after its
fallback route::

   result   repaired, every wire routed again after DRT-1231
   route    setup_ps                3.58       0.00  met   worst of every corner
   route    hold_ps                 9.35       0.00  met   worst of every corner
   route    slew_pins              15.00       0.00  MISS  over Liberty or SDC limit
   route    port_skew_ps           27.11      45.45  met   u_sequencer.st_half[0]$_SDFFE_PN0P_/CLK, core_clk, slow
   route    clock_slew_ps          46.90      60.00  met   u_siso.u_output.extrinsic[241]$_DFF_P_/CLK, typical
   u_siso.u_output_hold.g_copy[0].value[21]$_SDFF_PN0_/SE  320.00  332.83  -12.83 (VIOLATED)
   u_siso.u_syndrome_hold.held[4]$_SDFF_PN0_/SE  320.00  326.95   -6.95 (VIOLATED)

Engine views
------------

The engine's hand-off views (3 corners) took 5.7 min. Against the tree
views that the top was routed against, 6 of 245 pins moved by more than the
15 ps allowance, the full reroute included::

   OUTSIDE scan_en: setup +29.37 ps against 15 ps
   OUTSIDE ld_ready: clock_to_out_max -23.41, clock_to_out_min -23.18 ps against 15 ps
   OUTSIDE scan_out[2]: clock_to_out_max -22.84, clock_to_out_min -22.64 ps against 15 ps
   OUTSIDE scan_out[3]: clock_to_out_max -19.39, clock_to_out_min -18.38 ps against 15 ps
   OUTSIDE dec_valid: clock_to_out_max -18.01, clock_to_out_min -17.99 ps against 15 ps
   OUTSIDE scan_in[2]: hold -17.88, setup +16.80 ps against 15 ps

``ld_ready`` and ``dec_valid`` now leave the engine up to 23.2 ps earlier,
which costs hold margin at the top, and ``scan_en`` needs 29.4 ps more setup.
The top's ECO times against these final views.

Engine sign-off
---------------

``signoff run signoff/btc_engine.toml --release`` on 3 threads, beside the
top's final stage and ECO, took 32.4 min::

   FAIL  clocks       9 of 10 items passed, 1346 s
   FAIL  electrical   11 of 13 items passed, 925 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL btc_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   clocks       port_skew/func/SS/core_clk: 0.048706 ns (at most 0.04545), u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK at 0.4707, mean 0.422; 1 of 379 port registers over
   electrical   slew/func/FF: 15 pins over; worst u_siso.u_output_hold.g_copy[0].value[21]$_SDFF_PN0_/SE 0.3328 ns (at most 0.32)

Every other check passes, with setup +3.6 ps at SS and hold +9.4 ps at FF
in both modes, IR drop 0.47%, 61.5 mW on the bench workload, and the record
within 2% of engine-14's figures. Both misses come from the ECO's full
reroute. Sign-off counts 379 port registers where the tree and the ECO
balance 370, and the ECO's own measure of those read 27.1 ps on the same
database, so the late register is one that no step balances or one that the
reroute moved; which of the two was not traced. The slews are the repair
that the reroute lost (see Engine ECO).

``runs/engine-routed.png`` was drawn from this engine's ECO result with
``flow/scripts/engine_picture.py``, as ``make pictures`` draws it, and
later redrawn from relayout-02's.

The engine's own checks, run by hand on the same results with make's
targets, pass: cells (SLVT 1.2%), scan shift (4 chains, 8,502 flops),
reset, hold buffers (5.43% of cell area, 6,653 buffers) and floorplan.

Top ECO
-------

The top's ECO took the route lock at 14:08:21. Its routed base misses every
timing figure. The port registers stand as the tree left them, and the
clock slew at the typical corner is over the limit on the engine clock pins
and the packer::

   ECO base     setup_ps             -147.03       0.00  MISS  worst of every corner
   ECO base     hold_ps               -46.28       0.00  MISS  worst of every corner
   ECO base     slew_pins              26.00       0.00  MISS  over Liberty or SDC limit
   ECO base     port_skew_ps          117.29      45.45  MISS  u_bit_port.pin_word[25]$_SDFF_PN0_/CLK, core_clk, slow
   ECO base     clock_slew_ps          97.78      60.00  MISS  u_packer.write_data[0]$_DFF_P_/CLK, typical
   ECO repair   setup_ps              -65.10       0.00  MISS  worst of every corner
   ECO repair   hold_ps                10.02       0.00  met   worst of every corner
   ECO repair   slew_pins               2.00       0.00  MISS  over Liberty or SDC limit
   ECO repair   port_skew_ps          125.93      45.45  MISS  u_bit_port.pin_word[25]$_SDFF_PN0_/CLK, core_clk, slow
   ECO repair   clock_slew_ps          76.08      60.00  MISS  u_engine0/clk, typical
   ECO cells    added 1796, removed 2, resized 7, threshold swapped 67, moved 14
   ECO route    3321 of 49718 nets to route (incremental), 1525 wires taken up here and the rest lost in the repair or new

The repair met hold and left setup at -65.1 ps, port skew at 125.9 ps and
clock slew at 76.1 ps, so the top is expected to fail sign-off on slack and
clocks as well as on the load link. The ECO's incremental route was in its
passes (6,959 violations after the first) when the session ended, which
stops every process. The top's ECO, its sign-off, the own checks and the
stage table run on from the stamps in the next session; no top verdict of
this RTL exists yet.

Stage times
-----------

``make stage-table`` on the build so far (UTC; the first row's start is the
run's start)::

   stage                       start      end  minutes threads  peak GB  result
   engine-cts               08:40:16 09:40:58     60.7       8      1.7  ok
   top-place                09:49:03 09:59:21     10.3       3      1.7  ok
   engine-grt               09:45:42 10:01:48     16.1       3      2.6  ok
   top-cts                  09:59:21 10:14:05     14.7       3      1.5  ok
   top-grt                  10:14:06 10:40:56     26.8       3      3.1  ok
   engine-route             10:01:48 10:42:59     41.2      12     24.1  ok
   top-route                10:42:59 12:30:57    108.0      12     27.1  ok
   engine-eco               12:30:57 13:56:25     85.5      12     27.5  ok
   engine-handoff           13:56:26 14:02:09      5.7       3      1.4  ok
   top-final                14:02:09 14:08:20      6.2       3      3.7  ok
   engine-signoff           13:56:26 14:28:49     32.4       3      9.2  failed
   stage_table: 25 stages from 2026-12-25 08:31:24 to 14:28:49, 357.4 minutes, 1 failed

The engine sign-off counts as failed because its verdict is SIGNOFF FAIL.
Against the schedule written at 09:50, the routes took longer (top 108 min
against 101, the engine ECO 85.5 min against 35 to 85 with its full
reroute), and every other stage was at or under its figure.

What was not done
-----------------

* No top sign-off, own check of the top, flat timing, hand-off or picture
  of this RTL exists.
* The cause of the late engine port register (one of the 9 that sign-off
  counts beyond the tree's 370, or one that the reroute moved) was not
  traced, nor why the top's tree mixed ``_33675_`` leaves into its clusters
  on this placement and not on release-01's.
