Top hold repair by class
========================

The clean build's top (top-14) put in 2,742 hold buffers at its tree (10 ps
margin, 1,254 endpoints) and 1,903 more after global route (15 ps margin,
1,144 endpoints), 4,645 in all against 1,961 in top-12. The global route
after the repair left no overflow (no report after the repair and no
GRT-0116). The buffers were sorted by the driver before each chain and the
sink after it, tracing through logic, on ``4_cts.odb`` and ``5_1_grt.odb``:

========================================  ===============  ===============
class, after global route                 chains           buffers
========================================  ===============  ===============
scan hop (flop Q to SI)                   876              1,491
frame-store read through logic to D       609              1,368
logic to flop D (source not traced)       430              979
flop through logic to flop D              274              448
logic through logic to flop D             318              322
engine ``dec_rd_data`` to flop D          73               135
into an engine input                      0                0
========================================  ===============  ===============

Frame-store clock advance
-------------------------

The frame store was clocked 150 ps ahead of the top's register mean so that
the memories' inputs meet their 50 ps hold (top-04). The memory clock lands
55 to 70 ps further ahead at SS, because the last delay buffer is upsized
after the target is met, and the reads then race the capture flops. Slowing
the memory clock's delay buffers in a timer session gave:

=====================  ===============  ===============  =========================================
memory clock later by  write hold FF    write setup SS   read hold SS: endpoints under 10 ps /
                                                         worst / total shortfall
=====================  ===============  ===============  =========================================
0 (as built)           45.0 ps          99.9 ps          448 / -125.1 ps / 37,503 ps
40 ps                  21.2 ps          137.1 ps         430 / -88.1 ps / 21,093 ps
50 ps (advance 100)    15.2 ps          146.4 ps         417 / -78.8 ps / 17,155 ps
60 ps                  9.3 ps           155.7 ps         369 / -69.5 ps / 13,490 ps
80 ps                  -2.7 ps          174.3 ps         248 / -51.0 ps / 7,646 ps
=====================  ===============  ===============  =========================================

From 60 ps on, write endpoints fall under the 15 ps margin after global
route and would take buffers at the memory pins, so the advance is now
100 ps. No read path had less than 400 ps of setup slack.

Scan hops
---------

Of 627 failing hops, 517 had 80 to 110 ps of clock skew on the check, most of
it the variation derate along the part of the clock path that the two flops
do not share. ``flow/scripts/scan_reorder.tcl`` now prices each hop between
leaves by an estimate of that skew (above 10 ps, 50 um of wire plus 5 um a
picosecond). The top's scan wire grows from 49.1 to 58.8 mm.

Result
------

Tree and global route from top-14's placement, 2 threads, hand-off engine
views, before and after both changes:

==========================================  ===============  ===============
figure                                      top-14           both changes
==========================================  ===============  ===============
tree: hold endpoints / buffers              1,254 / 2,742    616 / 989
global route: hold endpoints / buffers      1,144 / 1,903    839 / 1,330
hold buffers in all                         4,645            2,319
scan-hop buffers after global route         1,491            297
frame-store read buffers after global route 1,368            991
setup after global route, WNS / TNS         -175.1 / -1,191  -138.0 / -857
global route overflow after repair          none             none
==========================================  ===============  ===============

The engine's tree with the new scan reorder needed 2,329 hold endpoints and
6,163 buffers against 2,797 and 6,783 in engine-14, with its scan wire up
from 25.4 to 31.0 mm and setup TNS at the tree from -163 to -281 ps, which
was not explained. Neither change has been routed in detail or signed off.
The reads still take most of the remaining buffers, and fewer would need
another clock scheme for the frame store.
