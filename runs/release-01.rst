Release run (in progress)
=========================

The release run is ``make signoff`` on a clean clone of e45fdf1, main's
head, in an empty build folder, started at 13:29:25 UTC. Both sign-off runs
apply the release bars (``signoff run --release``). The engine's stages up to
its tree run on 8 threads, since nothing can run beside them, then three
jobs share the machine: 3 threads a stage, and 12 for each detailed route or
ECO, which take turns under the route lock. Nothing else heavy runs beside
it.

Its stage inputs differ from the deciding build's (build-15) only on the
top's side: the top's scan chains now start near the clock mean and near
their ``scan_in`` pins (9f6185b), and the thread counts of ``make signoff``
changed. The engine's stages up to its tree repeat build-15's inputs and
thread counts.

Expected schedule
-----------------

Written at 14:00 UTC, during the engine's tree. Times are minutes, a star
marks the critical path, and each basis is the run whose measured time it
takes, scaled for the thread count where that differs.

======================  =======  ============  ==============  =====================================
stage                   threads  expected      expected start  basis
======================  =======  ============  ==============  =====================================
lib to engine-place     8        23            13:29           build-15 (measured here: 15.4)
engine-cts \*           8        175           13:45           build-15
engine-views \*         3        1             16:46           build-15
top-synth \*            3        2             16:47           build-15
top-floorplan \*        3        2             16:49           build-15
engine-tree-views \*    3        8             16:51           build-15
engine-grt              3        25            16:46           build-15 (19.1 on 8)
top-place \*            3        35            16:59           build-15 (27.2 on 6)
engine-route            12       105           17:11           build-15
top-cts \*              3        75            17:34           build-15 (58.0 on 6)
engine-final            3        10            18:56           build-15 (8.0 on 8)
top-grt \*              3        55            18:49           build-15 (46.5 on 6)
top-route \*            12       90 to 120     19:44           top-14
engine-eco \*           12       5 to 200      21:14 to 21:44  skip if met; build-15's ran over 3 h
engine-handoff \*       3        7             21:19 to 01:04  engine-14
engine-signoff          3        30            after the ECO   engine-14 (20 on 8)
top-final \*            3        10            21:26 to 01:11  top-14
top-eco \*              12       5 to 200      21:36 to 01:21  skip if met; the engine's case
top-signoff \*          12       45            21:41 to 04:41  top-14
own checks \*           3        20            22:26 to 05:26  top-14
======================  =======  ============  ==============  =====================================

The run is expected to end between 22:45 and 05:45 UTC, 9 h 15 min to
16 h 15 min after its start, against the plan's 5 hours. The engine's tree
and the ECOs decide where in that range it ends. The ECO holds the top's
sign-off back because the top's final stages wait for the engine's final
views. A machine session lasts 8 hours, so the run is expected to be
resumed from its stamps in a later session, with no stage input changed.
