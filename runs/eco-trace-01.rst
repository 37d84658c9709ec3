Trace of the ECO's DRT-1231 stops on the engine
================================================

The engine's ECO (``flow/scripts/eco.tcl``, ``ECO_ROUTE=incremental``) ran on
the routed base of the deciding build (engine-15) and stopped twice on
DRT-1231 before its full reroute, which was at 17 violations when the session
ended. This record traces the three pins from the database. The ECO was
replayed on a copy of engine-15's ``6_final.odb``, ``6_final.spef`` and
``6_final.sdc`` on 4 threads up to and including its placement and the
incremental global route, with ``detailed_route`` replaced by a write of the
database (6 min 38 s, 3.6 GB). The replay gave the ECO's own figures (setup
-2.65 to +10.06 ps, hold +6.88 to -9.52 to +13.07 ps, 169 cells added, 2
resized, 7 threshold swapped, 1 moved, 322 of 68,730 nets to route, 153
wires taken up). No detailed route was run for this record.

How the router loses a pin
--------------------------

In the search-and-repair passes a worker takes in a pin through the end of a
wire of the pin's net that lies on the pin's shape inside the worker's window,
and then keeps only the pin's access points inside that window
(``FlexDRWorker::initNet_term_helper`` in the router's source). A pin with a
wire end in the window and every access point outside it stops the route
with DRT-1231. Windows are unions of whole gcells (570 dbu here), so the
hazard is a wire end on a pin where a gcell around the end holds none of the
pin's access points.

Each of the three pins has such an end in the routed base itself. The
driver's M2 wire is split exactly on a gcell line, as a worker's edge splits
wires, and that end lies on the flop's M2 pin, while the access points start
beyond the line. Pass 2 of each attempt used windows with an edge
on that line. A search-and-repair pass routes only windows with violations, so
violations of the new wires lay in that window. The pins' own cells and every
cell within 1 um left and right and 0.3 um up and down of them are unchanged
from the base.

.. list-table::
   :header-rows: 1

   * - pin (SDFHx1_ASAP7_75t_L, MX)
     - net
     - M2 pin, x
     - kept wire end
     - access points
   * - ``u_config.g_bank[1].g_entry[1].alpha_entry[0]$_SDFF_PN0_/D``
     - _011749_
     - 25070 to 25222
     - (25080, 56583), on gcell line x 25080
     - none left of x 25083 in any class, preferred (25101, 56583)
   * - ``u_config.g_bank[0].g_entry[10].alpha_entry[4]$_SDFF_PN1_/SE``
     - net12944
     - 28075 to 29093
     - (29070, 55035), on gcell line x 29070
     - every cell of its class prefers (28089, 54963) on M1
   * - ``u_output_corner_turn.u_array.g_row[3].g_column[7].from_below[20]$_DFF_P_/D``
     - _013499_
     - 64976 to 65128
     - (64980, 50103), on gcell line x 64980
     - none left of x 64989 in any class, preferred (65097, 50103)

The wires are kept from the base: _011749_ runs on M2 from (24417, 56583) to
(25080, 56583) and on to the access point at (25101, 56583), and _013499_ from
(64233, 50103) to (64980, 50103) and on to (64989, 50103). For the first and
third pin no access point of any access class of the master lies between the
pin's left end and the line, so no window whose right edge is the line can
hold one. For the scan enable the database does not hold the full list of its
class (``dbMPin::getPinAccess`` is not readable from Tcl or Python), so the
list was not read. Every cell of its class prefers the M1 point at the pin's
left end (x 28089), about 1 um from the wire end, which matches the stop. The
hold buffer hold19979 that the ECO's own trace named beside the first pin is
placed at (25704, 55620), three rows below it, and covers no part of it.

The retry took up 136 nets around the first two pins, among them _011749_
and net12944, which cleared them, and then stopped on the third, a kept end
of the same kind elsewhere. eco-inc-01 stopped on the scan enable of
``u_config.g_bank[1].g_entry[12].alpha_entry[6]$_SDFF_PN1_``. In engine-15's
base that pin also has an end of net12944 on the gcell line x 25080.

Violations of the incremental passes
------------------------------------

Both attempts had 529 violations after pass 1, against 0 in the base. From
the route logs (attempt 1, pass 1):

============== ===== ===== ===== ===== ===== ===== =====
type           M1    M2    M3    M4    M5    V5    M6
============== ===== ===== ===== ===== ===== ===== =====
Metal Spacing  168   340   3     0     1     0     2
Short          0     10    1     1     0     0     0
Recheck        0     1     1     0     0     0     0
CutSpcTbl      0     0     0     0     0     1     0
============== ===== ===== ===== ===== ===== ===== =====

Attempt 2 had 159 and 323 spacing markers on M1 and M2 after pass 1. The M1
count did not move from pass 0 to pass 1 in either attempt, and no wire runs
on M1, so each of these markers involves a cell's M1 shapes or a via landing.
The router's check (``drt::check_drc``) on the replayed database before any
route found no marker in any of 178 windows, each a changed cell's outline
widened by 1 um, and none in the same windows of the base. The same check on
one 10 by 8 um window of the base found 4 end-of-line markers on M4 of one
net, where the base's route ended with 0, so the check is not identical to the
router's count. The markers therefore come from the new wires of pass 0 and
not from the kept wires against the new cells. The route logs name no net and
no report file was written (the ECO writes one every 5 passes), so which nets
the 529 markers are on, kept or new, is unknown. A check of the whole die was
stopped at 41 GB.

Hold after sizing
-----------------

The clock slew repair alone took hold from +6.88 to -9.52 ps. Setup sizing
after it left hold as it was. It upsized ``clkbuf_3_5__f__058106_`` from
BUFx12f to BUFx16f and then to BUFx24, and then split its net: the new
``clkbuf_split_2`` (BUFx24), driven by ``clkbuf_0__058106_`` beside it, takes
6 of its 13 loads. The new net ``clknet_split_2`` has no parasitics (wire
capacitance 0.00) and the parent net is left partly unannotated at the new
buffer's input, because the ECO gives the tree no estimate (``btc_estimate``
is empty there). At the fast corner the 6 moved registers clock about 15 ps
earlier, and the 6 left on the upsized buffer 0.6 to 1.1 ps later:

.. list-table::
   :header-rows: 1

   * - clock pins, fast corner
     - base (ps)
     - after the repair (ps)
     - change (ps)
   * - ``u_siso.u_output.extrinsic[199, 205, 206, 237, 238, 239]``, moved to ``clkbuf_split_2``
     - 232.8 to 233.1
     - 217.96
     - -14.8 to -15.1
   * - ``u_siso.u_output.extrinsic[198, 201, 203, 209, 210, 230]``
     - 231.8 to 232.8
     - 232.9 to 233.5
     - +0.6 to +1.1

Four endpoints went under 0 ps: ``u_output_corner_turn.u_array.g_row[6]``
``.g_column[7].from_below[15]``, ``[13]`` and ``[14]`` at -9.52, -9.39 and
-0.76 ps, launched by the moved ``extrinsic[239]``, ``[237]`` and ``[206]``
through the base's hold buffers, and
``u_siso.u_output.extrinsic[210]$_DFF_P_/SI`` at -1.23 ps. Hold repair then counted 153 endpoints under its 15 ps margin and
added 166 buffers against a clock whose new wires are not yet routed.

Fix
---

``flow/scripts/eco_pin_access.tcl`` checks every kept wire before the first
route. An end of a kept wire on a pin of its net is taken as a hazard when a
gcell around it holds none of the access points that cells of the pin's
access class prefer, and the end lies on a gcell line or no access point of
any class lies in that gcell. ``eco.tcl`` takes up the nets with a hazard
with the changed nets, and they are routed again from their global routes.
Off the gcell lines the check trusts that an end at a point of another class
is an access point of its own class, since the full lists are not readable.
Three self-test cases in ``tests/eco/run_selftests.sh`` cover a wire that
meets the pin at its access point, one that ends on the line before it (the
first pin's geometry) and a database without a gcell grid.

On the replayed database the check took 160 s and 0.9 GB and named 54 kept
nets on 57 pins, among them the three pins above: 16 nets whose gcell holds
no access point of any class, and the rest by the preferred points alone.
22 of the pins are data inputs of the memories. The ECO was then replayed
again with the fix (2 threads) up to its first route, and the database was
checked in a session of its own. That session ran the same check against
the stored access points, then ``pin_access`` on 4 threads, then the check
again against the new access points, and counted the signal pins of core
cells without a preferred access point:

::

   ECO route    54 of 68408 kept wires end on a pin away from its access points
   ECO step     pin access check     149 s
   ECO route    376 of 68730 nets to route (incremental), 207 wires taken up here and the rest lost in the repair or new
   #stdCellPinNoAp        = 0
   #macroNoAp             = 0
   [INFO DRT-0267] cpu time = 00:51:20, elapsed time = 00:12:51, memory = 1382.85 (MB), peak = 1396.12 (MB)

Both checks found no kept end away from the access points (122 s and
127 s), and no signal pin of a core cell was without a preferred access
point.

==================================  ==========  ============
replay up to the first route        ECO as run  with the fix
==================================  ==========  ============
nets to route                       322         376
kept wires taken up                 153         207
kept ends away from access points   54          0
pins without an access point        0           0
==================================  ==========  ============

The figures before the route are unchanged (setup +10.06 ps, hold +13.07
ps).

What was not run
----------------

* No detailed route ran, so the route time and the violations after the fix
  are unknown, and so is whether the router makes new ends of this kind in
  its own passes, as it did in the base. The retry and the full reroute stay
  in the ECO for that case.
* The fix is commit 7c3eec4. It changes a stage input of both ECOs, so it
  joins the flow only after the release is tagged, and the release run
  (release-01) runs the ECO without it. The top's ECO, which runs the same
  script, was not replayed. The commit never reached main and was lost
  with the machine on 25 December (release-01), so the repository does not
  hold it.
* The nets of the 529 markers and the cause of the persistent M1 spacing
  markers are unknown.
* The hold loss of the clock repair is not fixed: the tree is still timed
  without wires on its new nets.
