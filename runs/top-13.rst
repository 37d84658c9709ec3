Top tree and global route against the engine's tree views
=========================================================

This dev build took the placed top of the first clean run (engine-13,
commit 4f4fe5d) into its own build folder and ran the top's tree and global
route against the early engine views from that run's engine tree, to read
the new tree stage and the repair after global route about two hours before
the clean run would reach them. Its figures are not a sign-off.

Tree
----

The top's tree now sizes its clock drivers to 40 ps at the slow corner, as
the engine's does. It took four rounds, where top-12 left its worst leaf to
the ECO::

   Clock slew round 1: worst 50.2 ps, 5 drivers over 40.0 ps
   Clock slew round 4: worst 40.0 ps, 0 drivers over 40.0 ps

The hold repair of the tree stage (10 ps margin) put in 2,760 hold buffers
on 1,294 endpoints, and the stage ended at setup -78.9 ps and hold +9.8 ps
on the placement estimate, in 8 min 10 s.

Global route
------------

At the 20 ps margin of commit 4f4fe5d the repair after global route took in
6,267 endpoints. Its run was stopped with engine-13, because the engine had
shown what such a margin costs (see engine-13 for the hold histogram of
both levels). Commit 1096391 sets 15 ps, and the tree and global route
were run again from the same placement::

   [INFO RSZ-0046] Found 1158 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1393 hold buffers.
   Took 895 seconds: repair_timing -setup_margin 5 -hold_margin 15 -repair_tns 100 -verbose
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route had no overflow (12.6% of the resources used). The
incremental route after the hold repair ends with an error on any overflow
left, because ORFS passes ``-allow_congestion`` only to the first route, and
the stage stopped after 22 min 20 s. The congestion report of that route
was not written, so where the overflow lay was not read.

Fix
---

Commit f440e73 lets every incremental route of the top's global-route stage
end with overflow, as the first route already may, and leaves it to
detailed routing. The second clean run's top (top-14) was started again
from its global route with that commit.
