Link registers clocked with their engines
=========================================

The registers that the placement fixes beside each engine's ``cfg_``,
``dec_`` and ``ld_`` pins were ordinary sinks of the top's tree. Their
leaves hung on branches that run from the south channel straight over an
engine to the north channel, where no buffer can stand, and then through
the long-wire buffers added after the tree. In top-15 the load-link sets
clocked up to 201 ps after the core_clk mean while the engines clocked up
to 31 ps before it, and setup into ``ld_addr`` failed by up to 128.8 ps
after global route (top15-grt).

The top's tree now gives each side of each engine a feed of its own
(``btc_feed_link_sets`` in ``flow/scripts/top_link_clock.tcl``, called
from ``flow/scripts/top_cts.tcl`` after the engines' clock pins are driven
and before the port registers are balanced). The registers are found by the
placement's own walk from the engine pins. Their clock gates and the flops
without a gate leave their leaves and get two new drivers, one for the
gates and one for the flops. Both hang on a feed that starts on the net into
the engine's last clock driver and runs around the macros, through the
channel beside the engine, with a BUFx12f every 60 um at most. A chain of
BUFx2 delay buffers in front of each driver brings its flops to the
engine's clock, which is the late arrival at the engine's ``clk`` pin plus
the engine's latency in its views, as the tree lines the engines up.
``btc_trim_link_sets`` adds delay where legalizing or the later steps left
a driver more than 10 ps early.

The feed was chosen at the engine rather than in the port-register
balancing. The feed trial of top15-grt fed the same leaves through the
tree's own path, which still crosses the engine, and found no tap below the
root delay chain early enough. A feed from the engine's own clock shares
the clock path with the engine up to its last driver, so the paths into and
out of the engine keep their common clock, and the 350 um way round the
engine costs nothing, because the engine's latency of about 400 ps has to
be added anyway.

How it was judged
-----------------

No tree stage, global route or detailed route was run. A copy of top-15's
tree database (``4_cts.odb``, commit 362ba7e) was read in one OpenROAD
session on 3 threads with ``runs/linkclock-01.tcl``, with the constraints
that the tree stage reads (scan_en free), the engine's tree views and the
placement estimate of the tree stage. The session measured the database,
then ran the new step and the tree's later clock steps of commit e5c158d on it
(port register balancing and feeds, clock slew repair, the scan chain ends,
each followed by detailed placement and the placement estimate), read the
constraints again for the new mean, and measured it again. The scan
reorder and the tree's setup and hold repair were not run again, so the
database after the change still holds the 2,916 hold buffers that the
repair placed for the old clocks, and no new hold violation is repaired.
Port skew uses sign-off's mean and counts the 76 port registers with the
scan chain ends. The session runs in the ORFS ``run`` target with the
back-end configuration of e5c158d and takes about 20 min. ``READ_PARTS``
set to ``before`` adds the reading before the change, and ``READ_WRITE``
names a database to write after it.

The route around the macros has its own cases
(``tests/link_clock/run_selftests.sh``, 5 passed and 0 failed). They
include a floorplan with no free lane, which must stop the feed, and a
path over an engine, which the cases' own checker must reject.

Two earlier tries of the same session stopped. The first called the
feed's delay procedure once a group, with an estimate after every insertion,
and did not end in 25 min; the drivers now take their buffers together
between estimates. The second stopped in the scan chain ends because the
session had not sourced ``flow/scripts/scan_reorder.tcl``. EST-0104 did not
occur, because every change is followed by the placement estimate before
the next buffer is inserted. The global-route database of top15-grt was
not tried again.

Lines from the session::

   Link registers u_engine2 north: 554, 4 gates with 544 flops (0 of another group) and 10 flops of their own, 0 behind gates that stay, 6 feed buffers over 354 um, 71.5 to 225.8 ps from the engine clock, now -7.3 to 7.9 ps from 662.3 ps
   Link registers u_engine3 north: 554, 4 gates with 544 flops (0 of another group) and 10 flops of their own, 0 behind gates that stay, 6 feed buffers over 353 um, 153.9 to 209.6 ps from the engine clock, now -7.0 to 6.2 ps from 652.4 ps
   Link clock cells: 290 placed, legalized up to 2.6 um away, 0 over a macro
   Link register delay buffers added: 0, late: clkbuf_link_4 12.0 ps, clkbuf_link_11 14.6 ps, clkbuf_link_13 31.1 ps, clkbuf_link_24 11.1 ps, clkbuf_link_35 12.7 ps
   Port registers on clkbuf_leaf_3_clk_regs, clkbuf_leaf_5_clk_regs, clkbuf_leaf_4_clk_regs, clkbuf_leaf_2_clk_regs: 31 from 37.9 to 39.3 ps, fed from clknet_1_0_1_clk_regs with 1 delay buffers, now 2.5 to 3.1 ps from the mean

The 290 cells are 28 feed buffers, 16 drivers and 246 delay buffers. The
walk found 554 load-link, 16 configuration and 73 decision-link registers
at each engine, the counts of top15-grt, and no moved gate carried a flop
of another group.

Clock offsets
-------------

Offsets are the midpoint arrival against the core_clk mean at SS, in ps.
The engine clock is the engine pin's late arrival plus its latency.

==========  ==================  ==================  ==================  ==================
engine      load-link set       configuration copy  decision link       engine clock
==========  ==================  ==================  ==================  ==================
0 before    +38.0 to +81.3      +205.7 to +206.3    +53.9 to +206.2     -27.0
0 after     -6.5 to +15.1       +11.7 to +12.5      +7.7 to +12.7       +0.4
1 before    -26.4 to +10.4      +5.0 to +160.7      +2.6 to +160.7      -12.3
1 after     +13.8 to +25.5      +22.4 to +23.3      +23.2 to +47.1      +15.5
2 before    +46.9 to +201.3     -48.1 to +2.3       -48.1 to +0.9       -24.5
2 after     +1.0 to +15.5       +10.6 to +11.6      +11.4 to +15.3      +3.6
3 before    +122.1 to +177.8    +67.9 to +68.2      -13.6 to +70.0      -31.8
3 after     -6.9 to +1.5        +1.5 to +2.2        +2.2 to +6.3        -6.9
==========  ==================  ==================  ==================  ==================

Moving 2,572 registers earlier moved the mean from 676.1 to
659.3 ps at SS (406.5 to 395.1 ps at FF), so the engines now clock within
16 ps of it. At FF the sets lie between -4.2 and +26.6 ps of the mean,
against -22.3 to +163.2 ps before. Five of the 16 drivers came out of
legalizing 11 to 31 ps late against their engine clock, and the trim only
adds delay. The worst is engine 1's decision link, up to 31.6 ps after its
engine and 47.1 ps after the mean, 1.7 ps outside the 45.45 ps that port
registers are held to.

Timing
------

Setup at SS and hold at FF, with the placement estimate. The figures after
the change hold the old repair's hold buffers and no repair of the new
clocks.

======================================  ======================  ======================
paths                                   before                  after
======================================  ======================  ======================
setup WNS / TNS (ps)                    -127.3 / -2,989.0       -166.7 / -1,021.5
setup endpoints below 0                 175                     23
hold WNS (ps), endpoints below 0        +6.2, 0                 -161.4, 35
into ``ld_`` inputs, setup              -127.3 (171)            +14.8 (0)
into ``ld_`` inputs, hold               +73.4                   +53.2
from ``ld_ready``, setup                -7.3 (1)                -166.7 (7)
from ``ld_ready``, hold                 +31.8                   +55.4
into ``cfg_`` inputs, setup             +66.2                   +213.6
into ``cfg_`` inputs, hold              +37.7                   +33.2
into ``dec_`` inputs, setup             -2.9 (1)                +196.9
into ``dec_`` inputs, hold              +89.1                   +58.2
from ``dec_`` outputs, setup            +343.5                  +180.7
from ``dec_`` outputs, hold             +30.7                   +48.9
link clock gate enables, setup          +42.2                   -51.2
link clock gate enables, hold           +85.6                   +71.4
port skew SS, sign-off's reading        77.5 (``beat[44]``)     19.4 (``frame_sent``)
port skew FF, sign-off's reading        66.3 (``beat[44]``)     20.8 (``frame_sent``)
======================================  ======================  ======================

Figures in parentheses are endpoints below 0. Every path into the engines'
``ld_`` inputs now passes. The worst setup after the change,
``u_engine3/ld_ready`` into ``u_load_east.g_engine[1].count[2]``
(-166.7 ps), runs through 14 hold buffers of the tree's repair that take
377 ps. They were placed while that register clocked about 125 ps late and
are not needed with the new clock, but whether the repair of a new tree
leaves them out was not run. The next failures are new and real at this
estimate: ``u_demapper.ld_level`` into engine 2's set (-44.6 ps) and into
its clock gate enable (-51.2 ps), the core reset synchronizer into engine
0's decision link (-44.4 ps), and ``read_delay`` into engine 0's
decision-link gate (-42.6 ps). These paths from the centre had been
carried by the late capture clock. ``scan_in[16]`` into the chain head
that the current scan chain step moved to ``u_slicer.decision_words``
reads -100.6 ps and does not come from this change.

The hold failures at FF are scan shift hops between the moved registers
and the write select and count flops that stay on the tree (-161.4 ps from
``valid`` into ``write_select[3]`` SI), the new head of chain 17
(-54.1 ps), and the sample port's pin registers (-16.4 ps). The tree's
repair of a full stage would take them up, and its buffer count is not
known.

Not checked
-----------

* No tree stage, global route, detailed route or sign-off ran with the
  change. The scan reorder and the setup and hold repair were not run
  after it, so the setup and hold figures after the change are not those
  of a stage.
* Whether the paths from the centre into the sets (``ld_level``, the core
  reset, the gate enables) close with the repair, or need the sets earlier
  than their engine, was not tried.
* The trim only adds delay, so a driver left late by legalizing stays late
  (five drivers, 11 to 31 ps).
* The engine clock is taken with the views' mean latency. The latency of
  the engine registers behind each pin was not read.
* The 246 delay buffers add clock power that was not estimated.
* The change is commit e5c158d. It changes a stage input of the top's
  tree, so it joins the flow only after the release is tagged, and the
  release run (release-01) builds the tree without it. The commit never
  reached main and was lost with the machine on 25 December (release-01),
  so the repository does not hold it. ``runs/linkclock-01.tcl``, the
  script that this record ran on the tree database, stays.
