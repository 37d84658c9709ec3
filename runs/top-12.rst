Scan chains by clock leaf, and repair after global route
========================================================

The routed top-11 carried hold of -57.9 ps at the fast corner, 243 slew
violations and 8,695 hold buffers from its tree stage into an ECO that takes
up every wire. This run looks for the causes on top-11's own databases and
rebuilds the top from top-11's placement with two fixes: the scan chains are
ordered by clock leaf after the tree, and slew, capacitance, setup and hold
are repaired again on the global routes. Commit 9ac43ba holds both; the
engine views are engine-11's.

Where the hold and slew misses come from
----------------------------------------

The tree stage read hold +9.9 ps and the routed top -57.9 ps. Endpoint slacks
of top-11 were compared between the global-route estimate of its
``5_1_grt.odb`` and the extracted ``6_final.odb``, in one OpenROAD session
each with the same constraints (``BTC_CTS_SDC`` read with the tree built)
and both corners:

==========================================  ===============  ===============
endpoints                                   setup, SS        hold, FF
==========================================  ===============  ===============
worst slack, global-route estimate          -133.8 ps        -52.7 ps
worst slack, extracted                      -39.4 ps         -57.9 ps
estimate minus extracted, median (all)      -5.8 ps          +0.5 ps
same, on endpoints under 20 ps extracted    -47.5 ps (159)   +0.5 ps (2,887)
same, range on those endpoints              -122.7 to +64.0  -13.1 to +12.1
==========================================  ===============  ===============

The global-route estimate gives the routed hold within 13 ps on every
endpoint that matters, so the 68 ps between the tree stage and the routed
top comes from the placement estimate, not from the corners or the
constraints. The same session found the scan-enable chain that sign-off
flagged: ``place11605`` (BUFx2) drives 165 um across the strip to
``place11604`` and ``u_engine1/scan_en``, which the placement estimate left
alone and the global-route estimate puts at 853.6 ps of slew (702.8 ps
extracted). The estimate finds 68 slew violations against 243 extracted.

The setup estimate is pessimistic by about 45 ps on the critical endpoints.
On the load link's path into ``u_load_west.u_fifo.out_data[40]`` the
estimate adds 99 ps to the data arrival and 49 ps to the capture clock. A
fit of layer resistance and capacitance to the extracted nets
(``scripts/fit_layer_rc.py`` on the flow's ``write_net_rc`` table, 6,387
signal nets on M2 to M7) gives M2 at 0.64 and M3 at 0.86 of the platform's
resistance per um, with a 0.1% residual. With the fitted values the data
arrival comes within 17 ps, but the clock part stays 49 ps late, so the
critical endpoints swing to 35.6 ps optimistic. The clock estimate is not
explained yet. The platform's values stay in ``top_rc.tcl``, so that setup
repair after global route errs on the safe side.

Scan chains by clock leaf
-------------------------

Of top-11's 6,220 hold-buffer chains, 5,394 end on a scan flop's SI pin.
The chains were stitched at placement in a spatial serpentine, so
neighbours on a chain hung from different clock leaves and clock gates,
and their launch and capture clocks part near the root.
``flow/scripts/scan_reorder.tcl`` re-stitches each chain after the tree
with the flops of each leaf in a row (nearest next leaf, chain membership
unchanged, no chain ending on a synchronizer's first stage). Tree stage
from top-11's placement, with today's tree script and without and with the
reorder:

=====================================  =============  =============  =============
figure                                 top-11         no reorder     reorder
=====================================  =============  =============  =============
endpoints failing hold before repair   6,021          6,033          1,161
hold buffers inserted                  8,695          8,293          1,961
hold buffers on scan-input paths       7,584          7,206          852
hold-buffer share of cell area         9.18%          8.79%          2.23%
setup after repair                     -50.4 ps       -29.8 ps       -28.2 ps
hold after repair                      +9.9 ps        +9.8 ps        +9.8 ps
stage run time                         58 min                        14 min
=====================================  =============  =============  =============

Leaf changes along chains 16, 17 and 18 fall from 3,845, 4,038 and 380 to
563, 558 and 51. The chains grow from 46.1 mm to 51.1 mm of Manhattan length
in all. The scan shift simulation passes on the netlist of the reordered
tree (19 chains, 43,441 flops).

Repair after global route
-------------------------

``SKIP_INCREMENTAL_REPAIR`` was set in top-05, where the incremental route
after repair stopped on GRT-0232 on the old grid. On the dense grid global
route has no overflow, and repair after global route ran without it, first
on top-11's tree (dev run) and then on the reordered one:

=====================================  =============  =============  =============
global-route estimate                  top-11 tree    top-11 tree,   reordered
                                       no repair      repaired       tree,
                                                                     repaired
=====================================  =============  =============  =============
setup (pessimistic, see above)         -133.8 ps      -30.6 ps       -14.4 ps
hold                                   -52.7 ps       +9.5 ps        +10.0 ps
slew violations                        68             0              0
buffers for slew / hold                              44 / 1,839     42 / 580
stage run time                         6.7 min        26 min         12.5 min
=====================================  =============  =============  =============

Detailed route and sign-off of top-12
-------------------------------------

The reordered, repaired top (flow variant ``cts12``, engine-11's views) was
routed in detail at 8 threads in 1 h 47 min with a 26.9 GB peak, with 19,517,
2,709, 2,011 and 102 markers after the first passes and none after the
eighth. The final report gives setup +14.2 ps, 41,111 standard cells of the
top's own (49,634 in top-11's ECO result, 47,266 in its base) and an SLVT
share of 0.9%. Hold buffers are 2.86% of the cell area
(``scripts/check_hold_area.py``).

Sign-off at 8 threads, without an ECO, from a worktree of commit ddff2d4
(``-D results=`` the ``cts12`` folder):

=============================  ===============  ===============  ===============
figure                         top-11 base      top-11 ECO       top-12
=============================  ===============  ===============  ===============
setup, SS                      -39.4 ps         -17.3 ps         +14.2 ps
hold, SS / TT / FF             -32.1 / -41.3    -5.1 / -1.0      +3.6 / +5.8
                               / -57.9 ps       / -1.0 ps        / 0.0 ps
slew violations, SS            243              20               136
port-register skew             73.8 ps          pass             pass
clock slew, TT                 75.9 ps          pass             62.8 ps (1 pin)
hold buffers (cell area)       8.95%            11.19%           2.86%
detailed route                 1 h 43 min       1 h 47 min       1 h 47 min
=============================  ===============  ===============  ===============

The layout is ``runs/top-routed.png``, and top-11's ECO result is
``runs/top-11-eco.png``. Setup and hold are met in both modes at every
corner for the first time,
and without an ECO. The 136 slew violations (worst 405.1 ps at
``_50519_/Y``, which drives ``u_load_west.beat[18]``) were not in the
estimate after repair, which showed none, so the top's back end now
repairs slew after global route to 70% of the limit (``SLEW_MARGIN``). The
one clock pin at 62.8 ps (``u_packer.write_data[108]/CLK``, a leaf of 11
pins) is the kind that the ECO's clock-cell upsizing removes.

The ECO of top-11
-----------------

The ECO with every wire taken up ran on top-11's routed base (commit
34e5224, 8 threads). Its repair at the base's parasitics inserted 86
buffers for slew, fixed 12 setup endpoints, removed one delay-chain buffer,
added 102 port-register delay buffers and 2,180 hold buffers, and reached
setup +11.2 ps and hold +10.0 ps at that estimate. The detailed route of
all 47,546 taken-up nets ended with no marker after 1 h 47 min (28.6 GB
peak). The script then failed after writing ``6_1_fill.odb``, because
``eco.tcl`` had been edited while the run read it, and OpenROAD reads its
script as it goes::

   Took 6398 seconds: detailed_route -output_drc ... eco_route_drc.rpt ...
   [INFO DPL-0001] Placed 156811 filler instances.
   Error: eco.tcl, 279 invalid command name "ILL_CELLS)"

The written database holds every filler and every routed net, with no
supply pin left open, so the steps after ``write_db`` (copying the base's
constraints) were done by hand and the final report, GDS, cell check and
sign-off were run on it. Sign-off at 3 threads, from a worktree of commit
ddff2d4 with the project's build folder:

=============================  =============  =============
figure                         top-11 base    top-11 ECO
=============================  =============  =============
setup, SS                      -39.4 ps       -17.3 ps
hold, SS / TT / FF             -32.1 / -41.3  -5.1 / -1.0
                               / -57.9 ps     / -1.0 ps
slew violations, SS            243            20
port registers and clock slew  fail           pass
hold buffers (cell area)       8.95%          11.19% (10,875)
=============================  =============  =============

The worst setup paths are still the load link, from ``u_engine0``'s
``ld_ready`` into ``u_load_west.u_fifo.out_data[77]``, ``[40]`` and
``[136]``. The worst slew, 673 ps at ``u_demapper.queue_word[23]/SI``, is a
scan input. The hold buffers the ECO added take the top over its 10% share
(``scripts/check_hold_area.py`` on the ECO database).

Flat timing that can be trusted
-------------------------------

Flat timing of top-11 with engine-11 (``scripts/flat_timing.py``, the
sign-off runs' netlists and SPEF) reported 4,066 drivers without
parasitics. Each of them is now sorted: 4,037 are open outputs of the
tree's dummy loads and 29 are nets without loads (unused AHB-Lite inputs,
spare ties, one clock buffer without sinks). No net with loads lacks
parasitics, and the top's and the engine's parts of every boundary net are
joined (``net9599``: 68.88 fF from the top and 2 x 0.51 fF from the engine).
The flat setup of -172.5 ps therefore stands, and the figure that was wrong
is the -39.4 ps of the top against the engine's views.

In shift mode the kit's clock gates condition their falling CLK to GCLK arc
on ENA or SE. With ``scan_en`` at 1 OpenSTA disabled the gates and lost
every gated clock, so the first shift run showed a hold of only -7.1 ps. The
check reads a copy of the SEQ Liberty without that condition.

============  ==================  ================================================
mode          check               result on top-11 with engine-11
============  ==================  ================================================
func          setup, SS           -172.5 ps, ``u_load_west.u_fifo.out_data[131]``
                                  into ``u_engine0/u_loader.block_level``
func          hold, FF            -57.9 ps, demapper queue scan inputs
shift         setup, SS           +434.5 ps
shift         hold, FF            -57.9 ps, the same paths
============  ==================  ================================================

The engine's views against flat timing
--------------------------------------

``scripts/port_slack_table.py`` times the top once with the hand-off views
and once flat, with the same constraints, and compares the slack at all 980
engine ports. At the 664 inputs the flat setup slack was lower by 17 to
182 ps (median 98 ps). The difference follows the input slew, about
-40.5 ps - 146.5 ps per ns of slew (r = -0.99):

* The view's checks are single values written with no input slew, while the
  top drove up to 1,010 ps into the engines (``u_engine3/ld_data[46]``). 425
  of the 664 inputs saw more than the library's 320 ps, which the top's
  sign-off could not see, since the view's pins had no slew limit. The
  380 ps in ``u_engine0/hold15490`` is 244 ps of wire on ``net9599``
  (``place9603``, a BUFx3, drives ``ld_addr[3]`` of two engines through
  5.4 kohm) and 136 ps of the buffer at a 734 ps input slew.
* ``write_timing_model`` leaves out the 5% derate of the engine's
  constraints, which flat timing applies inside the engine (about 40 ps).

The hand-off now writes each view twice, with no input slew and at 320 ps,
keeps the stricter value of each check, adds the slack that the derate
costs from each input (measured in the same session with the derate on and
off, 44 to 56 ps for setup at SS), and gives every input pin a
``max_transition`` of 320 ps, so that the top's repair and sign-off hold
the slew to what the view assumes (``flow/scripts/view_margins.py``).

Flat timing of top-12
---------------------

With the sign-off run's netlist and SPEF of top-12 and engine-11, every
driver with a load is annotated (4,065 without wire: 4,037 open dummy loads
and 28 nets without loads):

============  ==================  ================================================
mode          check               result
============  ==================  ================================================
func          setup, SS           -75.8 ps, ``u_load_east.u_fifo.out_data[46]``
                                  into ``u_engine3/u_loader.odd_half[46]``, and
                                  ``u_decision_link0.dec_rd_addr[3]`` into
                                  ``u_engine0`` (-75.6 ps)
func          hold, FF            +0.05 ps
shift         setup, SS           +458.9 ps
shift         hold, FF            +0.05 ps
============  ==================  ================================================

The failing paths all end inside an engine, on inputs that the top drives
with more slew than the old views assumed. top-12 was built against those
views, so its repair never saw the limit that the new views put on the pins.
The scan shift simulation passes on top-12's routed netlist (19 chains,
43,441 flops).

What was not run
----------------

* No routed top has been built against the new engine views, and the
  engine has not been routed with its reordered chains (engine-12 reached
  global route: setup -17.0 ps at the estimate, 118 hold buffers).
* The slew margin after global route, the skip of an empty ECO route and
  ``make signoff``'s two jobs have not been exercised by a run.
* No ECO was run on top-12, so its slew and clock-pin misses stand.
* The incremental ECO route's DRT-1231 stop was not investigated further.
* The sign-off runs of this record ran from a worktree outside the
  project's checkout, so their ``lock`` check was not applicable; ``make ci``
  on commit 5598c55 ran it and passed.
* The setup estimate's 49 ps of clock latency after global route is not
  explained.
