Release run after the top's global route: load-link setup as in top-15, chain 16's head met once buffered
=========================================================================================================

The release run (release-01) built the top from commit e45fdf1 through its
global route. This record reads that global route in the same way as
top15-grt read top-15's, so the two can be set side by side. The stage
inputs of the two builds differ only in the scan chain starts of 9f6185b.
The database was timed in single OpenROAD sessions against the engine's
tree views of the release run, with the stage's own estimate (the
global-route estimate followed by the placement estimate of every clock
net). No detailed route, extraction, ECO or sign-off was run, and no flow
file was changed.

As in top15-grt, the database was read twice, once with the constraints
that the stage wrote (``stage``) and once with the committed functional
constraints as sign-off reads them (``func``). Both readings give the same
figures to 0.1 ps wherever both were read. The only difference is the three
hold chains on ``scan_en`` (8 buffers), which are untimed in the functional
reading. The port-register skew and the clock offsets of the link sets come
from the functional reading only. The figures come from
``runs/top15-grt.tcl``, unchanged, and the scan-port figures from
``runs/releasegrt-scan.tcl``.

Setup and hold
--------------

=====================================  ==============  ==============  ==========  ==============  ==========
reading                                setup WNS (SS)  setup TNS (SS)  failing     hold WNS (FF)   failing
=====================================  ==============  ==============  ==========  ==============  ==========
stage report ``5_global_route.rpt``    -124.67 ps      -8,600.86 ps    not given   +14.99 ps       not given
stage estimate, both constraint sets   -124.7 ps       -8,600.9 ps     300         +14.99 ps       0
top-15, stage estimate                 -128.8 ps       -6,903.3 ps     288         +14.8 ps        0
=====================================  ==============  ==============  ==========  ==============  ==========

Setup at FF reads +137.6 ps (top-15 +116.1 ps) and hold at SS +15.1 ps, as
before. One endpoint lies under the 15 ps hold margin of the repair, the
frame-store path ``u_frame_store.demap_rdata[121]`` to
``u_demapper.queue_word[120]`` at +14.99 ps at FF. The reading matches the
stage's own report to 0.01 ps. The global route left no overflow on any
layer.

The stage log confirms the repair's figures. It found 155 setup endpoints,
started at -102.6 ps on ``u_engine3/ld_addr[0]`` and ended at -97.8 ps on
``u_engine2/ld_addr[0]`` with 115 endpoints still failing::

   [INFO RSZ-0094] Found 155 endpoints with setup violations.
       final |       6 |     329 |       23 |     21 |    20 |    +0.0% |  -97.831 |   -15312.7 |    -3443.0 |    115 | u_engine2/ld_addr[0]

The stage's final report then reads -124.7 ps after the incremental routes
that follow the repair. That step of 26.8 ps is the same as top-15's
(27.0 ps), and it was not traced.

Setup by cause
--------------

Of the 300 failing endpoints, 298 are load-link outputs into the engines'
``ld_`` pins and two are the core reset into ``u_engine3/rst_n``
(-17.3 ps, 263 um) and ``u_engine0/rst_n`` (-11.4 ps, 399 um). Of the
298, 295 start on a read-select flop of a set, as 283 of 286 did in top-15.
The six worst:

=====================  ================================================  ==========  ==========
end                    start                                             release     top-15
=====================  ================================================  ==========  ==========
``u_engine2``          ``u_load_east.g_engine[0].read_select[3]``        -124.7 ps   -128.8 ps
``ld_addr[0]``
``ld_addr[6]``         same                                              -121.2 ps   -126.3 ps
``ld_addr[2]``         same                                              -120.6 ps   -125.5 ps
``ld_addr[1]``         same                                              -119.6 ps   -124.3 ps
``u_engine3``          ``u_load_east.g_engine[1].read_select[2]``        -119.6 ps   -122.9 ps
``ld_addr[0]``
``u_engine2``          ``u_load_east.g_engine[0].read_select[3]``        -117.4 ps   -122.6 ps
``ld_addr[3]``
=====================  ================================================  ==========  ==========

Each path is about 43 um long. The data part of the worst path into
engine 2 takes 139.4 ps and that into engine 3 151.9 ps. The load link per
engine, with the count of failing ``ld_`` endpoints:

======  ============  =================  =================  ===============  ==============  =================
engine  ``ld_valid``  worst ``ld_data``  worst ``ld_addr``  ``ld_ready`` in  worst ``cfg_``  failing (top-15)
======  ============  =================  =================  ===============  ==============  =================
0       +72.4 ps      -20.2 ps           -24.1 ps           +197.5 ps        +98.6 ps        38 (37)
1       +158.0 ps     -26.2 ps           +8.1 ps            +140.1 ps        +187.4 ps       24 (15)
2       +81.1 ps      -25.2 ps           -124.7 ps          +223.0 ps        +319.0 ps       105 (101)
3       -23.1 ps      -98.7 ps           -119.6 ps          +8.8 ps          +240.3 ps       131 (133)
======  ============  =================  =================  ===============  ==============  =================

The worst path of every other cause:

=================  =========  =========  ==========================================================  ========
cause              release    top-15     path in the release run                                     distance
=================  =========  =========  ==========================================================  ========
scan ports         +9.1 ps    +0.3 ps    ``u_demapper.soft_rows[11][95]`` to ``scan_out[17]``        445.6 um
frame store        +11.2 ps   +11.3 ps   ``u_frame_store.demap_rdata[3]`` to                         164.2 um
                                         ``u_demapper.soft_rows[2][1]``
port registers     +23.7 ps   +23.4 ps   ``bit_ready`` to the clock gate ``_61421_`` (ENA)           1.2 um
engine outputs     +8.8 ps    +7.8 ps    ``u_engine3/ld_ready`` to                                   6.5 um
                                         ``u_load_east.g_engine[1].count[2]``
configuration      +98.6 ps   +98.6 ps   ``u_config_link.g_engine[0].valid`` to                      5.1 um
link                                     ``u_engine0/cfg_valid``
other              +3.8 ps    +1.8 ps    ``u_bit_port.u_fifo.count[0]`` to                           18.1 um
                                         ``u_bit_port.u_fifo.write_pointer[1]``
=================  =========  =========  ==========================================================  ========

Cause: the sets are still clocked late
--------------------------------------

The cause is the one that top15-grt found. The engine-side link registers
clock late on branches that cross an engine, and the engines clock slightly
early. The clock offsets of the sets (sign-off's measure, midpoint of early
and late arrival, at SS against a core_clk mean of 676.1 ps) repeat
top-15's to 0.4 ps:

======================================  ============  ============  ============  ============
registers fixed at the engine           engine 0      engine 1      engine 2      engine 3
======================================  ============  ============  ============  ============
load-link set (554 registers)           +38 to +81    -26 to +10    +47 to +201   +122 to +178
configuration copy (16 registers)       +206          +5 to +161    -48 to +3     +68
decision link (73 registers)            +54 to +206   +3 to +161    -48 to +1     -13 to +70
======================================  ============  ============  ============  ============

The select flop of engine 2's set clocks at 935.7 ps (late, SS) through the
same branch as in top-15. The clock leaves the level-4 buffer
``clkbuf_4_11_0_clk_regs`` at 595.9 ps and passes the leaf
``clkbuf_leaf_16_clk_regs`` and seven ``wire`` and ``max_length`` buffers
on its way around the engine. Engine 2 captures at its ``clk`` pin at
222.5 ps and engine 3 at 214.2 ps (early, SS), against 221.5 ps and
214.1 ps in top-15. The scan chain change of 9f6185b does not touch these
branches. Of the 4.1 ps that the worst path gains on top-15, 1.0 ps comes
from engine 2's later capture and the rest from the data part.

Scan chain heads and scan ports
-------------------------------

The tree's repair left -213.0 ps on the SI of chain 16's new head,
``u_frame_store.g_memory[0].write_word[159]``, 425 um from
``scan_in[16]``. After global route the same path meets setup with
+111.7 ps. The two readings of the path in the stage's constraints:

=========================================  ==========================  ==========================
step (SS unless named)                     tree database,              global-route database,
                                           placement estimate          stage estimate
=========================================  ==========================  ==========================
reference clock, late arrival              721.1 ps                    721.1 ps
input delay                                300.0 ps                    300.0 ps
port to SI                                 585.9 ps, no buffer         362.8 ps, 8 BUFx6f
slew at SI                                 1,379 ps                    33 ps
head clock, early arrival                  631.5 ps                    631.5 ps
library setup time                         119.6 ps                    17.9 ps
setup slack                                -213.0 ps                   +111.7 ps
hold slack at FF                           +359.9 ps                   +145.1 ps
=========================================  ==========================  ==========================

The miss at the tree was the wire. The scan reorder in the tree stage
connected ``scan_in[16]`` to the new head across 425 um, and nothing in
that stage buffered the net, so the port drove 74 fF alone. The slew also
raised the flop's setup time from 17.9 ps to 119.6 ps. The slew repair after global route placed
eight ``wire`` buffers (``wire20940`` to ``wire20947``) along the net, which
takes the path to +111.7 ps. The clock is the same in both readings. The
reference pin ``u_frame_store.g_memory[1].write_word[80]`` launches 89.6 ps
after the head captures, and this costs the path 89.6 ps at both stages.
No hold buffer lies on the path. The head clocks 2.2 ps after the mean in
sign-off's measure at SS.

Chain 17 starts on ``u_sample_port.beat_data[5]``, 172.7 um from its pin
and 0.1 ps before the mean (21.0 ps after it at FF). Its SI has +190.5 ps
of setup and +23.9 ps of hold at FF, the hold held by three buffers from
the tree's repair. The worst setup and hold of every scan port:

================================  ==========  ======================  ======================  ===============================
ports                             distance    worst setup (SS)        worst hold (FF)         top-15
================================  ==========  ======================  ======================  ===============================
``scan_in[0]`` to ``[15]``        181 um      +20.7 ps (``[15]``)     +38.5 ps (``[1]``)      not read
``scan_out[0]`` to ``[15]``       181 um      +187.6 ps (``[7]``)     +138.0 ps (``[8]``)     not read
``scan_in[16]``                   425.0 um    +111.7 ps               +145.1 ps               +0.3 ps, +250.9 ps (705 um)
``scan_out[16]``                  419.8 um    +228.5 ps               +173.4 ps               +230.9 ps
``scan_in[17]``                   172.7 um    +190.5 ps               +23.9 ps                +164.1 ps, +20.5 ps (105 um)
``scan_out[17]``                  445.6 um    +9.1 ps                 +335.4 ps               +17.7 ps
``scan_in[18]`` (fabric_clk)      444.4 um    +1,668.3 ps             +222.7 ps               not read
``scan_out[18]`` (fabric_clk)     481.2 um    +1,607.0 ps             +289.2 ps               not read
================================  ==========  ======================  ======================  ===============================

Ports 0 to 15 connect to the engines' own chains. Every scan port is timed
and none fails. The tightest is ``scan_out[17]``, whose last flop
``u_demapper.soft_rows[11][95]`` drives 445.6 um through three ``wire``
buffers, with 143.0 ps on one wire segment.

Port registers
--------------

Sign-off's reading counts 76 port registers on core_clk, the 72 functional
ones and the first and last flop of chains 16 and 17. All 72 functional
ones are fixed.

=======  ==========  ============================================  ===================  ====================================
corner   mean        worst                                         scan ends            top-15 worst
=======  ==========  ============================================  ===================  ====================================
SS       676.1 ps    +22.5 ps, ``u_sample_port.pin_data[24]``      -0.1 to +2.2 ps      +77.5 ps, chain 17 head ``beat[44]``
FF       406.5 ps    +31.2 ps, ``u_sample_port.pin_data[24]``      -10.9 to +21.0 ps    +66.3 ps, chain 17 head ``beat[44]``
=======  ==========  ============================================  ===================  ====================================

Every port register now lies inside the 45.45 ps that the tree holds them
to, scan ends included. The earliest are bit-port ``pin_word`` bits at
-20.2 ps (SS). The figures equal the tree's (22.6 ps and 31.3 ps in its
log), because the clock nets take the placement estimate at both stages.

None of the fixed port registers' paths fails at SS or FF. The worst of
each kind:

=============================  =========  =========  ==============================================================  ========
check and side                 slack      top-15     path                                                            distance
=============================  =========  =========  ==============================================================  ========
setup, inside                  +25.7 ps   +25.9 ps   ``u_bit_port.frame_sent`` to                                    261.6 um
                                                     ``u_control.u_core_counters.frames_out[14]``
setup, from a port             +78.1 ps   +77.0 ps   ``bit_ready`` to ``u_bit_port.loaded``                          2.0 um
setup, reset                   +116.2 ps  +130.8 ps  ``u_control.u_core_reset_sync.q`` to ``pin_sof``                485.4 um
hold, inside                   +15.4 ps   +15.4 ps   ``u_sample_port.pin_data[22]`` to ``beat_data[22]``             7.5 um
hold, from a port              +22.5 ps   +22.6 ps   ``smp_data[13]`` to ``u_sample_port.pin_data[13]``              3.9 um
=============================  =========  =========  ==============================================================  ========

Hold after global route by class
--------------------------------

The repair after global route found 354 endpoints with hold violations
(worst -23.6 ps at ``u_config_link.g_engine[0].data[2]``, as in top-15) and
inserted 370 hold buffers. The instance names agree: 370 ``hold``
instances are in the global-route database and not in the tree's, and none
of the tree's went away. The tree's database holds 2,910 ``hold`` instances
against the 2,913 that its repair reported. The three were not traced, and
top-15 showed the same gap. Each chain of hold buffers was sorted by the
worst hold path through its first buffer, with the stage's constraints, in
the order of top15-grt.

====================  ======================  ===================  ===================  ======================
class                 buffers added at GRT    their endpoints      all hold buffers     top-15 (added, all)
====================  ======================  ===================  ===================  ======================
scan inputs (SI)      191                     191                  520                  191, 523
frame store           67                      66                   290                  68, 291
engine pins           0                       0                    1,461                0, 1,461
load link             2                       2                    49                   2, 49
configuration link    33                      14                   60                   30, 57
ports                 2                       2                    341                  2, 341
other                 75                      74                   559                  76, 560
total                 370                     349                  3,280                369, 3,282
====================  ======================  ===================  ===================  ======================

The hold picture repeats top-15's. The engine-pin buffers all come from the
tree, 1,430 on ``dec_rd_data`` and 31 on ``dec_valid``. The scan hops
added at global route lie in the demapper (57), the load-link sets (53),
the frame store (30), the slicer (28) and the control block (13). The 33
configuration-link buffers go into the late copies at engines 0 (22) and
1 (11). Of the other 75, the slicer's ``upper_row`` to ``emit_upper`` takes
45 and ``level1_row`` to ``emit_level1`` 11. The 349 endpoints against 354
come from sorting by the worst path through each chain.

How to repeat it
----------------

The readings run in the ORFS ``run`` target with the top's back-end
configuration of e45fdf1 and the release run's engine tree views as
``ENGINE_VIEWS``, on copies of ``5_1_grt.odb``, ``5_1_grt.sdc``,
``4_cts.odb`` and ``4_cts.sdc`` in the results folder. Each session ran on
one thread, two sessions at a time. ``runs/top15-grt.tcl`` takes
``READ_CONSTRAINTS`` (``stage`` or ``func``), ``READ_OUT`` and
``READ_TREE_NAMES`` as in top15-grt, and a whole reading took 20 min.
``runs/releasegrt-scan.tcl`` takes ``READ_DATABASE`` (``grt`` or ``cts``)
and ``READ_OUT``, writes every scan port's worst setup and hold and the two
chain heads in full, and took 2 min.

Not checked
-----------

* No detailed route, extraction, ECO or sign-off. Every figure is an
  estimate, and Y4 is still open for the top. The line for the
  global-route estimate on the clock nets, which top15-grt gave, was not
  read again.
* The 26.8 ps between the repair's final setup and the stage's report, and
  the three tree hold buffers missing by name, were not traced.
* The tree stage leaves the new ``scan_in[16]`` net unbuffered, so the
  tree's repair works against a -213 ps miss that the next stage's slew
  repair removes. Whether the tree's repair spent moves on it was not read.
* The load-link miss of -124.7 ps stands. The change of linkclock-01 was
  not tried on this database.
