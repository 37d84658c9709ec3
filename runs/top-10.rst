Top power grid for the engines' drop, and a tree trial on it
============================================================

top-09 failed the static drop at 4.96% on VDD and 5.15% on VSS against the
top's 2.1% share, at ``u_engine3``. Its power of 292.9 mW against top-08's
45.8 mW is explained: the sign-off command now adds each engine's own run
(61.8 mW in engine-10) to each of the four instances, which top-08's run
did not have. Nothing else changed, so the drop is the grid's.

Cause
-----

Every metal from M7 up has 0.4 ohm a square in the sign-off's resistances,
and the old grid had one 1.6 um strap of each rail every 50 um on M9,
every 21.6 um on M8 and a 0.288 um strap every 10.8 um on M7. An engine
draws 88 mA over 154 x 184 um, about twice the density of the top's own
logic, and all of it passes these straps.

A grid-only analysis of the floorplan (``analyze_power_grid`` on
``2_floorplan.odb`` with the sign-off's layer and via resistances, the bump
points of ``signoff/btc_top.toml``, 61.8 mW on each engine, 9 mW on each
frame-store macro and the top's remaining 19 mW spread over its tap cells)
reproduced the sign-off figure for the old grid, and was then run on each
candidate grid. M8 and M9 carry nothing but the supply, so their straps can
be as wide as the deck allows (2 um, with 1 um spacing between wide
straps):

==========================================================  ==========
VDD grid (all else as in top-09)                             drop
==========================================================  ==========
top-09's grid (sign-off gave 4.96%)                          5.00%
M8 1.8 um every 6 um, M9 1.8 um every 12.5 um                2.12%
as above, M9 every 6.25 um                                   2.05%
as above, M7 0.576 um wide (M9 every 12.5 um)                2.16%
M8 and M9 dense, M7 every 5.4 um (M9 every 12.5 um)          1.83%
M8 and M9 dense, M7 every 5.4 um, M9 every 6.25 um           1.75%
M8 and M9 dense, M7 every 2.7 um                             1.46%
==========================================================  ==========

Once M8 and M9 are dense, the drop is in the M7 straps and their vias onto
the engines' M6 pins: more M7 straps help, wider ones do not. The grid in
``flow/scripts/top_pdn.tcl`` is now the 1.75% row, M7 every 5.4 um, M8 every
6 um and M9 every 6.25 um, with every eighth M9 pair under the 50 um bump
array (``flow/scripts/top_bumps.tcl`` rewrote the bump points). M7 at 2.7 um
would give 1.46% but take a fifth of the top's only signal layer over the
engines. The figure is an estimate: the cells' real current, and the
engines' own drop, come only with a routed top and its sign-off run.

Tree and global route on the new floorplan
------------------------------------------

The new floorplan was placed with the committed flow, and its clock tree
and global route were run in a build folder of their own against the
engine's tree-stage views (the routed engine's views did not exist yet)::

   [INFO GRT-0018] Total wirelength: 711766 um
   M7             1268020          8710            0.69%             0 /  0 /  0
   Total          8792943       1083765           12.33%             0 /  0 /  0

=================================  ==========  ==========  ==========
stage (trial)                      WNS (ps)    TNS (ps)    hold (ps)
=================================  ==========  ==========  ==========
clock tree, before repair          -152.5      -16,015     -94.6
clock tree, after repair           -8.1        -8          +9.8
global route                       no overflow, 711,766 um
=================================  ==========  ==========  ==========

The denser M7 straps cost nothing at global route: M7 carries 0.7% of its
capacity. Hold repair inserted 8,899 buffers. The tree script's moves of late
port registers took four rounds and about 50 minutes, and left 35 of the 72
port registers more than 25 ps after the mean (worst 90.4 ps at the
estimate, from 85.0 ps and all 72 late before them).

Tree and global route against the engine's ECO views
----------------------------------------------------

Once engine-11's hand-off views existed, the committed flow built the top's
tree and global route in the project's build folder (commit 7188433)::

   [INFO RSZ-0032] Inserted 8695 hold buffers.
   [INFO GRT-0018] Total wirelength: 705128 um
   Total          8792943       1075144           12.23%             0 /  0 /  0

=================================  ==========  ==========  ==========
stage                              WNS (ps)    TNS (ps)    hold (ps)
=================================  ==========  ==========  ==========
clock tree, before repair          -206.1      -6,315      -86.0
clock tree, after repair           -50.4       -52         +9.9
global route                       no overflow, 705,128 um
=================================  ==========  ==========  ==========

Setup after the tree's repair misses by 50.4 ps on what the TNS shows to be
one or two endpoints; the path was not read in this session, and no
repair runs at global route (the ECO stage repairs the routed top). The port
registers again ended with 35 of 72 more than 25 ps after the mean (worst
86.8 ps at the estimate).

Not done
--------

The top was not routed in detail and not signed off on this grid: its
detailed route takes about 3 h and 26 GB, and could not run beside the
engine's ECO route (29 GB) in this machine's 47 GB. The drop, power,
timing, DRC and LVS of the new grid therefore stand unmeasured at sign-off.
