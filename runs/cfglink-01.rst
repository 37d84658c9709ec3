Configuration link copies through synthesis
===========================================

Top-14 missed setup by 49.6 ps at SS from
``u_config_link.g_engine[0].data[4]`` into ``u_engine0/cfg_data[4]``, and
its only slew violations were on ``u_engine0``'s input nets. The four
engine-side copies in ``btc_config_link`` take the same source registers on
the same clock, so Yosys merged them into one set, named after copy 0, that
drives all four engines. The placement can put such a set only at the mean
of the engines' pins, 325.7 um from engine 0's.

The always block of the copies is now marked ``keep`` (commit ea78702).
``scripts/check_link_copies.py`` traces every ``cfg_`` pin bit of each
engine back to its flop and fails when an engine is fed by anything but its
own copy. ``make top-synth`` runs it after the top's synthesis.

How it was run
--------------

The top ran the ORFS steps of ``make top-synth`` and then floorplan, global
placement without pins and pin placement, as ``make top-place`` starts, on
2 threads in a dev build. The engine views were written with
``flow/scripts/write_views.tcl`` from a placed engine of the current flow.
``flow/scripts/top_port_registers.tcl`` was then run alone in OpenROAD on
``3_2_place_iop.odb``, as global placement sources it, and the distance of
each copy's flops to the engine pins they drive was measured in the same
session. The run before the change used the RTL and scripts of commit
d83156f, the run after it those of commit ea78702.

The synthesis was also run once against a Liberty view of the engine that
holds its pins only. Its netlist was the same as the one made with the
engine's views, apart from source attributes.

Lines from the check on the netlist before the change::

   top btc_top: 35484 instances, 9433 flops
   u_engine1: 16 pin bits from 16 flops, 1 tied (cfg_addr[6]), 0 flops named u_config_link.g_engine[1]
     u_config_link.g_engine[1] has 0 flops, expected 16
     u_engine1/cfg_data[4] is driven by u_config_link.g_engine[0].data[4]$_SDFF_PN0_, not by a flop of u_config_link.g_engine[1]
     u_config_link.g_engine[0].data[4]$_SDFF_PN0_ also drives u_engine1/cfg_data[4], u_engine2/cfg_data[4], u_engine3/cfg_data[4]
   check_link_copies: FAIL: 67 problems in .../1_2_yosys.v

and after it::

   top btc_top: 35428 instances, 9481 flops
   u_engine3: 16 pin bits from 16 flops, 1 tied (cfg_addr[6]), 16 flops named u_config_link.g_engine[3]
   check_link_copies: PASS: 4 engines, each with its own 16 flops and 1 tied pin bit

The placement script before the change::

   Link registers: 292 registers of 356 engine pins fixed beside their pins, farthest 9.28 um,
   and 16 registers shared by engines fixed at the mean of their pins, farthest 325.70 um (4 engine pins tied off)

and after it::

   Link registers: 356 registers of 356 engine pins fixed beside their pins, farthest 9.28 um,
   and 0 registers shared by engines fixed at the mean of their pins, farthest 0.00 um (4 engine pins tied off)

==================================  ==================  ==================
top                                 before (d83156f)    after (ea78702)
==================================  ==================  ==================
engine-side copies                  1                   4
flops of each copy                  16                  16
flops in the top                    9,433               9,481
cells, with the kept gates          35,496              35,440
``check_cells.py``                  PASS                PASS
``check_link_copies.py``            FAIL, 67 problems   PASS
copy farthest from its engine pin   325.70 um           5.32 um
registers shared by engines         16                  0
==================================  ==================  ==================

Each copy holds 16 flops, not 17. The table controller writes
``{1'b0, entry_index}`` as the address, so ``cfg_addr[6]`` is constant, and
one tie cell drives that pin of all four engines. The check is told so with
``--tied 'cfg_addr[6]'`` and fails if the bit is driven otherwise. The kept
copies keep their synchronous reset as a NOR2 in front of each flop's D,
where the merged set took it as a ``$_SDFF_PN0_`` cell first. Both end as
``DFFHQNx1`` with a gate in front, since the approved library has no flop
with a synchronous reset. The placement script needed no change, because it
finds the link registers by tracing back from each engine's pins, not by
name.

The own checks' self-tests (``tests/ownchecks/run_selftests.sh``) ran on
commit ea78702 with eight new cases of the check, and ended with
``72 passed, 0 failed``. The merged case fails as the netlist before the
change does, and a missing copy, a gate in front of a pin, a tied bit that
is not listed, an unreadable line, a netlist cut short and a missing file
fail too.

What was not checked
--------------------

* Global placement, the clock tree and routing have not run with the kept
  copies, so whether the setup miss and the slews at ``u_engine0`` clear is
  unknown.
* The engine views came from the placed engine, not from its clock tree, as
  ``make top-place`` would use. Only the floorplan and pin placement read
  them here.
* No bench or sign-off function check was run on the changed RTL. The
  attribute changes no logic.
