Load link sets at their engines
===============================

The load link now holds one register set per engine, and each set drives its
engine's ``ld_`` pins through an AND-OR mux whose one-hot select is a flop.
The path from the read select through the mux to the engine pin takes about
220 ps before any wire, so a set left to global placement between the centre
and its engine would spend the rest of the engine's input budget on wire.
``flow/scripts/top_port_registers.tcl`` left the load link alone, because the
link's old output register fed both engines of a side.

The script now also traces every engine's ``ld_`` pins (commit d217ab4). The
beats and the read select are found back from the ``ld_`` inputs through the
mux, and the read select, count, ``valid``, ``credit_far`` and
``ready_seen`` forward from ``ld_ready``. Each of them is fixed on the
nearest free site to its pins, with the gap rule of the other link registers
(a gap as wide as the register on either side). The write select and the
beats' four clock gates per set reach no engine pin and are placed by global
placement. The site search was rewritten to scan each row's blocked spans
once. The old site-by-site walk had not ended after 8 min with the 2,216
load-link registers added, while the new search took 63 s for all 2,697
registers. Run alone on the same pin placement, both searches put the 481
port and link registers on the same sites.

How it was run
--------------

``make top-place`` ran in a dev build on 3 threads, on the RTL and scripts
of commit d217ab4. The engine's synthesis, floorplan and placement were
copied from a placed engine of the current flow, and the engine views were
written from it as ``make engine-views`` does. The engine's clock tree was
not ready, so ``make top-place`` was pointed at these placed-engine views
instead of the tree views it normally reads. The engine's clock latency is
therefore missing from every figure below, and the engine pins get about
150 ps less time than with the tree views (run top-04).

Timing was read from ``3_5_place_dp.odb`` with placement parasitics and
ideal clocks at the slow corner. The comparison is the top of commit
d83156f, placed with the same engine views on 4 threads, which still has the
old load link. A third placement fixed the load-link registers with no gap
(dense in the table) and was run only to compare.

Lines from the placement log::

   Port registers: 73 registers of 71 core-clock ports and 52 registers feeding them fixed beside their pins, farthest 8.37 um
   Link registers: 356 registers of 356 engine pins fixed beside their pins, farthest 9.28 um,
   and 0 registers shared by engines fixed at the mean of their pins, farthest 0.00 um (4 engine pins tied off)
   Load link registers: 2216 registers of 552 engine pins fixed beside their pins, farthest 44.35 um,
   and 0 registers shared by engines fixed at the mean of their pins, farthest 0.00 um (4 engine pins tied off)
   Load link set of u_engine0: 544 beat registers, farthest 27.80 um, and 10 other registers, farthest 44.11 um
   Load link set of u_engine1: 544 beat registers, farthest 27.35 um, and 10 other registers, farthest 44.09 um
   Load link set of u_engine2: 544 beat registers, farthest 27.59 um, and 10 other registers, farthest 44.09 um
   Load link set of u_engine3: 544 beat registers, farthest 27.72 um, and 10 other registers, farthest 44.35 um

No FLW-922 was raised. The four tied pins of the load link are ``ld_level``.
The 44 um are those of registers with many pins, measured to the farthest
of them. Each read-select flop reaches all 137 ``ld_`` pins of its engine,
which spread over 51 um, and is placed at their mean. Every set's fixed
registers lie in a box of about 80 x 9.7 um in the north channel.

Results
-------

Slacks are the worst of the four engines, in ps.

=======================================  ================  ===============  =============
figure                                   before (d83156f)  after (d217ab4)  dense, no gap
=======================================  ================  ===============  =============
beat register farthest from its pin      not fixed         27.80 um         14.23 um
setup into ``ld_data``                   +375.6            +201.6           +149.1
setup into ``ld_addr``                   +192.7            +263.7           +257.8
setup into ``ld_bank``                   +369.3            +335.9           +408.1
setup into ``ld_valid``                  +100.4            +321.4           +304.2
send register to beat D                  no such path      +299.2           +306.0
send register to beat clock gate enable  no such path      +207.4           +175.9
cell area over row area, pin span        0.2 to 2.2%       27.8 to 31.2%    33.6 to 35.3%
cell area over row area, set's box       no set            33.8 to 37.4%    39.9 to 42.0%
worst setup of the top                   -45.25            -11.48           -6.44
total negative setup of the top          -58.54            -12.36           -9.41
global placement, with the script        11 min 40 s       16 min 58 s      16 min 52 s
threads                                  4                 3                1
=======================================  ================  ===============  =============

No path into the engines' ``ld_`` pins and no send path into a beat
register or its clock gate fails at placement, on any engine. The send paths
keep at least 207.4 ps, so the RTL needs no change for them at this stage.
The worst path into ``ld_data`` (``u_engine1/ld_data[18]``) starts at a
read-select flop, and the four buffers of its fanout to the mux take
394.1 ps of the 631.5 ps arrival, against 136.9 ps for the mux itself. The
sets keep the gap rule, because the dense placement halved the beats'
distance but lost 52.5 ps into ``ld_data``.

Two endpoints of the top fail at placement, ``u_engine0/rst_n`` by 11.48 ps
and ``u_bit_port.u_fifo.count[1]`` by 0.89 ps. Neither is on the load link.

The pin span is the 51 um of the engine's ``ld_`` pins from the engine's top
edge to the core's, and the set's box is the box around its fixed registers.
Global placement put each set's four clock gates together near one end of
its box, up to 83.4 um from the farthest of their 136 beat registers.

What was not checked
--------------------

* The engine views came from the placed engine, not from its clock tree, so
  the engine's clock latency is missing, as stated above.
* The ``ld_ready`` paths could not be judged. With these views OpenSTA puts
  the arrival at ``u_engineN/ld_ready`` near -8.7 ns, although the view's
  clock-to-output arc is about 200 ps at these loads. The views give the
  engine's ``clk`` pin a clock-tree path of 8,926 ps, because the placed
  engine has no tree, and the offset is probably that path left out under
  the top's ideal clocks. The top of commit d83156f shows the same, so the
  figure is left out of the table.
* Global placement took 18 routability iterations against 7 on the top of
  commit d83156f. The cause was not looked into.
* No clock tree, global route or detailed route has run with the fixed sets,
  and the 80 um spread of each clock gate's beats is left to the tree.
* The new error FLW-926 (an engine without a load-link set of its own) was
  seen to stop the script once, on the same pin placement with the 139
  ``ld_`` pins of ``u_engine0`` cut off. No committed self-test exercises
  it.
