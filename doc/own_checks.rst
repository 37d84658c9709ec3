Own sign-off checks
===================

The ``signoff`` tool does not trace scan chains, time the top flat with its
engines, simulate the reset in four states, measure the hold buffers or add
up the shared IR budget. The scripts below cover these points. Each takes its
inputs as paths on the command line, prints its progress, ends with a line
``NAME: PASS`` or ``NAME: FAIL: reason`` and exits non-zero on failure. A
missing input, a missing tool, a crash, a time-out or an output that cannot
be read is a failure.

==========================  =================================================
script                      what it checks
==========================  =================================================
``reset_xsim.py``           control outputs are known after the reset
``scan_shift_sim.py``       every scan chain is whole and shifts as traced
``check_hold_area.py``      hold buffers stay under 10% of the cell area
``flat_timing.py``          setup and hold of the top with its engines flat
``check_ir_budget.py``      top and engine static drop within the 3% budget
==========================  =================================================

The scripts need Python 3, Yosys, Icarus Verilog (``iverilog`` and ``vvp``),
OpenROAD and OpenSTA (``sta``) on the path, and ``FLOW_HOME`` pointing at the
flow, whose ASAP7 platform supplies the cell models, Liberty and LEF files.
``gate_sim.py`` holds the parts that the two simulations share. Scratch files
go to the folder given with ``--work``, by default under
``build/ownchecks/``.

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
many times as long.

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
list).

.. code-block:: text

   python3 scripts/check_hold_area.py --odb 6_final.odb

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
read, and any negative worst slack, is a failure. The worst paths are written to the work folder.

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
so that the script can be tried on synthesized netlists. Its verdict then
says ``DRY RUN`` and is not a sign-off result.

.. code-block:: text

   python3 scripts/flat_timing.py --top-netlist TOP.v --engine-netlist ENGINE.v \
       --top-spef TOP.spef --engine-spef ENGINE.spef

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

Self-tests
----------

``tests/ownchecks/run_selftests.sh`` runs each script on the small cases in
``tests/cases/ownchecks``. Every case must end as expected, pass or fail,
and print the expected reason, so that a crash does not count as a detected
fault. The script ends with ``N passed, M failed`` and exits non-zero if any
case went wrong. ``tests/cases/ownchecks/make_cases.py`` writes the generated
cases. The two reset cases are written by hand.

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
flat timing, long path        fail: negative setup slack
flat timing, without SPEF     fail
flat timing, SDC warning      fail
IR, engine over its share     fail
IR, run with another limit    fail
IR, missing figure            fail
============================  ================================================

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
