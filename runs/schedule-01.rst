Expected schedule of a clean make signoff
=========================================

This is the schedule expected for the next clean ``make signoff``, written
before the run from the stage times of engine-14 and top-14. The run makes
``make -k -j3 ROUTE_ORDER=signoff`` with every detailed route and ECO on 12
threads under the route lock and every other stage on 3 threads. The top's
tree, global route and detailed route read the engine's early views, so the
top no longer waits for the engine's route, ECO and hand-off. Both ECOs route
every signal wire again, because the incremental route gave no gain
(eco-inc-01).

Times are minutes from the start; a star marks the critical path. Times
measured at 11 threads are used for 12, and a stage measured at 2 threads in
a dev build is marked (dev).

====================  =======  =======  =======  =============
stage                 threads  minutes  peak GB  start-end
====================  =======  =======  =======  =============
lib \*                2        0.2      0.2      0-0.2
engine-synth \*       3        1.3      0.8      0.2-1.5
engine-floorplan \*   3        0.9      0.7      1.5-2.4
engine-place \*       3        7.3      1.2      2.4-9.7
engine-views          3        0.3      0.5      9.7-10.0
top-synth             3        0.6      0.3      10.0-10.6
top-floorplan         3        0.8      0.5      10.6-11.4
engine-cts \*         3        23 (dev) 1.5      9.7-32.7
engine-tree-views \*  3        4.5      2        32.7-37.2
engine-grt            3        18.6     3        32.7-51.3
top-place \*          3        6        1.2      37.2-43.2
engine-route          12       33       25       51.3-84.3
top-cts \*            3        15 (dev) 1.6      43.2-58.2
top-grt \*            3        27       3        58.2-85.2
engine-final          3        3.5      2        84.3-87.8
top-route \*          12       90       29       85.2-175.2
engine-eco \*         12       38       25       175.2-213.2
engine-handoff \*     3        7.1      2        213.2-220.3
engine-view-compare   1        0.5      0.1      220.3-220.8
engine-signoff        3        20       5        220.8-240.8
top-final \*          3        8.7      3.8      220.8-229.5
top-eco \*            12       90       29       229.5-319.5
top-signoff \*        12       45       8        319.5-364.5
own-checks \*         4        20       4        364.5-384.5
====================  =======  =======  =======  =============

The build is expected to end after about 6 h 25 min, over the plan's 5
hours. The top's route and the top's ECO (90 min each, measured 89.5 and
about 85 min on top-14) are the largest steps. The engine's tree is longer
than in engine-14 because it now closes the port-register skew itself (23
min at 2 threads in a dev build against 6.5 min). In the first clean build
of the new schedule (commit 1de38f6, nice 19 beside CI) the tree took 43 min
and stopped the build at 37.2 ps against its 30.45 ps target; with the third
balancing pass of commit 7cf74b5 the same placement reached 26.1 ps in 1 h
7 min on 8 threads beside CI, so the tree stage may set the critical path; the engine's route, final
layout and global route run beside the top's chain. At most one detailed
route runs at a time, so peak memory stays under about 33 GB.

Not measured: the top's route at 12 threads, the engine's tree stage of
commit 7e40cd7 at 3 threads, the top's tree with the port registers at their
pins at 3 threads, and the early views' stage with three sessions side by
side.
