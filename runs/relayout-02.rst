Re-layout with the mended port-register set and ECO rounds
===========================================================

The machine was replaced again before this run, so relayout-01's build
folder was lost with its routed databases, and both levels are built from
synthesis in an empty build folder on a clean clone. The RTL is that of
relayout-01 (0bb1a8a, engine RTL 59eabc1). Two faults of the flow that
relayout-01 showed are mended first:

* The tree's and the ECO's port-register set (``btc_port_register_clock_pins``
  in ``flow/scripts/clock_tree_tune.tcl``) left out the registers on the
  scan and reset ports' paths, where sign-off's modes time them (commit
  719ca50). It now leaves out ``scan_en`` alone.
* An ECO round whose routed result misses a figure that its repair met is
  followed by a second round on that result (``ECO_ROUNDS`` = 2, both
  levels; commit 719ca50).

Two own checks came with them (``own-eco-engine`` and ``own-eco-top``,
``own-portset-engine`` and ``own-portset-top``; commits 719ca50 and
4243fbb), each with cases that fail.

Schedule
--------

The early stages ran from commit f52f67c at 15:13:16 UTC (lib to the top's
floorplan, 8 threads), and the tree from 719ca50 at 15:26:57, after the
set was mended; the checkout was then brought to 4243fbb, which changes no
stage input. The later stages run in this order, so that the engine's ECO
and sign-off come before the top's route, which would otherwise hold the
route lock for about 108 minutes first:

* the engine's global and detailed route and final stage (route on 12
  threads), beside the top's placement, tree and global route (3 threads);
* the engine's ECO under the route lock (12 threads), then its hand-off,
  view comparison and sign-off with the release bars (3 threads), beside
  the top's detailed route (12 threads), which waits for the lock;
* ``make signoff`` from the stamps: the top's final stage, ECO and
  sign-off, the engine's sign-off again, the own checks and the stage
  table.

Each stage reads the same inputs as in ``make signoff``, and its stamp
holds their hash, so ``make signoff`` keeps every stage that ran before it.
The engine's ECO and the top's route take turns under the lock, since in
relayout-01 they peaked at 27.5 GB and 27.1 GB, more than the machine's
47 GB together.

Port-register set
-----------------

On the placed engine (``3_3_place_gp.odb``) the tree script's new set, the
functional mode's and the shift mode's registers at a port are the same
379; the set as it stood held 370. The nine are the four chains' first and
last flops and ``u_reset_retime.retimed_rst_n``::

   from scan_in[0..3]: u_input_corner_turn.word_select[6], u_config.g_bank[0].g_entry[15].alpha_entry[4],
                       u_input_corner_turn.g_slot[2].g_element[0].value[20], u_input_corner_turn.g_slot[1].g_element[5].value[5]
   from rst_n:         u_config.write_pending, u_loader.ld_ready, u_reset_retime.retimed_rst_n
   to scan_out[0..3]:  u_siso.u_output.extrinsic[243], u_config.g_bank[0].g_entry[12].alpha_entry[2],
                       u_input_corner_turn.g_slot[2].g_element[1].value[20], u_input_corner_turn.g_slot[2].g_element[0].value[34]

The tree reorders the chains by clock leaf after its first balancing pass,
which picks new chain ends. On the tree database (``4_cts.odb``),
``scripts/check_port_register_set.py`` passes with the tree script and
fails with the earlier set (``tests/cases/portset/tree_without_scan_reset.tcl``)::

   check_port_register_set: PASS: the flow balances all 379 registers that the modes time at a port (379 in its set)
   check_port_register_set: FAIL: 9 of 379 registers that a mode times at a port are not in the flow's set of 370, so no step balances them:
     u_config.g_bank[0].g_entry[15].alpha_entry[4]$_SDFF_PN1_
     u_input_corner_turn.g_slot[1].g_element[5].value[5]$_DFF_P_
     u_input_corner_turn.g_slot[2].g_element[0].value[20]$_DFF_P_
     u_input_corner_turn.word_select[6]$_SDFF_PN0_
     u_memory_control.decision_address[2]$_SDFF_PN0_
     u_memory_control.extrinsic_y_write$_SDFF_PN0_
     u_reset_retime.retimed_rst_n$_DFF_P_
     u_siso.compare_step$_DFF_P_
     u_siso.token_line[8]$_SDFF_PN0_

``u_memory_control.extrinsic_y_write``, the register that failed
relayout-01's sign-off at 48.7 ps, is a chain's last flop after the reorder
here, and so one of the nine that only sign-off counted. Relayout-01's
database is lost, so its chains cannot be read; its ECO measured the 370
at 27.1 ps on the database where sign-off read that register at 48.7 ps,
which fits the same cause. Here the tree's second pass found it the latest
of the 379 (43.7 ps at SS, over the 30.45 ps aim), and its third pass
brought it to 22.8 ps::

   Port skew slow: 43.7 ps at u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, 379 port registers, mean 459.0 ps, OVER the 30.4 ps target
   Port skew slow: 22.8 ps at u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, 379 port registers, mean 457.3 ps, within the 30.4 ps target
   Port skew fast: 22.7 ps at u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, 379 port registers, mean 259.7 ps

The tree took 134.1 min on 8 threads (relayout-01: 60.7), because its
second and third passes each ran all four rounds of moving late port
registers to leaves higher up the tree, and each try of a net re-estimates
the parasitics.

Global and detailed routes
--------------------------

The engine's global route took 20.8 min and its detailed route 39.2 min on
12 threads (24.2 GB), with 533,564 um of wire and 747,340 vias. The top's
placement, tree and global route took 14.3, 20.4 and 23.0 min on 3 threads
beside them.

The top's placement fixed its 73 port registers beside their pins (8.37 um
at most). Its tree now counts 77 port registers, and, as in relayout-01, its
feed step gave up on the clusters that mix leaves of the main tree with
leaves of the clock nets ``_33673_`` and ``_33675_``::

   Port register leaves clkbuf_leaf_40_clk_regs clkbuf_2_3__f__33675_ clkbuf_2_2__f__33675_ clkbuf_2_1__f__33675_ clkbuf_2_0__f__33675_ hang on different nets and keep them
   Port skew slow: 94.8 ps at u_bit_port.pin_word[29]$_SDFF_PN0_/CLK, 77 port registers, mean 654.4 ps
   Port skew fast: 84.3 ps at u_bit_port.pin_word[29]$_SDFF_PN0_/CLK, 77 port registers, mean 395.5 ps

After global route, with no overflow, the repair ended at -71.0 ps on
``scan_out[17]``, and the stage's final report reads -90.7 ps of setup on
the load link (``u_load_east.g_engine[1].read_select[0]`` into
``u_engine3``), with hold at its 15 ps margin::

       final | ... |  -71.019 |   -15245.4 |     -512.9 |     13 | scan_out[17]
       final | ... |  15.000 |   0.000 | u_slicer.emit_upper[0]$_DFF_P_/D
   worst slack max -90.71

Engine ECO, round 1
-------------------

The ECO took the route lock at 18:46:25. The routed base misses setup by
16.2 ps and meets every other figure, the port skew of all 379 registers
included (31.1 ps). One resize and three threshold swaps met setup::

   base     setup_ps              -16.21       0.00  MISS  worst of every corner
   base     port_skew_ps           31.10      45.45  met   u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, core_clk, slow
   repair   setup_ps               10.42       0.00  met   worst of every corner
   cells    added 0, removed 0, resized 1, threshold swapped 3, moved 0
   route    3 of 68503 nets to route (incremental), 0 wires taken up here and the rest lost in the repair or new

The route of those three nets stopped after 22.6 min on DRT-1231, on the
configuration-bank pin of relayout-01 and release-01 and on an output
corner-turn pin, both on nets that the ECO had not touched; the retry
stopped after 24.7 min on a third pin, and the full reroute took 38.9 min
(533,520 um, 747,033 vias). The round took 88.7 min. On the rerouted wires
seven scan enable pins stood over the slew limit that the repair had met::

   route    attempt 1: 3 passes, stopped: DRT-1231
   route    DRT-1231 on u_config.g_bank\[1\].g_entry\[1\].alpha_entry\[0\]$_SDFF_PN0_/D, u_output_corner_turn.u_array.g_row\[1\].g_column\[6\].from_below\[19\]$_DFF_P_/D
   route    attempt 2: 3 passes, stopped: DRT-1231
   route    failed on DRT-1231: u_siso.u_competitor.stage_locators\[10\]$_SDFF_PN0_/SE
   route    attempt 3: 4 passes
   result   repaired, every wire routed again after DRT-1231
   route    setup_ps                8.96       0.00  met   worst of every corner
   route    slew_pins               7.00       0.00  MISS  over Liberty or SDC limit
   route    port_skew_ps           31.20      45.45  met   u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, core_clk, slow

``scripts/check_eco_report.py`` failed on this report, and the build
started a second round on the result (``eco_round1``), as the mend intends::

   check_eco_report: FAIL: the route (repaired, every wire routed again after DRT-1231) left 1 figure(s) missed that the repair met
   ECO round 2 of at most 2, on the eco_round1 variant

Engine ECO, round 2
-------------------

The second round's repair met the seven slews with one buffer, and its
route of the two changed nets stopped after 18.5 min on DRT-1231 on the
output corner-turn pin of round 1::

   base     slew_pins               7.00       0.00  MISS  over Liberty or SDC limit
   repair   slew_pins               0.00       0.00  met   over Liberty or SDC limit
   cells    added 1, removed 0, resized 0, threshold swapped 0, moved 0
   route    2 of 68504 nets to route (incremental), 1 wires taken up here and the rest lost in the repair or new
   route    attempt 1: 3 passes, stopped: DRT-1231
   route    DRT-1231 on u_output_corner_turn.u_array.g_row\[1\].g_column\[6\].from_below\[19\]$_DFF_P_/D
   route    76 more nets taken up around the pins

The retry, with 76 more nets taken up, stopped after 24.2 min on DRT-1231
on the competitor pin of round 1, and at about 21:10 the second round took
up every signal wire and routed the engine again. The round took 90.4 min.
Its check, the ECO's measure at sign-off's limits on the extracted result,
meets every figure, the slews included, and ``check_eco_report.py`` passes
on its report::

   result   repaired, every wire routed again after DRT-1231
   route    setup_ps               12.05       0.00  met   worst of every corner
   route    hold_ps                11.11       0.00  met   worst of every corner
   route    slew_pins               0.00       0.00  met   over Liberty or SDC limit
   route    port_skew_ps           29.37      45.45  met   u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK, core_clk, typical
   route    clock_slew_ps          53.47      60.00  met   u_siso.u_output.extrinsic[205]$_DFF_P_/CLK, typical

The engine's hand-off, view comparison and sign-off of this result are in
"Engine sign-off of the final layout" below.

Engine sign-off of the first round
----------------------------------

While the second round ran, ``signoff run signoff/btc_engine.toml
--release`` judged the first round's result (``-D results`` pointing at
``eco_round1``, 3 threads, 32 min, out of ``build/signoff/btc_engine_round1``)::

   FAIL  electrical   11 of 13 items passed, 981 s
   FAIL  clocks       10 of 11 items passed, 1475 s
   SIGNOFF FAIL btc_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   clocks       port_skew/func/SS/core_clk: 0.031205 ns (at most 0.04545), u_memory_control.extrinsic_y_write$_SDFF_PN0_/CLK at 0.452, mean 0.4208; 0 of 379 port registers over
   clocks       pending/*: nothing fails under the pending row btc_engine:clocks: remove the row
   electrical   slew/func/FF: 7 pins over; worst u_siso.u_output_hold.g_copy[0].value[21]$_SDFF_PN0_/SE 0.3221 ns (at most 0.32)

Every clock item passes: the port skew over the 379 registers is 31.2 ps at
SS, 30.9 ps at TT and 30.6 ps at FF, the same figure as the ECO's own
measure (31.20 ps), and the clock slew is 53.6 ps at TT. The clocks check
fails only on relayout-01's pending row, which this run shows stale, so the
row is removed. Setup is +9.0 ps at SS and hold +11.8 ps at FF in both
modes, IR drop 0.47%, power 61.5 mW on the bench workload; drc, lvs,
gatesim, equiv and record pass. The electrical miss is the one that the
second round repaired before its route.

The picture of the engine was first drawn from this round's result and
later from the final layout (below).

Engine sign-off of the final layout
-----------------------------------

The session after the second round found the build folder as it was left,
with the engine's ECO stamped (192.4 min for both rounds). At 22:33 the
engine's hand-off, view comparison and sign-off ran from the stamps with
the release bars (``make engine-signoff engine-view-compare``, 3 threads,
checkout 6f6d780, which changes no stage input). The hand-off wrote the
three corners' views in sessions of their own, and the abstract check
passed (245 of 245 pins reachable). The view comparison against the early
views from the engine's tree, with an allowance of 15 ps::

   slow: hold side: largest move toward risk +47.75 ps (scan_out[2] clock_to_out_min)
   slow: setup side: largest move toward risk +18.99 ps (ld_data[80] setup)
   slow: REPORTED: 245 pins compared, 24 outside the allowance of 15 ps
   fast: hold side: largest move toward risk +25.13 ps (scan_out[2] clock_to_out_min)
   fast: REPORTED: 245 pins compared, 4 outside the allowance of 15 ps

The top's ECO and sign-off read the final views, so these moves reach the
top there.

The sign-off (31.8 min) failed on one item alone, the pending row of the
first round's slews, which this layout no longer misses::

   FAIL  electrical   13 of 14 items passed, 613 s
         fail pending/*: nothing fails under the pending row btc_engine:electrical: remove the row
   SIGNOFF FAIL btc_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The row was removed and the sign-off ran again at 23:15 with the release
bars on 8 jobs (13.2 min)::

   SIGNOFF PASS btc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==============================  ======================================
figure                          final layout (second ECO round)
==============================  ======================================
setup, SS                       +12.1 ps (both modes)
hold, FF                        +11.1 ps (both modes)
port-register skew              29.4 ps, 379 port registers
clock slew, TT                  53.5 ps
IR drop                         0.47% (3.28 mV)
power, bench workload           61.5 mW (typical-only memory views)
cell area, wire, vias           8,908.4 um2, 533,663 um, 748,444
router violations               0
==============================  ======================================

The engine's own checks ran on the same results beside the top's route
(``make own-cells-engine`` and the six others of the engine, 3 jobs, into
a folder of their own), and each passed: cells (SLVT 0.8% in the final
netlists), hold buffers (6,493, 5.31% of the cell area), floorplan, reset,
scan shift, the ECO report (``check_eco_report``: every figure that the
repair met is met after the route) and the port-register set (379 of 379).

``runs/engine-routed.png`` is drawn from the final layout
(``eco/6_final.gds``) with ``flow/scripts/engine_picture.py``, as ``make
pictures`` draws it.

Top tree, built again
---------------------

At 22:36 the top's detailed route started from the global route of the
first session (12 threads). While it ran, the feed step of that tree was
read again: it had given up on both clusters because each mixed leaves on
different nets. The sample port's leaves hang on nets that the long-wire
buffers split (``net17858``, ``net17907`` and others), and the bit port's
``pin_word`` registers sit below the clock gates ``_59815_`` and
``_59817_`` (``ICGx1``, clocked from ``clknet_leaf_13_clk``), on leaves
of the gates' own trees, beside the main-tree leaf ``clkbuf_leaf_40``. A
feed of a gate's leaves cannot pass the gate, so the step could not have
fed those even alone. This is the cause of the 94.8 ps after the tree and
of relayout-01's 125.9 ps after its ECO's repair, against top-14's 61.6 ps
at sign-off and release-01's 22.6 ps after its tree.

The step was mended (commit 647f4ed): each late port register now has a
feed unit, its leaf buffer or the clock gate above it, which moves with its
whole gated tree, and a cluster holds only units of one kind on one clock
net. A session on the tree database whose feeds had given up
(``4_cts.odb``) ran the mended step after the same balancing call and read
the port skew from 94.8 to 5.7 ps at SS and from 84.3 to 27.0 ps at FF, 77
port registers. The route was stopped at 22:50 after 14 min, and the
top's tree and global route ran again from the same placement (3 threads;
19.3 and 21.2 min)::

   Port register feeds: 10 units in 6 clusters later than 25.0 ps after the mean 654.2 ps
   Port registers on clkbuf_leaf_40_clk_regs: 2 from 52.5 to 52.5 ps, fed from net17871 with 0 delay buffers, now -3.5 to -3.5 ps from the mean
   Port registers on _59815_, _59817_: 36 from 94.2 to 96.3 ps, fed from net17885 with 0 delay buffers, now -1.5 to -0.6 ps from the mean
   Port registers on _59832_: 1 from 57.9 to 57.9 ps, fed from net17866 with 0 delay buffers, now -4.5 to -4.5 ps from the mean
   Port registers on clkbuf_leaf_3_clk_regs, clkbuf_leaf_2_clk_regs: 13 from 53.4 to 53.9 ps, fed from clknet_1_0_1_clk_regs with 0 delay buffers, now -7.1 to -6.6 ps from the mean
   Port registers on clkbuf_leaf_5_clk_regs, clkbuf_leaf_4_clk_regs, clkbuf_leaf_6_clk_regs: 22 from 53.1 to 54.0 ps, fed from clknet_1_0_1_clk_regs with 0 delay buffers, now -3.3 to -2.4 ps from the mean
   Port registers on clkbuf_leaf_140_clk_regs: 1 from 116.1 to 116.1 ps, fed from clknet_1_0_1_clk_regs with 2 delay buffers, now 0.9 to 0.9 ps from the mean
   Port skew slow: -6.9 ps at u_load_west.g_engine[0].g_entry[2].beat[28]$_DFF_P_/CLK, 77 port registers, mean 656.6 ps
   Port skew fast: 29.3 ps at u_bit_port.pin_word[29]$_SDFF_PN0_/CLK, 77 port registers, mean 398.4 ps

The scan chains' ends stay within 7 ps of the mean. The tree's repair
inserted 4,694 hold buffers and the global route's 493 more, with no
overflow left. The global route's final report reads -91.3 ps of setup at
SS on the same load-link path as before (``u_load_east.g_engine[1].read_select[0]``
into ``u_engine3``; first tree: -90.7 ps), and hold at its 15 ps margin.

Engine 0's clock pin
--------------------

The rebuilt tree's clock slew repair (40 ps at SS) ended its six rounds at
172.5 ps on ``u_engine0/clk``. Engine 0 needed no delay buffers to meet
its target (271.4 ps against 269.2 ps), so no chain stands at its pin, and
the pin hangs alone on ``wire17939``, a long-wire buffer at (166.6, 13.0)
um, 79 um east of the pin at (87.9, 13.0) um across the channel below the
engine. The repair upsized it to BUFx24 and then, at the largest size,
called its split, which did nothing for a net with one load.
relayout-01's routed top read 76.1 ps at TT on the same pin after its ECO's
repair, against sign-off's 60 ps; top-14 passed at 45.2 ps.

The repair was mended (commit 4f6b62c): a lone load's driver moves beside
it. A session on the top's global-route database, at the placement
estimate, ran the mended repair: one round moved ``wire17939`` to (86.8,
9.5) um, and the pin's slew fell from 172.5 to 29.0 ps at SS, with its
clock 7.0 ps earlier (243.7 ps) and 103.6 ps at the buffer's own input.
This layout's tree predates the mend; its ECO runs with it (below). The
engine's tree split one net in this repair, a real split that took the
worst from 70.9 to 38.2 ps, and its ECOs met clock slew at their base, so
neither the engine's tree nor its ECOs take the changed path. The checkout took commit 4f6b62c while the top's final stage
ran, after make had kept every engine stage of that run and before the
ECO read the script.

Top route and the routed base
-----------------------------

The top's detailed route ran from 23:30:53 to 01:02:56 (92.0 min on 12
threads, 27.7 GB), and its final stage took 7.2 min. The ECO read the
routed base with its extracted wires against the engine's final views::

   base     setup_ps             -216.70       0.00  MISS  worst of every corner
   base     hold_ps              -202.55       0.00  MISS  worst of every corner
   base     slew_pins              14.00       0.00  MISS  over Liberty or SDC limit
   base     port_skew_ps          189.73      45.45  MISS  u_load_west.g_engine[0].g_entry[2].beat[28]$_DFF_P_/CLK, core_clk, slow
   base     clock_slew_ps          80.46      60.00  MISS  u_packer.write_data[155]$_DFF_P_/CLK, typical

``runs/top-routed.png`` is drawn from this routed base (the top's final
stage, ``base/6_final.gds``, before the ECO) with
``flow/scripts/top_picture.py``, as ``make pictures`` draws a final layout.

Three of the slew pins are inputs of clock buffers, with up to 908.5 ps at
SS::

   wire17920/A                           320.00  908.47 -588.47 (VIOLATED)
   clkbuf_port_feed_86/A                 320.00  774.58 -454.58 (VIOLATED)
   wire17937/A                           320.00  716.50 -396.50 (VIOLATED)

A session on the routed base with its SPEF at SS traced them. Each is a
two-pin clock net from a buffer at x = 332.0 um to one at x = 173.4 um, at
y = 103.4 to 105.0 um: the three cross engine 1 (x = 176.5 to 329.9 um) at
mid-height, 159 um with no buffer, since none can stand on the engine.
``net17917`` and ``net17934`` are the tree's own, left so by the long-wire
buffering; ``clknet_port_feed_85`` is a feed that follows the tree's path
across the same place. The worst setup path starts on a load-link register
at engine 0 whose clock passes ``wire17921`` (BUFx4f) and the crossing,
which alone takes 341.1 ps::

   wire17921/Y (BUFx4f_ASAP7_75t_SL)     fanout 1, 65.8 fF     22.2 ps   383.6 ps
   wire17920/Y (BUFx12f_ASAP7_75t_SL)    slew 51.2 ps          341.1 ps  724.7 ps
   ...
   u_load_west.g_engine[0].g_entry[3].beat[129]$_DFF_P_/CLK              1015.0 ps
   u_engine0/ld_addr[1]                                                   1171.9 ps data arrival
   slack (VIOLATED)                                                       -216.7 ps

The same database at the placement estimate that the tree and the global
route use for clock nets reads 154.1 ps of slew at ``wire17920/A`` (routed:
908.5 ps), 489.9 ps at ``wire17920/Y`` (routed: 724.7 ps) and 787.1 ps at
the load-link register's clock (routed: 1,015.0 ps), against a mean of
656.6 ps. The estimate misses about 230 ps on the crossing, so the tree
balanced, and the global route's repair timed, registers whose routed clock
comes up to 230 ps later. Below the three crossings hang 1,051 clock pins, which the
same session read 91.4 to 295.8 ps after the routed mean (663.1 ps): 952
of the load link's west sets, 64 of ``u_decision_link0``, 6 of the sample
port, 4 of the packer and the tree's dummy loads::

   Down net17917: 492 clock pins, 91.4 to 295.8 ps after the mean
   Down clknet_port_feed_85: 139 clock pins, 186.4 to 194.0 ps after the mean
   Down net17934: 420 clock pins, 160.9 to 205.9 ps after the mean

This is the cause of the routed setup and hold
misses and of the late port register: the chain-17 head
``u_load_west.g_engine[0].g_entry[2].beat[28]``, which the tree put at the
head at -6.9 ps, reads 189.7 ps after the mean routed. It bears on the
question that estimate-01 and top15-grt left open, which estimate is closer
for the top's clock nets: the placement estimate that the flow uses misses
the routed delay of a wire over an engine by about 230 ps; the global-route
estimate was not read on this database. A mend needs a tree that takes no
clock wire over an engine; none was written or built in this run.

Stage times
-----------

``scripts/stage_table.py`` on the build's stage times (UTC, over both
sessions; the first top route, stopped at 22:50, left no row, and the
top's ECO was under way)::

   stage                       start      end  minutes threads  peak GB  result
   lib                      15:13:16 15:13:30      0.2       2      0.1  ok
   engine-synth             15:13:30 15:15:04      1.6       8      0.8  ok
   engine-floorplan         15:15:05 15:16:18      1.2       8      0.6  ok
   engine-place             15:16:18 15:26:46     10.5       8      1.2  ok
   engine-views             15:26:46 15:27:12      0.4       8      0.7  ok
   top-synth                15:27:12 15:27:55      0.7       8      0.4  ok
   top-floorplan            15:27:59 15:28:55      0.9       8      0.5  ok
   engine-cts               15:26:57 17:41:02    134.1       8      1.7  ok
   engine-tree-views        17:41:20 17:46:36      5.3       3      2.1  ok
   top-place                17:46:36 18:00:57     14.3       3      1.7  ok
   engine-grt               17:41:15 18:02:03     20.8       3      2.6  ok
   engine-route-lock        18:02:03 18:02:03      0.0       0      0.0  ok
   top-cts                  18:00:57 18:21:21     20.4       3      1.6  ok
   engine-route             18:02:03 18:41:13     39.2      12     24.2  ok
   top-grt                  18:21:21 18:44:23     23.0       3      3.1  ok
   engine-final             18:41:13 18:46:20      5.1       3      2.5  ok
   engine-eco-lock          18:46:25 18:46:25      0.0       0      0.0  ok
   engine-eco               18:46:25 21:58:48    192.4      12     27.9  ok
   top-route-lock           22:36:17 22:36:17      0.0       0      0.0  ok
   engine-handoff           22:33:48 22:41:15      7.5       3      1.4  ok
   engine-view-compare      22:41:15 22:41:16      0.0       1      0.0  ok
   engine-signoff           22:33:48 23:05:34     31.8       3      9.2  failed
   top-cts                  22:50:05 23:09:23     19.3       3      1.6  ok
   engine-signoff           23:15:18 23:28:30     13.2       8      9.2  ok
   top-grt                  23:09:23 23:30:37     21.2       3      3.1  ok
   top-route-lock           23:30:53 23:30:53      0.0       0      0.0  ok
   top-route                23:30:53 01:02:56     92.0      12     27.7  ok
   top-final                01:02:59 01:10:08      7.2       3      3.6  ok
   top-eco-lock             01:10:09 01:10:09      0.0       0      0.0  ok
   stage_table: 29 stages from 2026-12-25 15:13:16 to 01:10:09, 596.9 minutes, 1 failed

What was not done
-----------------

* The top's ECO (second session, from 01:10) found DRT-1231 in its own
  route and its retry, and at about 01:55 took up 44,288 of 52,994 nets
  and routed them again. That route did not converge (35,857 violations
  after its first pass, then 7,695, 6,309, 2,411, 2,025, 1,862, 1,793,
  1,738 and 1,645 after its ninth, at 04:13, where the base's route had
  reached 0 after its eighth), and it was stopped at 04:14, since its
  result would stand on the tree that crosses engine 1. The top therefore
  has no ECO result, sign-off, own checks, flat timing, hand-off views or
  picture of this RTL. The ECO's figures above are those of its base and
  its repair.
* No tree step keeps the top's clock wires off the engines, so a rebuild
  from the tree would cross engine 1 again; the mend that the routed base
  calls for was not written.
* ``make signoff`` was not run to its end, so there is no stage table of a
  whole build.
