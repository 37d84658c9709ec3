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

Both syntheses ran the ORFS steps of ``make top-synth``
(``do-yosys-canonicalize`` and ``do-yosys``, with
``flow/scripts/synth.tcl`` and the top's flow configuration) in a dev build
on one thread each. The engine views did not exist yet, so the engine was
read from a Liberty file that holds its pins and nothing else. That file
was written for the run and is not kept. Its placeholder area enters the
synthesis report, so no area is given below. The step that writes
``1_synth.odb`` needs the engine's LEF and was not run. The run before the
change used the RTL of commit d83156f, the run after it that of commit
ea78702.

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

==================================  ==================  ==================
top synthesis                       before (d83156f)    after (ea78702)
==================================  ==================  ==================
engine-side copies                  1                   4
flops of each copy                  16                  16
flops in the top                    9,433               9,481
cells, with the kept gates          35,496              35,440
``check_link_copies.py``            FAIL, 67 problems   PASS
``check_cells.py``                  PASS                PASS
==================================  ==================  ==================

Each copy holds 16 flops, not 17. The table controller writes
``{1'b0, entry_index}`` as the address, so ``cfg_addr[6]`` is constant, and
one tie cell drives that pin of all four engines. The check is told so with
``--tied 'cfg_addr[6]'`` and fails if the bit is driven otherwise. The kept
copies keep their synchronous reset as a NOR2 in front of each flop's D,
where the merged set took it as a ``$_SDFF_PN0_`` cell first. Both end as
``DFFHQNx1`` with a gate in front, since the approved library has no flop
with a synchronous reset.

The own checks' self-tests (``tests/ownchecks/run_selftests.sh``) ran on
commit ea78702 with eight new cases of the check, and ended with
``72 passed, 0 failed``. The merged case fails as the netlist before the
change does, and a missing copy, a gate in front of a pin, a tied bit that
is not listed, an unreadable line, a netlist cut short and a missing file
fail too.

What was not checked
--------------------

* The kept copies have not been placed or routed, so whether the setup miss
  and the slews at ``u_engine0`` clear is unknown.
* ``flow/scripts/top_port_registers.tcl`` was read, not run. It finds the
  link registers by tracing back from each engine's ``cfg_`` pins, not by
  name, so each copy should now be fixed beside its own engine as a link
  register, and none as a shared one.
* The engine was a pin-only Liberty view, not the views of the placed
  engine. Synthesis uses the engine only as a black box, so the netlist
  should not depend on the view, but this was not compared.
* No bench or sign-off function check was run on the changed RTL. The
  attribute changes no logic.
