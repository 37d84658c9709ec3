Engine pin allowance: early views against the routed engine
===========================================================

The top is to be built against engine views written at the engine's clock
tree, so the routing allowance at the engine pins was measured on
engine-14. Views were written one corner a session from the tree database
(``4_cts.odb``) and from the global-route database (``5_1_grt.odb``) with
several parasitic estimates, and compared pin by pin with views written by
``flow/scripts/engine_handoff.tcl`` from the routed base before the ECO
(``base/6_final.odb``, extracted) and with the hand-off views after the ECO
(``scripts/compare_views.py``). A move is the routed value less the early
one. Toward risk it counts a rising hold check or a falling minimum
clock-to-output on the hold side, and a rising setup check or a rising
maximum clock-to-output on the setup side.

Results
-------

Largest move toward risk over the 244 pins, in ps, SS / FF:

==========================================  =============  =============  =============
early view                                  hold, outputs  hold, inputs   setup side
==========================================  =============  =============  =============
tree, placement estimate (engine-14's)      76.3 / 42.0    10.3 / 3.0     35.7 / 76.5
tree, global-route estimate for all nets    49.5 / 28.0    2.9 / -1.8     46.6 / 50.7
tree, signal nets from a global route,      45.5 / 25.1    10.6 / 3.5     42.1 / 47.2
clock nets from the placement estimate
global-route database, same join            26.2 / 14.0    9.6 / 3.0      18.6 / 11.5
==========================================  =============  =============  =============

From the tree's views to the hand-off views after the ECO, setup grew by 37
to 47 ps on every ``ld_data`` input and hold fell by up to 65 ps at SS,
because the ECO took buffers out of the delay chains above the port
registers. That move is common to a whole class of pins and is now ruled out
by the tree stage, which closes the port-register skew itself and protects
the port paths (commit 7e40cd7).

Causes
------

The placement estimate makes long pin wires slow. ``scan_out[0]`` had
37.7 ps of wire delay in the tree's view and 19.3 ps routed, so the
outputs with a buffer far from the pin (``scan_out``, ``st_busy``,
``st_half``, ``dec_valid``) move most. The global-route estimate is close for
signal nets but puts the clock 25 ps late in the view at SS, because it
overstates the clock nets' capacitance (4,281 fF over the 1,379 clock nets
against 3,390 fF extracted and 3,603 fF by the placement estimate). The
remaining gap between the two databases comes mostly from the repair after
the engine's global route (127 setup, 100 hold and 14 slew buffers), which a
view of the tree cannot see. Commit 7e40cd7 keeps that repair off the port
paths, so the tree's views should come close to the last row; that has not
been measured on a build yet.

The part common to every pin is the clock latency: the routed tree is 9.0 to
13.9 ps earlier at SS and 2.5 to 8.7 ps earlier at FF than the placement
estimate.

Decision
--------

``flow/scripts/top_engine_views.tcl`` now joins the global routes' estimate
for signal nets with the placement estimate for clock nets (one SPEF a
session), routing the tree database globally in the session, and the three
corners run side by side. The allowance is 15 ps (``ENGINE_PIN_ALLOWANCE_PS``):
it covers the hold side at FF on the global-route database and every input's
hold check, and the tree stage closes the port-register skew to 30.45 ps.
Pins beyond it are listed by ``make engine-view-compare`` and closed in the
top's ECO. One build was measured, and the global route of the tree database
in the view session is not exactly repeatable (two FF sessions gave views up
to 8.7 ps apart on ``scan_out[1]``).
