Top-15 after global route: late load-link selects, pinned port registers, hold by class
=======================================================================================

The deciding build top-15 built the top from commit 362ba7e through its
global route and was then stopped (build-15). This record reads that global
route. Its database was timed in single OpenROAD sessions against the
engine's early views from its tree database, with the stage's own estimate:
the global-route estimate followed by the placement estimate of every clock
net (``flow/scripts/clock_estimate.tcl`` with the values of
``flow/scripts/top_clock_rc.tcl``). No detailed route, ECO or sign-off was
run, and no flow file was changed.

The database was read twice. The first reading takes the constraints that
the stage wrote, with ``scan_en`` free and the port budgets on the reference
pin that the tree chose. The second reads the committed functional
constraints as sign-off does in its functional mode, with ``scan_en`` held
at 0 and the reference pin chosen anew on this database. Both readings give
the same figures to 0.1 ps wherever both were read, so the tables below give
one value. The only difference is that three hold chains of the tree on
``scan_en`` are untimed in the functional reading. The pinned port
registers, the clock offsets and the port-register skew were read in the
functional reading only. Every figure comes from ``runs/top15-grt.tcl``,
except the line for the global-route estimate alone and the feed trial,
which are described where they appear.

Setup and hold
--------------

=====================================  ==============  ==============  ==========  ==============  ==========
reading                                setup WNS (SS)  setup TNS (SS)  failing     hold WNS (FF)   failing
=====================================  ==============  ==============  ==========  ==============  ==========
stage report ``5_global_route.rpt``    -128.60 ps      -6,897.0 ps     not given   +14.78 ps       not given
stage estimate, both constraint sets   -128.8 ps       -6,903.3 ps     288         +14.8 ps        0
global-route estimate on clock nets    -347.8 ps       -36,361.3 ps    419         -239.8 ps       1,337
=====================================  ==============  ==============  ==========  ==============  ==========

Setup at FF reads +116.1 ps and hold at SS +15.1 ps. One endpoint lies
under the 15 ps hold margin of the global-route repair, a frame-store
register at +14.8 ps at FF. The last line times the same database and
constraints with the global-route estimate on every net, clock nets
included, as the stage did before estimate-01. The two estimates differ by
219 ps of setup and 255 ps of hold. This is Y4, and which estimate is
closer waits for extraction of the routed top.

The global route left no overflow. Its repair found 150 setup endpoints
and ended at -101.6 ps, and the stage's final report reads -128.6 ps after
the incremental routes that followed. That 27 ps step was not traced.

Setup by cause
--------------

Of the 288 failing endpoints, 286 are load-link outputs into the engines'
``ld_`` pins and two are the core reset into ``u_engine0/rst_n`` (-14.8 ps)
and ``u_engine3/rst_n`` (-15.3 ps), 399 um and 263 um long. Of
the 286, 283 start on a read-select flop of a set. The ten worst, all at
engines 2 and 3:

=========  ==============================================  ==================  ========  ============  ====================================
slack      start                                           end                 distance  launch clock  largest steps
=========  ==============================================  ==================  ========  ============  ====================================
-128.8 ps  ``u_load_east.g_engine[0].read_select[3]``      ``u_engine2``       43.3 um   935.7 ps      AO221x1 36.4, INVx5 16.6
                                                           ``ld_addr[0]``
-126.3 ps  same                                            ``ld_addr[6]``      43.6 um   935.7 ps      AO221x1 34.0, BUFx6f 24.8
-125.5 ps  same                                            ``ld_addr[2]``      44.0 um   935.7 ps      AO221x1 33.7, BUFx6f 24.8
-124.3 ps  same                                            ``ld_addr[1]``      44.1 um   935.7 ps      AO221x1 32.1, BUFx6f 24.8
-122.9 ps  ``u_load_east.g_engine[1].read_select[2]``      ``u_engine3``       43.4 um   909.7 ps      AO221x1 41.3, INVx4 19.1
                                                           ``ld_addr[0]``
-122.6 ps  ``u_load_east.g_engine[0].read_select[3]``      ``u_engine2``       43.9 um   935.7 ps      AO221x1 34.3, BUFx6f 24.8
                                                           ``ld_addr[3]``
-115.4 ps  ``u_load_east.g_engine[1].read_select[2]``      ``u_engine3``       44.1 um   909.7 ps      AO221x1 32.8, BUFx6f 26.2
                                                           ``ld_addr[1]``
-115.2 ps  same                                            ``ld_addr[6]``      43.7 um   909.7 ps      AO221x1 32.4, BUFx6f 26.2
-114.7 ps  same                                            ``ld_addr[2]``      44.0 um   909.7 ps      AO221x1 32.7, BUFx6f 26.2
-113.8 ps  same                                            ``ld_addr[3]``      43.9 um   909.7 ps      AO221x1 34.6, BUFx6f 26.2
=========  ==============================================  ==================  ========  ============  ====================================

The launch clock is the late arrival at the select flop at SS. The engine
captures at its ``clk`` pin, which the clock reaches at 221.5 ps (engine 2)
and 214.1 ps (engine 3), early arrival at SS, and the views' setup time at
``ld_addr[0]`` (154.1 ps) holds the engine's own latency. The data part of
each path is under 150 ps. The worst path of every other cause:

=================  =========  =====================================================  ========  =====================================
cause              slack      path                                                   distance  note
=================  =========  =====================================================  ========  =====================================
scan ports         +0.3 ps    ``scan_in[16]`` to ``u_bit_port.u_fifo.store[0][22]``  705.1 um  99.8 ps on the last wire into SI
                              (SI)
frame store        +11.3 ps   ``u_frame_store.demap_rdata[3]`` to                    164.2 um  capture 89.7 ps before launch
                              ``u_demapper.soft_rows[2][1]``
port registers     +23.4 ps   ``bit_ready`` to the clock gate ``_61421_`` (ENA)      1.2 um    hold buffers on the path
engine outputs     +7.8 ps    ``u_engine3/ld_ready`` to                              6.5 um    XOR2 67.0, NOR2 63.0
                              ``u_load_east.g_engine[1].count[2]``
configuration      +98.6 ps   ``u_config_link.g_engine[0].valid`` to                 5.1 um    INVx1 31.0
link                          ``u_engine0/cfg_valid``
other              +1.8 ps    ``u_demapper.level1_row[22]`` to                       146.2 um  two hold buffers take 118.7 ps
                              ``u_demapper.soft_rows[2][89]``
=================  =========  =====================================================  ========  =====================================

No path from another engine output (``dec_`` and the rest) is among the
2,000 worst endpoints.

The load-link paths per engine:

======  ============  =================  =================  ===============  ==============  ========
engine  ``ld_valid``  worst ``ld_data``  worst ``ld_addr``  ``ld_ready`` in  worst ``cfg_``  failing
======  ============  =================  =================  ===============  ==============  ========
0       +72.4 ps      -20.5 ps           -22.1 ps           +197.5 ps        +98.6 ps        37
1       +157.9 ps     -21.7 ps           +6.0 ps            +138.6 ps        +187.3 ps       15
2       +79.7 ps      -21.9 ps           -128.8 ps          +220.7 ps        +319.6 ps       101
3       -21.9 ps      -70.0 ps           -122.9 ps          +7.8 ps          +240.3 ps       133
======  ============  =================  =================  ===============  ==============  ========

Cause: the sets are clocked late
--------------------------------

Every failing load-link path starts on a register of a set that clocks well
after the top's mean, while the engines clock slightly before it. The
offsets below (ps) are sign-off's measure, the midpoint of early and late
arrival, at SS against a core_clk mean of 676.1 ps:

======================================  ============  ============  ============  ============
registers fixed at the engine           engine 0      engine 1      engine 2      engine 3
======================================  ============  ============  ============  ============
load-link set (554 registers)           +38 to +81    -26 to +10    +47 to +201   +122 to +178
configuration copy (16 registers)       +206          +5 to +161    -48 to +2     +68
decision link (73 registers)            +54 to +206   +3 to +161    -48 to +1     -13 to +70
engine ``clk`` pin, late arrival        250.7 ps      265.4 ps      253.6 ps      245.9 ps
======================================  ============  ============  ============  ============

The tree lined each engine's ``clk`` pin up to 277.3 ps, the mean less the
engine's latency in its views. The pins now arrive 12 to 31 ps earlier,
because the last delay buffer of each engine's chain is upsized to
BUFx12f after the chain meets its target, as the back-end configuration
already notes for the frame store. The engines therefore capture up to
31 ps early, and the sets launch up to 201 ps late.

The select flop of engine 2's set shows why it is late. Its clock leaves
the tree's level-4 buffer ``clkbuf_4_11_0_clk_regs`` at 595.9 ps, south of
engine 2 at (491, 68) um, runs to (569, 11) um, then 188 um north over
the engine, where no buffer can stand, to (569, 199) um, on to its leaf
buffer ``clkbuf_leaf_16_clk_regs`` at (666, 200) um, and back west to the
flop. It passes seven buffers named ``wire`` and ``max_length``, which
buffer long wires after the tree was built, and arrives at 935.7 ps, 340 ps
after the level-4 buffer and 201 ps after the mean in sign-off's measure.
The tree
balances the port registers again after such buffering, but the sets at the
engines are ordinary sinks to it, so a leaf that serves them across an
engine stays late. The configuration copy and the decision-link registers
at engine 0 share such a leaf at +206 ps. At placement, with ideal clocks,
the same paths had at least +201.6 ps (loadplace-01).

A trial fed the late engine-side leaves from higher up the tree in a session
on this database, with ``btc_feed_port_registers`` given those registers in
place of the port registers (``runs/top15-grt-feed.tcl``). It found 217 late
leaves in 8 clusters. The first cluster's leaves hang on different nets and
were left alone. The second, 8 registers on ``clkbuf_leaf_141_clk_regs`` at
+160.6 ps, found no tap below the tree's top that clocks it before the mean
(+162.6 ps at the first tap, +59.3 ps at ``clknet_0_clk_regs``) and was fed
with 14 buffers from ``net17348``, just after the root delay chain, to
-2.8 ps. The third found a tap at ``clknet_1_1_2_clk_regs`` (-35.0 ps), and
the session then stopped with EST-0104 ("inconsistent parasitics state")
before any figure after the feeds. An earlier try of the same script had
stopped sooner, because a new session numbers the feeds from 1 and hit
``clkbuf_port_feed_22``, which the tree had kept. The script now numbers
after the tree's feeds.

The feed therefore reaches these sets only from the top of the tree, one
long chain per cluster, and no fix is committed. A fix must keep the branch
to such a leaf from crossing an engine, or balance the engine-side sets as a
group of their own (each set clocked with its engine), and it needs a new
tree to be judged.

Named paths
-----------

Chain 16 starts on ``u_bit_port.u_fifo.store[0][22]``, the stitch's choice,
705.1 um from ``scan_in[16]`` and 20.0 ps before the mean. Its setup is
+0.3 ps at SS (hold +250.9 ps at FF), so it just passes, where 5fd9778
alone left -116.5 ps in topdev-01. Chain 17 starts on
``u_load_west.g_engine[0].g_entry[2].beat[44]``, 104.6 um from its pin and
77.5 ps after the mean, with +164.1 ps of setup and +20.5 ps of hold. Both
chains end near the mean, as 5fd9778 intends (``scan_out[16]`` at +0.5 ps,
setup +230.9 ps over 419.8 um, ``scan_out[17]`` at +0.7 ps, setup
+17.7 ps over 445.6 um). Commit 9f6185b would move both heads, the first
for its distance and the second for its offset. That was not tried on this
database.

The -647.0 ps that ``4_cts_final.rpt`` lists from ``smp_data[22]`` into
``u_sample_port.pin_data[22]`` is a hold path, and an artifact of that
report. ORFS writes the report right after the tree is built and before
the top's tree script sets ``clock_tree_built`` and reads the constraints
again. At that moment the input delay still has no reference pin (as in
``3_place.sdc``), so the data leaves the port at 0 ps while the capture
clock arrives 657 ps later. The report's worst setup of -446.7 ps at
``scan_out[17]`` is the same artifact. In sign-off's functional reading
the input delay counts from the reference pin
``u_frame_store.g_memory[1].write_word[80]$_DFF_P_/CLK``, and the path
reads:

=============  ========  ===========  ================================
check          corner    slack        path
=============  ========  ===========  ================================
setup          SS        +190.4 ps    5.0 um, seven hold buffers
hold           SS        +121.7 ps
hold           FF        +37.2 ps     reference at 377.1 ps, capture at 434.8 ps
=============  ========  ===========  ================================

The hold at FF is real and is met by seven hold buffers from the tree's
repair. The sample pin registers clock 22 ps (SS) to 31 ps (FF) after the
mean, and the minimum input delay is 0.

Port registers fixed at their pins
----------------------------------

All 72 functional port registers of core_clk are fixed, and none of their
paths fails at SS or FF. The worst of each kind:

=============================  =========  =============================================================  ========
check and side                 slack      path                                                           distance
=============================  =========  =============================================================  ========
setup, inside                  +25.9 ps   ``u_bit_port.frame_sent`` to                                   261.6 um
                                          ``u_control.u_core_counters.frames_out[14]``
setup, inside                  +27.0 ps   ``u_sample_port.pin_sof`` to ``u_sample_port.smp_ready``        5.1 um
setup, from a port             +77.0 ps   ``bit_ready`` to ``u_bit_port.loaded``                         2.0 um
setup, reset                   +130.8 ps  ``u_control.u_core_reset_sync.q`` to ``pin_sof``               485.4 um
hold, inside                   +15.4 ps   ``u_sample_port.pin_data[22]`` to ``beat_data[22]``            7.5 um
hold, from a port              +22.6 ps   ``smp_data[19]`` to ``u_sample_port.pin_data[19]``             4.2 um
=============================  =========  =============================================================  ========

The worst setup runs from the bit port's ``frame_sent`` flop, 2.6 ps after
the mean, to the frame counter 262 um away, which clocks 156 ps before it.
The paths inside the sample port take their delay in logic. The worst hold
paths are the sample port's pin registers, clocked about 30 ps late at FF,
into the beat registers beside them. The -114.6 ps and -83.1 ps of earlier
dev builds do not show on this database.

Hold after global route by class
--------------------------------

The repair after global route found 354 endpoints with hold violations
(worst -23.6 ps at ``u_config_link.g_engine[0].data[2]``) and inserted 369
hold buffers. The instance names agree: 369 ``hold`` instances are in the
global-route database and not in the tree's, and none of the tree's went
away. The tree's database holds 2,913 ``hold`` instances against 2,916
that its repair reported, and the three were not traced. Each chain of
hold buffers was sorted by the worst hold path through its first buffer,
with the stage's constraints: a scan input first, then a frame-store
register or macro, the load link, the configuration link, the other engine
pins, the ports with their registers, and the rest.

====================  ======================  ===================  ===================
class                 buffers added at GRT    their endpoints      all hold buffers
====================  ======================  ===================  ===================
scan inputs (SI)      191                     191                  523
frame store           68                      68                   291
engine pins           0                       0                    1,461
load link             2                       2                    49
configuration link    30                      14                   57
ports                 2                       2                    341
other                 76                      75                   560
total                 369                     352                  3,282
====================  ======================  ===================  ===================

Every engine-pin hold buffer in the database comes from the tree, 1,430 on
``dec_rd_data`` into the decision links and 31 on ``dec_valid``. The scan
hops added at global route are spread over the demapper (58), the slicer
(28), the load-link sets (52) and the control block (13). The 30
configuration-link buffers go into the copies at engines 0 (18) and 1 (12),
which clock late and so need more hold from the centre. Of the other 76,
the slicer's ``upper_row`` to ``emit_upper`` takes 45 and ``level1_row`` to
``emit_level1`` 11. The 352 endpoints against 354 come from sorting by the
worst path through each chain, which may end elsewhere than the endpoint the
repair fixed.

Port-register skew
------------------

Sign-off's reading counts 76 port registers on core_clk: the 72 functional
ones and the first and last flop of chains 16 and 17
(``btc_port_register_clock_pins`` with the scan ends counted).

=======  ==========  ========================================  ================================  ==================
corner   mean        worst                                     worst functional port register    scan ends
=======  ==========  ========================================  ================================  ==================
SS       676.1 ps    +77.5 ps, chain 17 head ``beat[44]``      +22.5 ps ``pin_data[24]``         -20.0 to +0.7 ps
FF       406.5 ps    +66.3 ps, chain 17 head ``beat[44]``      +31.2 ps ``pin_data[24]``         -15.2 to -9.3 ps
=======  ==========  ========================================  ================================  ==================

The figures are the tree's, because the clock nets take the placement
estimate at both stages. Only the head of chain 17 lies outside the 45.45 ps
that the tree holds the port registers to. The earliest port registers are
bit-port ``pin_word`` bits at -20.2 ps (SS).

How to repeat it
----------------

The reading runs in the ORFS ``run`` target with the top's back-end
configuration of 362ba7e, the engine's tree views as ``ENGINE_VIEWS`` and
2 threads, on a copy of ``5_1_grt.odb`` and ``5_1_grt.sdc`` in the results
folder. ``READ_CONSTRAINTS`` is ``stage`` or ``func``, ``READ_OUT`` names the
output folder, ``READ_TREE_NAMES`` a file with the instance names of
``4_cts.odb``, one a line, and ``READ_PARTS`` may name some of
``summary setup named fixed skew links hold``. A whole reading takes about
15 min, most of it in the hold chains. The line for the global-route
estimate alone came from a session that reads the stage's constraints and
runs ``estimate_parasitics -global_routing`` without the clock estimate,
which is not in the repository.
The feed trial runs the same way, without the ``READ_`` settings, and
changes only the database in the session's memory.

Not checked
-----------

* No detailed route, extraction, ECO or sign-off. Every figure is an
  estimate, and Y4 is still open for the top.
* The 27 ps between the repair's final setup and the stage's report, and
  the three tree hold buffers missing by name, were not traced.
* ``u_engine0/clk`` has 172.5 ps of slew at SS on a net of two pins driven
  by a BUFx24, as the tree's log reports. It was not looked into.
* Whether 9f6185b moves the two chain heads on this placement was not run.
* The feed trial stopped with EST-0104 after the third cluster's tap, and
  that was not traced. Its effect on setup, hold and the port registers was
  therefore not measured.
* The clusters of the feed trial were not traced back to their sets.
