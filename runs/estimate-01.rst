Clock estimate after global route (estimate-01)
===============================================

The global-route estimate put the top's capture clock about 47 ps later than
extraction (top-14), so the repair after global route chased setup that the
routed top did not have (``u_engine0/cfg_data[5]`` at -175.1 ps estimated and
-36.3 ps extracted). This draft record gives the cause in the estimator and
the change to the top's global-route stage. The measurement on a routed
database that it was written for has not been run, because no routed engine
or top existed on the machine before the settings were due.

Cause
-----

The estimator's source and a routed run of the platform's small example
design with the project's clock layer settings show four differences
between the estimate of a clock net and its extraction:

* The global-route estimate gives every segment of a route its layer's
  value from ``set_layer_rc``, the same for clock and signal nets, and adds
  a wire from each pin to the centre of its gcell. There is no clock-only
  value in this estimate, and ``set_wire_rc -clock`` does not reach it.
* The tree's nets above the leaves carry the tree builder's non-default
  rule ``CTS_NDR_0``, which doubles the spacing on every layer at the
  default width. Extraction sees the wider spacing, and the estimate does
  not.
* ``MIN_CLK_ROUTING_LAYER`` (M4) holds only for the nets above the leaves.
  Leaf clock nets are routed on M2 and M3 like signal nets, and their global
  routes were longer than the detailed routes on M2.
* In the placement estimate, ``set_wire_rc -clock`` applies only to the nets
  above the leaves. Leaf clock nets take the signal value.

How much each of these contributes on the project's own tree is not yet
measured.

Change
------

The top's global-route stage now follows every whole global-route estimate
with a placement estimate of the clock nets (``flow/scripts/clock_estimate.tcl``,
sourced by ``flow/scripts/top_grt_pre.tcl``). Leaf nets and the nets above
them each take a horizontal and a vertical value from
``flow/scripts/top_clock_rc.tcl``. Signal nets keep the global-route
estimate, and the placement estimate of the earlier stages is unchanged,
because the top's tree is balanced with it against the engine views. The
engine's estimate is unchanged.

Until a routed database is fitted, the values are the placement estimate's
own: the platform's signal value for leaf nets and M5's value above them.
On engine-14 that estimate put 3,603 fF on the clock nets against 3,390 fF
extracted, and the global-route estimate 4,281 fF (views-01). The same mix
of a global-route signal estimate and a placement clock estimate already
writes the early engine views.

``make clock-rc-table`` times a routed base three ways in one session: the
global-route estimate before the change, the same estimate followed by the
clock estimate, and the extracted wires. It writes, for the 60 endpoints of
worst setup slack before the change, the slack and the capture clock delay
in each, and for the clock nets their wire capacitance and their length by
layer along the global and the detailed routes. With ``CLOCK_RC_FIT``, it
first fits the values to the base's extraction: the capacitance of each kind
of clock net against its placement tree by direction, and each layer's
resistance against the routed wire, weighted over the layers that the
nets' global routes use. ``scripts/clock_rc_table.py`` fails on a table
that does not parse, on too few nets to fit and on fewer endpoints than
asked for (``tests/cases/clock_rc``).

Not checked
-----------

* No routed database was timed with the script, so there is no table of
  estimate against extraction for this change yet, and the values were not
  fitted.
* The clock estimate ran inside the platform's global-route stage on the
  small example design at one corner, and in a timing session of that
  design at two corners. It has not run in the top's or the engine's
  global-route stage.
* The stage's hold repair now sees the top's capture clock earlier than
  before, so top registers that capture engine outputs may take more hold
  buffers after global route. Not measured.
* The early engine views keep the engine's placement clock estimate, whose
  routed tree was 9.0 to 13.9 ps earlier at SS (views-01).
