Expected schedule of the deciding build
=======================================

This is the schedule expected for the build of engine-15 and top-15, written
at 06:17 UTC, after the engine's tree and while the top's synthesis and
floorplan had just run (1.4 and 1.7 min). The build began at 02:52 UTC from
an empty build folder and a clean clone of d83156f. The engine's stages run
in one ``make`` on 8 threads with 12 for the detailed route. The top's
stages were started from fa38706, once the engine's tree was stamped, in a
second ``make`` on 6 threads with 12 for the route, and the engine's ECO,
hand-off and sign-off follow in a third. Every detailed route and ECO holds
the machine's route lock, so they take turns.

The engine's tree took 2 h 54 min on 8 threads, against 23 min expected in
schedule-01. Its first two passes left the port-register skew at 37.2 ps
against the 30.45 ps target, and the third pass reached 26.1 ps, as in the
shakedown of the same placement. That one stage puts the build about 2.5
hours behind schedule-01.

Times are minutes. A star marks the critical path.

======================  =======  ========  ===============  =================
stage                   threads  expected  expected start   basis
======================  =======  ========  ===============  =================
engine-tree-views \*    6 (x3)   5         06:10            schedule-01
engine-grt              8        15        06:10            engine-14
top-place \*            6        17        06:16            loadplace-01 (dev)
engine-route            12       33        06:25            engine-14
engine-final            8        4         06:58            engine-14
top-cts \*              6        40        06:33            dev tree stages
engine-eco              12       5 to 30   07:02            skip or partial
engine-handoff          8        7         07:32            engine-14
engine-signoff          8        20        07:40            engine-14
top-grt \*              6        27        07:13            top-14
top-route \*            12       90        07:40            top-14
top-final \*            6        9         09:10            top-14
top-eco \*              12       5 to 90   09:19            skip to full
top-signoff \*          12       45        09:24 to 10:49   top-14
own checks \*           8        20        10:09 to 11:34   top-14
======================  =======  ========  ===============  =================

The build is expected to end between 10:30 and 11:35 UTC, 7 h 40 min to
8 h 40 min after its start, against the plan's 5 hours. The measured table
is in the record of the build.
