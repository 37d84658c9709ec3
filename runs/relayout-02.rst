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
