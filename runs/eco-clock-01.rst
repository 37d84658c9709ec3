ECO clock repair timed with estimated wires
===========================================

The engine's ECO (``flow/scripts/eco.tcl``) was replayed on a copy of the
routed base of engine-15 (``6_final.odb``, ``6_final.spef`` and
``6_final.sdc`` of the deciding build) on 4 threads, up to its first
detailed route, which was replaced by a write of the database as in
eco-trace-01. The scripts are those of commit 22959ba. The replay took 23
min, and the session held 3.6 GB when it was sampled during the fit. No
detailed route was run.

Cause
-----

On engine-15 the clock slew repair upsized ``clkbuf_3_5__f__058106_`` twice
and then split its net, and the new buffer ``clkbuf_split_2`` took six of
its registers (eco-trace-01, section Hold after sizing). The ECO gave the
tree no estimate, so the new net ``clknet_split_2`` was timed without any
wire and the parent net ``clknet_0__058106_`` without a node at the new
buffer's input. The six registers clocked about 15 ps early at the fast
corner, hold fell from +6.88 to -9.52 ps, and hold repair added 166 buffers
against that clock.

Three properties of the timer stood in the way of a plain estimate of the
changed nets, and each was seen on the engine's base:

* An estimate of one net (``est::estimate_parasitic_net``) after
  ``read_spef`` alone is written where the timer does not read it. The net
  then has no wire at all (0.00 fF on the probe of the repaired leaf).
  After a whole ``estimate_parasitics -placement`` before ``read_spef`` the
  estimate of one net is read and the other nets keep their SPEF values.
* Without any whole estimate in the session, the estimate of one leaf
  clock net stops OpenROAD with a segmentation fault
  (``EstimateParasitics::computeAverageCutResistance``).
* Once the estimate is set up, it notes every net that a script changes,
  and ``repair_timing`` then stops with EST-0104 until a whole estimate has
  cleared them.

A plain estimate is also far from this net's extraction. The repaired leaf
has 10.37 fF of wire and 2,942 ohm in the SPEF, and its estimate with the
rc file's values 7.75 fF. Estimated in the base without any change, the two
nets clocked the leaf's twelve registers 7.1 to 7.3 ps early and the
parent's other leaves up to 3.3 ps late at the fast corner, and hold read
-2.70 ps with no cell changed. With all 1,418 clock nets estimated the
registers' fast-corner arrival moved by +15.7 ps on average (standard
deviation 2.4 ps), so the rc file's values are no stand-in for the
engine's extracted tree either.

Fix
---

``flow/scripts/eco_clock_estimate.tcl`` holds the steps below, and
``eco.tcl`` calls them around the clock tuning.

#. The base is read after a whole estimate, so that the SPEF replaces it on
   every net and an estimate of one net later is read.
#. Before the clock slew repair, each net of a register clock pin over
   ``ECO_CLOCK_SLEW_PS`` and the net above its driver are fitted to their
   own extraction. The wire capacitance of the estimate is scaled to the
   extracted one, and then the resistance until the mean fast-corner
   arrival at the net's loads after its driver's input matches within 1 ps.
   A net that can't be fitted stops the run. The extracted values are then
   read again.
#. After each step of the tuning, every clock net of the tree whose pins
   differ from the base, or that is new, is estimated with the scales of
   the fitted base net that held most of its pins (1 where none did). A
   changed net that is still unannotated stops the run.
#. Before ``repair_timing``, every net is estimated, the SPEF is read again
   and the changed clock nets are estimated once more, which clears the
   estimate's list of changed nets.

No margin or limit was changed. ``tests/eco/run_selftests.sh`` has five
new cases on a small tree read from its own SPEF: a split whose three
changed nets are estimated and a repair after it, a fit that finds a SPEF
with three times the estimate's resistance, a SPEF beyond the fit's range
(fails), a split on an ideal clock, which the estimate skips (fails), and a
repair started without the whole estimate (fails on EST-0104). All 15 cases
of the script passed.

Replay
------

The first replay with the changed nets estimated with the rc file's values
alone (commit 940b142) took hold after sizing to -0.15 ps, inside the
estimate's own error, and hold repair added 114 buffers. With the fit the
two nets took these scales:

::

   ECO clock fit clknet_3_5__leaf__058106_: extracted 27.81 ps, plain estimate 19.66 ps, fitted 27.81 ps with resistance x2.00, capacitance x1.34
   ECO clock fit clknet_0__058106_: extracted 21.54 ps, plain estimate 23.00 ps, fitted 21.54 ps with resistance x0.71, capacitance x0.85
   ECO clock    3 clock nets estimated: clknet_0__058106_, clknet_3_5__leaf__058106_, clknet_split_2
   sizing   hold_ps                 0.32       0.00  met   worst of every corner

The clock repair made the same moves as before (two upsizes and one split
with six registers). Hold after sizing is +0.32 ps at
``u_output_corner_turn.u_array.g_row[6].g_column[7].from_below[15]``,
launched by the moved ``extrinsic[239]``, the endpoint that read -9.52 ps
before. Hold was met, so hold repair did not run.

=========================================  ===============  ==============  ==============
replay up to the first route               ECO as run       plain estimate  fitted estimate
=========================================  ===============  ==============  ==============
hold after sizing (ps)                     -9.52            -0.15           +0.32
setup after sizing (ps)                    +10.06           +10.06          +10.06
clock slew after sizing, typical (ps)      47.95            48.07           48.03
hold buffers                               166              114             0
cells added                                169              143             3
hold before the route (ps)                 +13.07           +13.07          +0.32
setup before the route (ps)                +10.06           +10.06          +10.06
six moved registers, fast corner (ps)      -14.8 to -15.1   -2.3 to -2.6    -5.2 to -5.6
six registers left on the leaf (ps)        +0.6 to +1.1     -3.0 to -3.7    +0.5 to +0.9
nets to route                              376              not kept        65
sizing step (s)                            110              276             775
=========================================  ===============  ==============  ==============

The register rows give the early clock arrival against the base (232.8 to
233.1 ps for the moved registers, 231.8 to 232.8 ps for the others). The
column of the ECO as run is eco-trace-01's replay with the pin access fix.
The sizing step took 775 s against 110 s, most of it in the fit and the two
extra reads of the SPEF.

Even with the fitted wires the moved registers clock 5.2 to 5.6 ps early,
because ``clkbuf_split_2`` (BUFx24) sits among them on a short net while
the upsized buffer still drives its long one, and the worst hold, on a
path from them, falls from +6.88 to +0.32 ps. The split is not balanced,
and a repair that picks the copy's size or place for the moved registers'
arrival was not tried. The ECO runs hold repair only for a missed figure,
so the +0.32 ps stays as the figure before the route, well under the
engine's 15 ps hold margin.

What was not run
----------------

* No detailed route ran, so no extracted figure exists for the repaired
  tree, and the figures after sizing rest on the fitted estimate of three
  nets. The fit matches the mean arrival of each net before the change; the
  spread between registers of one net and the slow corner were not fitted.
* The top's ECO, which runs the same script with the top's clock table, was
  not replayed.
* The fit and the two extra SPEF reads add about 11 min to the ECO's
  sizing step on the engine.
* The ECO's own hold repair also sees estimated wires on the nets that it
  makes now, since the whole estimate at the load lets the resizer
  estimate the nets it changes. This replay made no hold buffer, so that
  part is untested on the engine.
* The change (commits 940b142 and 22959ba, after the pin access fix of
  eco-trace-01) changes a stage input of both ECOs, so it joins the flow
  only after the release is tagged, and the release run (release-01) runs
  the ECO without it. Neither commit reached main, and both were lost with
  the machine on 25 December (release-01), so the repository does not hold
  them.
