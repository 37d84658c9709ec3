First clean make signoff, stopped in the engine's global route
==============================================================

This run was ``make signoff NUM_CORES=11`` on a clean checkout of commit
4f4fe5d with an empty build folder, started at 11:03:22. It was the first
build to carry the 25 ps hold margin of the repair after global route at
the engine (20 ps at the top), the clock drivers sized to 40 ps in both
trees, the scan chains ordered by clock leaf at both levels and the ECO that
keeps the wires when it changes nothing. It was stopped at 12:53, after
1 h 50 min, in the engine's global route, and the build folder was kept for
reading.

Stage times
-----------

===================  ========  ==========================================
stage                end       time
===================  ========  ==========================================
approved library     11:03:35  0 min 13 s
engine synthesis     11:04:49  1 min 14 s
engine floorplan     11:05:43  0 min 54 s
engine placement     11:16:55  11 min 12 s (global placement 8 min 1 s)
engine clock tree    11:23:06  6 min 10 s
engine tree views    11:27:04  3 min 58 s
top placement        11:33:00  5 min 56 s after the tree views
engine global route  stopped   over 90 min, not finished at 12:53
===================  ========  ==========================================

The top's synthesis and floorplan ran beside the engine's placement, and the
top's placement waits for the engine's tree views.

Cause
-----

The engine's tree repaired its clock edges as planned (87.3 to 38.2 ps at
the slow corner in five rounds, nine drivers upsized and one split). The
repair after global route then took in every endpoint under 25 ps of hold::

   [INFO RSZ-0046] Found 8051 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 1868 seconds: repair_timing -setup_margin 5 -hold_margin 25 -repair_tns 100 -verbose

Hold buffers and setup repair grew the cell area by 3.5%, the worst hold at
the estimate rose only to +17.8 ps, and detailed placement moved all 75,708
cells by 16,885 um in total. The incremental global route that follows
re-routes every net so moved. A stack sample at 12:33 and again at 12:51
found it in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``, 52 min after the repair had ended.

The engine's hold slack at the global-route estimate, before the repair,
was read from its tree database in a session of its own:

=============  ==============  ==================
hold slack     engine          top (run top-13)
=============  ==============  ==================
below 0 ps     0               293
0 to 5 ps      2               113
5 to 10 ps     6               217
10 to 15 ps    115             551
15 to 20 ps    3,777           5,161
20 to 25 ps    4,134           2,887
25 to 30 ps    2,453           1,186
=============  ==============  ==================

Most endpoints lie between 15 and 25 ps. They are scan hops and short
register paths inside one clock leaf, which the chains ordered by leaf
produce, and the repair could not lift most of them to 25 ps. The estimate's
error against routed hold was up to 13 ps on endpoints under 20 ps (top-11),
so a 15 ps margin covers it and takes in 123 engine endpoints instead of
8,051.

Fix
---

Commit 1096391 sets the hold margin after global route to 15 ps at both
levels, and the second clean run (engine-14) started from it at 12:54.
