Own sign-off checks
===================

The ``signoff`` tool does not trace scan chains, time the top flat with its
engines, simulate the reset in four states, measure the hold buffers, add up
the shared IR budget, hold the cells to the approved library and the
layout to the floorplan, or find the configuration link's engine copies in
the top's netlist. Two more hold the flow to what sign-off judges: the
ECO's last route, and the set of port registers that the tree and the ECO
balance. The scripts below cover these points. Each takes
its inputs as paths on the command line, prints its progress, ends with a
verdict line and exits non-zero on failure. A missing input, a missing tool,
a crash, a time-out or an output that cannot be read is a failure.

==============================  ===============================================================================
script                          what it checks
==============================  ===============================================================================
``check_cells.py``              no withdrawn cell, SLVT under 25% of the cells
``check_link_copies.py``        each engine has its own configuration registers
``reset_xsim.py``               control outputs are known after the reset
``scan_shift_sim.py``           every scan chain is whole and shifts as traced
``check_hold_area.py``          hold buffers stay under 10% of the cell area
``check_floorplan.py``          utilization, pins, macros, channels and chains
``flat_timing.py``              setup and hold of the top with its engines flat
``check_ir_budget.py``          top and engine static drop within the 3% budget
``check_port_registers.py``     each core-clock port of the top within 20 um of its register
``check_eco_report.py``         the ECO's last route keeps what its repair met
``check_port_register_set.py``  the tree and the ECO balance each register that a sign-off mode times at a port
==============================  ===============================================================================

The scripts need Python 3, Yosys, Icarus Verilog (``iverilog`` and ``vvp``),
OpenROAD and OpenSTA (``sta``) on the path, and ``FLOW_HOME`` pointing at the
flow, whose ASAP7 platform supplies the cell models, Liberty and LEF files.
``gate_sim.py`` holds the parts that the two simulations share. Scratch files
go to the folder given with ``--work``, by default under
``build/ownchecks/``.

Running the checks on the routed levels
---------------------------------------

``flow/signoff.mk`` runs each script on the results of both levels. You run
them all with ``make own-checks``, or one of them by its target. Every
check writes its log and its verdict to ``build/ownchecks/routed``.
``own-checks`` runs every check even after one has failed, then lists the
verdicts and fails if any check failed or gave no verdict.

=========================  ===================================================
target                     inputs
=========================  ===================================================
``own-cells-engine``,      ``1_2_yosys.v``, ``4_cts.odb`` and ``6_final.v`` of
``own-cells-top``          the level, and the ``6_final.v`` of any other flow
                           variant (an ECO) beside ``base``
``own-scan-engine``        the engine's final ``6_final.v``, from the ECO
                           variant ``eco``
``own-scan-top``           the top's final ``6_final.v`` and the engine
                           netlist of the hand-off
``own-reset-engine``,      as for the scan targets
``own-reset-top``
``own-hold-engine``,       the level's final ``6_final.odb``
``own-hold-top``
``own-floorplan-engine``,  the level's ``2_floorplan.odb`` and final
``own-floorplan-top``      ``6_final.odb``, with the settings of its flow
                           configuration
``own-ir``                 ``report.json`` of each level's sign-off run
``own-flat-func``,         ``layout/final.v`` and ``parasitics/SS.spef`` and
``own-flat-shift``         ``FF.spef`` of each level's sign-off run
``own-pinreg-top``         the top's final ``6_final.odb``
``own-eco-engine``,        ``eco.rpt`` in the level's ``eco`` reports folder,
``own-eco-top``            the last ECO round's report
``own-portset-engine``,    the level's final ``6_final.odb``, its functional
``own-portset-top``        and shift constraints, and at the top the engine's
                           slow view of the hand-off
=========================  ===================================================

The paths follow the flow and can be set on the command line, for example to
judge a build in another folder:

=========================  =========================================================
variable                   default
=========================  =========================================================
``OWN_ENGINE_RESULTS``     ``build/btc_engine/results/asap7/btc_engine/base``
``OWN_TOP_RESULTS``        ``build/btc_top/results/asap7/btc_top/base``
``OWN_ENGINE_FINAL``       ``build/btc_engine/results/asap7/btc_engine/eco``
``OWN_TOP_FINAL``          ``build/btc_top/results/asap7/btc_top/eco``
``OWN_ENGINE_HANDOFF``     ``build/btc_engine/handoff``
``OWN_ENGINE_SIGNOFF``     ``build/signoff/btc_engine``
``OWN_TOP_SIGNOFF``        ``build/signoff/btc_top``
``OWN_ENGINE_ECO_REPORT``  ``build/btc_engine/reports/asap7/btc_engine/eco/eco.rpt``
``OWN_TOP_ECO_REPORT``     ``build/btc_top/reports/asap7/btc_top/eco/eco.rpt``
``OWN_ENGINE_ECO``         final netlists of the engine's other flow variants
``OWN_TOP_ECO``            final netlists of the top's other flow variants
``OWN_LIB``                ``build/lib``, the approved library
``OWN_WORK``               ``build/ownchecks/routed``
``OWN_JOBS``               ``NUM_CORES``, checks run side by side
=========================  =========================================================

``make signoff`` builds both levels to GDS from the checkout, through the
timing ECO of each (``engine-eco``, ``engine-handoff`` and ``top-eco``), then runs the
``signoff`` command on each level (``engine-signoff`` and ``top-signoff``)
and ``own-checks``. A failing sign-off verdict does not stop the own checks,
so that one pass shows every result, and the target fails if either part
failed.

.. code-block:: text

   make own-checks NUM_CORES=4
   make own-scan-top OWN_TOP_RESULTS=/path/to/btc_top/base
   make signoff NUM_CORES=8

Cell check
----------

``check_cells.py`` reads a gate-level netlist, or with ``--odb`` an OpenROAD
database, and counts every leaf cell through the hierarchy. It fails on a
withdrawn cell, a kit cell that is not in the approved library and an
unknown cell, and when SLVT cells are more than 25% of the standard cell
instances (*Block turbo decoder specification*, section Cell list). Tap,
fill and decap cells are counted apart. Macros and the engine are named with
``--allow``. The approved and withdrawn lists come from
``scripts/approved_library.py`` in ``build/lib``. The clock-tree stage of
the flow writes a database and no netlist, so ``4_cts.odb`` is read with
``--odb``.

.. code-block:: text

   python3 scripts/check_cells.py 6_final.v --top btc_engine --allow 'fake*'
   python3 scripts/check_cells.py --odb 4_cts.odb --top btc_top --allow 'fake*' --allow btc_engine

Configuration link copies
-------------------------

The configuration broadcast is registered once at its source and again
beside each engine. The four engine copies in ``btc_config_link`` hold equal
data, and synthesis merges equal registers, so the RTL marks the copies
``keep``. Without them the top's placement can only put one shared set
between the engines, which missed setup into ``u_engine0`` in run top-14.

``check_link_copies.py`` reads the top's synthesized netlist and traces
every ``cfg_`` pin bit of each engine back through buffers and inverters to
its flop. The check passes when:

* every pin bit of ``u_engineN`` is driven by a flop of
  ``u_config_link.g_engine[N]`` named after that bit;
* each of these flops reaches no other pin, port or cell except buffers and
  inverters on the way;
* each copy holds exactly the flops its engine needs.

The table controller never sets the top address bit, so synthesis ties
``cfg_addr[6]`` at every engine and each copy holds 16 flops. A tied pin bit
must be listed with ``--tied``, and an unlisted tied bit fails. Pin
directions of kit cells are taken from the kit's output pin names (``Y``,
``Q``, ``QN`` and the tie outputs). Any other pin counts as a load, so a
misread pin can only make the check fail. ``make top-synth`` runs the check
right after the top's synthesis, also in ``make ci``.

.. code-block:: text

   python3 scripts/check_link_copies.py build/btc_top/results/asap7/btc_top/base/1_2_yosys.v \
       --tied 'cfg_addr[6]'

Reset simulation
----------------

``reset_xsim.py`` simulates a gate-level netlist in Icarus with every flop
and memory word starting unknown (X). Both clocks run, ``scan_en`` is 0 and
every other input is idle (0, with ``ahb_hready`` at 1). ``rst_n`` is held low
for 16 core cycles and, at the top, ``hresetn`` for 4 ``hclk`` cycles. The
script samples the outputs at every falling clock edge, from the last cycle
of the reset until 64 core cycles after it, and fails if a control output is
X or Z at any of these samples.

================  ===============================================================
level             judged outputs
================  ===============================================================
``btc_engine``    ``ld_ready``, ``dec_valid``, ``st_busy``, ``st_half``
``btc_top``       ``smp_ready``, ``bit_valid``, ``bit_sof``, ``bit_last`` (core);
                  ``ahb_hreadyout``, ``ahb_hresp`` (fabric)
================  ===============================================================

Data outputs are listed when they are still unknown but are not judged.

The cells are the kit's behavioural models, copied for the L and SL flavours.
The gates that feed only timing checks are dropped, which changes no cell
function. Before the design is simulated, a small bench shows that the models
keep X where silicon could settle either way: a flop loading X, a clock gate
with an unknown enable and a flop behind that clock all give X. The memories
are the project's models in ``rtl/macros``. At the top, the engines are
either their gate-level netlist (``--engine-netlist``) or their RTL
(``--engine-rtl``), and the script prints which.

.. code-block:: text

   python3 scripts/reset_xsim.py ENGINE.v --top btc_engine
   python3 scripts/reset_xsim.py TOP.v --top btc_top --engine-netlist ENGINE.v

Scan shift
----------

``scan_shift_sim.py`` first traces each chain of a scan-stitched netlist from
``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters, and derives
its length and inversion parity. Every SDFH flop inverts, so the parity
counts the flops and the inverters. The trace fails a chain that breaks, fans
out, loops, ends on another port, mixes clocks or clock edges, or ends on a
synchronizer's first stage (a flop whose name has a ``stage1`` component, the
first register of ``btc_sync2``). It also fails a netlist with a scan flop on
no chain, a flop that is not a scan flop, or a scan flop or clock gate whose
SE is not driven by ``scan_en``.

The stitching is done in the layout, so the netlist is written from the
placed or routed database with ``write_verilog``.

The script then shifts a random pattern into every chain with ``scan_en`` at
1 and both clocks at the shift period of 10 ns, for the longest chain's
length plus 96 cycles. Each chain's output must repeat its input after
exactly the traced number of shifts, inverted by the traced parity. A
mismatch is reported with the delay, if any, at which the output does follow
the pattern.

================  ===============================================================
level             expected chains
================  ===============================================================
``btc_engine``    4 chains on ``clk``
``btc_top``       chains 0 to 15 through engine chain ``k mod 4`` of
                  ``u_engine{k / 4}``, 16 and 17 on ``clk``, 18 on ``hclk``
================  ===============================================================

At the top the engine netlist is always traced. By default the engines are
then simulated as a model of their traced chains (``--engine-sim chain``),
since the engine's own run already flushes its chains through its gate-level
netlist. With ``--engine-sim netlist`` they are simulated whole, which takes
many times as long. Together, ``own-scan-engine`` and ``own-scan-top``
shift every chain of both levels, the engine's through its routed netlist.

.. code-block:: text

   python3 scripts/scan_shift_sim.py ENGINE.v --top btc_engine
   python3 scripts/scan_shift_sim.py TOP.v --top btc_top --engine-netlist ENGINE.v

Hold buffer area
----------------

``check_hold_area.py`` adds up the area of the hold buffers, which the
resizer names ``hold`` followed by a number, and divides it by the cell area
of the level. The cell area counts standard cells only, without macros, tap,
fill and decap cells. It reads an OpenROAD database (``--odb``, through
``openroad -python``) or a netlist with the LEF files that give the sizes
(``--netlist`` and ``--lef``). A netlist cell without a LEF size is a
failure. The limit is 10% (*Block turbo decoder specification*, section Cell
list). With ``--require-buffers``, which the routed targets give, a level
without any hold buffer fails too, because every level needs hold repair at
its memories and a renamed buffer would otherwise pass as logic.

.. code-block:: text

   python3 scripts/check_hold_area.py --odb 6_final.odb --require-buffers

Floorplan
---------

``check_floorplan.py`` runs in ``openroad -python``. It checks the
utilization of the floorplan database, cells plus macros over the core,
against 53 +-2% for the engine, and then, on the layout database, the pins'
edges, ranges and layers, the macros' pin edges and keep-outs, the top's
outline, order of engines and channels (12 um at most), and the scan chains'
count, balance and ends. When the layout is not the floorplan, the die and
core must be the same in both, and the layout's own utilization is printed
but not judged, since the target holds at the floorplan (*Block turbo
decoder specification*, section Floorplan). The flow settings come from the
environment, as the flow's ``run`` target gives them, or from the options.

=========================  =====================================================
option                     default
=========================  =====================================================
``--level``                ``DESIGN_NAME``
``--floorplan``            ``CHECK_FLOORPLAN_ODB``, else
                           ``RESULTS_DIR/2_floorplan.odb``
``--layout``               ``CHECK_LAYOUT_ODB``, else
                           ``RESULTS_DIR/3_5_place_dp.odb``
``--max-layer``            ``MAX_ROUTING_LAYER``
``--halo X Y``             ``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``
``--sync-first-stage``     ``SCAN_SYNC_FIRST_STAGE``
=========================  =====================================================

.. code-block:: text

   openroad -no_init -python -exit scripts/check_floorplan.py --level btc_top \
       --floorplan 2_floorplan.odb --layout 6_final.odb \
       --max-layer M7 --halo 2 2 --sync-first-stage '*stage1*'

Flat timing
-----------

``flat_timing.py`` runs ``flat_timing.tcl`` in OpenSTA once for each corner,
with that corner's Liberty alone loaded: the slow corner (SS) for setup and
the fast corner (FF) for hold. Each session reads the engine's and the top's
final netlists, links ``btc_top``, reads the top's SPEF and the engine's SPEF
once for each of ``u_engine0`` to ``u_engine3`` (``read_spef -path``), and
then the top's constraints of the mode, with clocks propagated. The engines'
memories get the 10% derate of their typical-only views, as in the engine's
own constraints. Any warning while the parasitics or the constraints are
read, and any negative worst slack, is a failure. The worst paths are written
to the work folder, with input pins, slew and load.

Every driver that OpenSTA reports without parasitics is sorted: no net at
all (the tree's dummy loads), a net without loads (unused inputs, spare
ties), a net with loads, or not found. The list goes to
``MODE_CORNER_unannotated.txt``. A driver with loads and no parasitics, a
driver whose parasitics miss a load, a missing annotation report or counts
that do not add up are failures.

The kit's clock gates condition their falling CLK to GCLK arc on ENA or SE,
and with ``scan_en`` held at 1 OpenSTA disables the gate's arcs and loses
every gated clock in shift mode. The script reads a copy of the SEQ Liberty
without that condition, in both modes.

With ``--port-slack`` the sessions also write the slack at every engine pin.
``port_slack_table.py`` runs the top's netlist and SPEF once with the
engine's hand-off Liberty and once flat, with the same constraints, and
writes the two slacks, their difference and the pin's slew for every engine
port. The routed targets take the netlists that each sign-off
run exported and the SPEF that it extracted for each corner, so that names
and parasitics match.

=====================  ======================================================
option                 input
=====================  ======================================================
``--top-netlist``      the top's final netlist
``--engine-netlist``   the engine's final netlist
``--top-spef``         the top's SPEF (``--top-spef-fast`` for the FF corner)
``--engine-spef``      the engine's SPEF (``--engine-spef-fast`` likewise)
``--mode``             ``func`` (default) or ``shift``
``--lib-dir``          the approved library, by default ``build/lib``
=====================  ======================================================

With ``--dry-run`` the SPEF files may be left out and the clocks stay ideal,
so that the script can be tried on synthesized or placed netlists. Its
verdict then says ``DRY RUN`` and is not a sign-off result.

.. code-block:: text

   python3 scripts/flat_timing.py --top-netlist TOP.v --engine-netlist ENGINE.v \
       --top-spef TOP_SS.spef --top-spef-fast TOP_FF.spef \
       --engine-spef ENGINE_SS.spef --engine-spef-fast ENGINE_FF.spef

IR budget
---------

``check_ir_budget.py`` reads the ``report.json`` of the engine's and the
top's ``signoff`` runs. It takes the figure ``ir_drop_pct`` of each (the
worst supply net), checks that the engine stays within 0.8% and the top
within 2.1%, that each run was judged against that share, and that the two
together stay within the budget of 3% (*Block turbo decoder specification*,
section Floorplan). A missing report, figure or IR item is a failure, and so
is a report of the wrong level.

.. code-block:: text

   python3 scripts/check_ir_budget.py --engine-report build/signoff/btc_engine/report.json \
       --top-report build/signoff/btc_top/report.json

ECO report
----------

``check_eco_report.py`` reads the ``eco.rpt`` of an ECO round
(``flow/scripts/eco.tcl``). The ECO writes a row for each figure (setup,
hold, slew pins, capacitance pins, port-register skew and clock slew) after
its repair, and ``flow/scripts/eco_check.tcl`` a row for each on the routed
result. The check fails when a figure that the repair met is missed after
the route: the route, for instance a full reroute after DRT-1231, changed
wires that no repair has seen. A report whose routed base met every figure
and was kept passes. A missing report, a line that is not understood, a
missing row or a result other than a routed repair is a failure (exit 2).
The build uses the same script to decide whether another ECO round runs
(``ECO_ROUNDS`` in ``flow/backend.mk``), and the own checks run it on the
last round's report.

.. code-block:: text

   python3 scripts/check_eco_report.py build/btc_engine/reports/asap7/btc_engine/eco/eco.rpt

Port-register set
-----------------

The clock tree and the ECO balance the registers that
``btc_port_register_clock_pins`` in ``flow/scripts/clock_tree_tune.tcl``
finds with the flow's constraints, in which ``scan_en`` is free. Sign-off
judges the skew of every register that one of its modes times against a
port. ``check_port_register_set.py`` lists both on the final database, one
OpenROAD session a list (``scripts/port_register_set.tcl``): the tree
script's set, and for each mode (``SIGNOFF_MODE`` set, so that its case
analysis holds) the endpoints of paths from data inputs and the startpoints
of paths to outputs that are registers of the clock. It fails when a
register that some mode times at a port is missing from the flow's set;
registers that the flow balances beyond them are reported and allowed.
The slow-corner Liberty of the approved library is read with the clock
gates' conditional arc mended as for the flat timing. A session that fails,
prints an error, or does not end with its count is a failure, and so is a
mode that times no register at a port.

.. code-block:: text

   python3 scripts/check_port_register_set.py --design build/btc_engine/results/asap7/btc_engine/eco/6_final.odb \
       --flow-sdc constraints/btc_engine_func.sdc --mode func=constraints/btc_engine_func.sdc \
       --mode shift=constraints/btc_engine_shift.sdc --work build/ownchecks/portset

Self-tests
----------

``tests/ownchecks/run_selftests.sh`` runs each script on the small cases in
``tests/cases/ownchecks``. Every case must end as expected, pass or fail,
and print the expected reason, so that a crash does not count as a detected
fault. The script ends with ``N passed, M failed`` and exits non-zero if any
case went wrong. ``tests/cases/ownchecks/make_cases.py`` writes the generated
cases, and ``tests/cases/link_copies/make_cases.py`` the configuration link
netlists. The reset cases and the floorplan case are written by hand. The cell
check on netlists has its own cases in ``tests/cases/cells``, run by ``make
check-cells-selftest``.

============================  ================================================
case                          expected outcome
============================  ================================================
reset, flop without reset     fail: ``dec_valid`` is X after the reset
reset, flop with reset        pass
scan, broken chain            fail: chain 2 is cut after its first flop
scan, falling-edge flop       fail: chain 3 shifts one short of its trace
scan, synchronizer at end     fail, at the engine and at the top
scan, broken engine at top    fail: the engine's chain 2 is cut
hold area 18%                 fail, from the netlist and from a database
hold, no buffer found         fail with ``--require-buffers``
cells, database               fail on a withdrawn cell, pass on approved cells
link copies, one per engine   pass
link copies, merged           fail: engines 1 to 3 are fed by engine 0's copy
link copies, copy 3 missing   fail: engine 3 is fed by engine 2's copy
link copies, gate on a pin    fail: a pin bit is driven through an AND gate
link copies, tie not listed   fail: ``cfg_addr[6]`` tied but not listed
link copies, bad netlist      fail: a bad connection, cut short, or missing
floorplan, small engine       pass; fail with ``ld_valid`` on the south edge
flat timing, long path        fail: negative setup slack
flat timing, without SPEF     fail
flat timing, SDC warning      fail
flat timing, unannotated      fail: a driver with a load and no parasitics
flat timing, engine port net  fail: the engine's SPEF lacks a port net
flat timing, spare ties       pass: drivers without wire are listed apart
IR, engine over its share     fail
IR, run with another limit    fail
IR, missing figure            fail
ECO, full reroute unrepaired  fail: 15 slew pins after the route, 0 after
                              the repair
ECO, route kept the repair    pass
ECO, check rows missing       fail
port registers, tree script   pass: all 5 registers of a small scanned block
port registers, earlier set   fail: the chain's first and last flops and the
                              reset re-timing flop are left out
                              (``tests/cases/portset/tree_without_scan_reset.tcl``)
port registers, missing mode  fail
============================  ================================================

Runs so far
-----------

On the delivered RTL (commit 0bb1a8a), relayout-02 ran the engine's seven
own checks by their targets on the engine's final layout, and each passed:
cells (SLVT 0.8%), scan shift, reset, hold buffers (5.31% of the cell
area), floorplan, the ECO report and the port-register set (379 of 379).
``check_port_register_set.py`` fails there with the earlier set (9 of 379
left out, on the engine's tree database). No own check of the top has run
on this RTL. The table gives the last run of each target on routed data of
earlier RTL.

========================  ======================================  ==============================================
target                    last routed run                         result
========================  ======================================  ==============================================
``own-cells-engine``      engine-11, ECO result                   pass: synthesized, tree, routed and ECO
                                                                  netlists, SLVT at most 1.2%
``own-cells-top``         top-09                                  pass: synthesized, tree and routed netlists
``own-scan-engine``       engine-11                               pass: every chain shifts
``own-scan-top``          top-12                                  pass: every chain shifts
``own-reset-engine``      engine-11                               pass
``own-reset-top``         top-09                                  pass
``own-hold-engine``       engine-11                               pass: 11,962 hold buffers, 9.37% of the cell
                                                                  area
``own-hold-top``          top-12                                  pass: 2.86% of the cell area; top-11's ECO
                                                                  result failed at 11.19%
``own-floorplan-engine``  engine-11                               pass
``own-floorplan-top``     top-09                                  pass
``own-ir``                top-09                                  fail: the top's drop of 4.96% against its 2.1%
``own-flat-func``         top-12                                  fail: setup -75.8 ps, hold +0.05 ps
``own-flat-shift``        top-12                                  pass
========================  ======================================  ==============================================

Known limits
------------

* The synchronizer first stage is found by name. The scan check fails at the
  top when no flop matches the pattern, so a renamed register cannot pass
  unseen.
* The hold buffers are found by the resizer's instance names. Buffers that
  another step inserts for hold under other names are counted as logic.
* The IR budget adds the worst net of each level, which bounds the sum of
  the drops on one net from above.
* The simulations are slow. Icarus took seven minutes to shift the four
  chains of about 2,100 flops each through an engine of 60,000 cells, and
  nine minutes for a top of 9,300 scan flops with the engines' chain model.
  With the engines simulated as netlists, the same top had not finished
  after the default time-out of an hour.
