Top tree and global route: scan chain ends, pinned port registers, hold by
class
================================================================================

A dev top was synthesized, floorplanned and placed from commit d83156f,
against the engine's placement, tree and early views of the first build of
the new schedule on the same commit. The tree and the global route then ran
twice from that one placement: with the scripts of d83156f (before) and with
commits 5fd9778 and 9f6185b (after). The first after run had 5fd9778 alone.
No detailed route, ECO or sign-off was run. Figures are at the slow corner,
with the placement estimate at the tree and the global-route estimate after
global route. Port registers are read with a walk like sign-off's, from
every timed input but ``scan_en`` and ``rst_n`` and to every output.

==================  ========  ============  =======  ===========
stage               run       time          threads  peak memory
==================  ========  ============  =======  ===========
top placement       both      23 min 41 s   4        1.7 GB
top tree            before    38 min 42 s   2        1.5 GB
top global route    before    36 min 33 s   2        2.9 GB
top tree            after     36 min 3 s    4        1.5 GB
top global route    after     36 min 29 s   4        2.9 GB
==================  ========  ============  =======  ===========

The before runs shared the machine with the first after run, two threads
each.

Port registers at the scan ports (Y5)
-------------------------------------

Sign-off counted 76 port registers on ``core_clk`` in top-14. The tree's
list holds 72 in this build and the walk finds 76. The other four are the
first and last flops of chains 16 and 17, because ``scan_in`` and
``scan_out`` of those chains carry the core clock's port budget in the
functional mode. That list leaves every scan port out, so nothing balanced
those four, and the scan reorder chooses each chain's last flop only after
the port registers have been balanced. Its walk ends on whatever leaf group
is left over. In this build it ended chain 16 on a decision link register at
engine 0 and chain 17 on a frame-store write enable, both on small leaves
well after the mean. On top-14 the late port register,
``u_frame_store.demap_rdata[233]``, is a frame-store read register behind a
clock gate, which fits the same pattern, but that database was not read. The
first flop of chain 16 is picked by the stitch at the start of placement,
before the port registers are fixed at their pins, and it was then fixed at
the bit port, 719 um from ``scan_in[16]``::

   scan_out[16] tail u_decision_link0.dec_release, leaf with 5 sinks, +188.4 ps from the core_clk mean
   scan_in[16] head u_bit_port.next_word[3], 719.1 um from the pin, +95.8 ps from the core_clk mean
   scan_out[17] tail u_frame_store.g_memory[1].we, leaf with 4 sinks, +90.4 ps from the core_clk mean

The tree now counts the flops at the scan ports as port registers once the
reorder has run, ends a chain whose last flop is out of the 25 ps band on the
nearest flop within 2.5 ps of the mean that sits inside a leaf group, and
does the same at the head when the first flop is out of the band or more
than 100 um from ``scan_in`` and the new one stands nearer the pin
(``btc_end_scan_chains`` in ``flow/scripts/top_port_clock.tcl``). The shared
list in ``flow/scripts/clock_tree_tune.tcl`` is unchanged, so the engine's
stages keep their stamps. The tree reports::

   Scan chain 16 ended on u_decision_link0.far_data[18], 2.3 ps from the mean, after u_decision_link0.dec_release at 188.4 ps, 31.9 um apart
   Scan chain 16 starts on u_decision_link0.far_data[46], 2.3 ps from the mean, 142.9 um from scan_in, before u_bit_port.next_word[3] at 95.8 ps and 719.1 um
   Scan chain 17 ended on u_demapper.soft_rows[2][116], 1.0 ps from the mean, after u_frame_store.g_memory[1].we at 90.4 ps, 3.7 um apart
   Port skew slow: 18.4 ps at u_sample_port.pin_data[18]/CLK, 76 port registers, mean 709.5 ps
   Port skew fast: 22.6 ps at u_sample_port.pin_data[18]/CLK, 76 port registers, mean 411.7 ps

5fd9778 alone moved only the last flop and fed the late first flop to the
mean through nine feed buffers. The first flop then lost the 96 ps of late
capture that had carried its 719 um path from ``scan_in[16]``, which read
-37.4 ps at the tree and -116.5 ps after global route, the worst setup of
that build. 9f6185b moves a flop near the pin to the head instead.

====================================  ===============  ===============  ===============
figure                                before           5fd9778 alone    after
====================================  ===============  ===============  ===============
port registers, sign-off's reading    76               76               76
worst port register, tree             +188.4 ps        +21.1 ps         +21.3 ps
worst port register, global route     +203.1 ps        +20.7 ps         +21.4 ps
``scan_in[16]`` setup, global route   +14.4 ps         -116.5 ps        +156.9 ps
``scan_out[16]`` setup, global route  +22.0 ps         not read         +245.8 ps
``scan_out[17]`` setup, global route  +9.0 ps          not read         +38.4 ps
setup WNS / TNS, tree (ps)            -141.4 / -7,038  -144.6 / -7,055  -141.4 / -7,027
setup WNS / TNS, global route (ps)    -78.2 / -575     -116.5 / -830    -94.5 / -724
global route overflow                 none             none             none
====================================  ===============  ===============  ===============

The worst port register after the change is a sample pin register at the
band's usual edge, 21 ps from the mean, and the four scan flops lie within
7.3 ps of it. Setup WNS after global route is on the same load-link
endpoint in both runs (``u_load_west.u_fifo.out_valid`` to
``u_engine0/ld_valid``, 336 um), which the change does not touch. It read
-78.2 ps before and -94.5 ps after, and TNS -575 against -724 ps. The
difference was not traced; it comes with a different hold repair, which
took 527 buffers after global route instead of 566.

Port registers fixed at their pins (Y3)
---------------------------------------

No setup path from or to the 72 port registers fixed beside their pins
fails in this build, at the tree or after global route, before or after the
change. The tightest ones:

==============  ============================  ================================  =========  ========
stage           pinned register               other end                         distance   setup
==============  ============================  ================================  =========  ========
tree            ``smp_ready`` (D)             ``beat_count[1]``                 4.6 um     +6.9 ps
tree            ``u_bit_port.loaded`` (Q)     ``u_fifo.out_data[13]``           9.6 um     +32.2 ps
tree            ``pin_sof`` (D)               ``u_core_reset_sync.q``           405.9 um   +62.9 ps
tree            ``frame_sent`` (Q)            ``u_core_counters.frames_out``    264.1 um   +100.4 ps
global route    ``smp_ready`` (D)             ``u_core_reset_sync.q``           401.8 um   +8.6 ps
global route    ``u_bit_port.loaded`` (Q)     ``u_fifo.out_data[13]``           9.6 um     +17.9 ps
global route    ``pin_sof`` (D)               ``u_core_reset_sync.q``           405.9 um   +56.4 ps
global route    ``frame_sent`` (Q)            ``u_core_counters.frames_out``    264.1 um   +58.8 ps
==============  ============================  ================================  =========  ========

Figures are of the before run. The after run gives the same figures at the
tree and +17.5, +22.9, +65.3 and +29.5 ps after global route. After global
route the worst path into a pinned register is the core reset: the
synchronizer's flop clocks 92 ps after the mean, and its net takes 561 ps
through eight buffers and an inverter over 402 um before the gate that folds
the reset into ``smp_ready``. The paths inside the port blocks are short and
take their delay in logic. The tree stage's WNS of -141.4 ps, and every path
under -40 ps, is on the load link (``ld_valid``, ``ld_addr`` and
``ld_ready`` between the load FIFOs and engines 0 and 3, about 340 um),
which is C2. After global route the shared configuration registers, fixed at
the mean of the engine pins, still miss by up to 18.4 ps (19.8 ps after)
into ``u_engine0`` at 391 um. The -114.6 ps against -83.1 ps of the earlier
dev build could not be read again, because that build is gone, and this
build does not show it on the pinned registers. No change was made for them.

Hold buffers by class (W2)
--------------------------

Hold buffers were sorted by the worst hold path through the first buffer of
each chain, in this order: a path that ends on a scan input, one that starts
or ends at an engine pin, one at a frame-store macro pin, one from or to a
port or a port register, one between clocks, and the rest.

=================  ============  ============  ============  ============
class              before tree   before GRT    after tree    after GRT
=================  ============  ============  ============  ============
scan input         495           704           500           704
engine pins        1,613         1,615         1,613         1,631
frame store        127           321           127           292
port registers     329           336           329           338
crossings          0             0             0             0
other              481           633           481           610
in the database    3,045         3,609         3,050         3,575
repair: endpoints  1,143         591           1,143         562
repair: buffers    3,046         566           3,051         527
=================  ============  ============  ============  ============

Against hold-01 (4,645 buffers in top-14, 2,319 with its two changes from
top-14's placement), the scan hops fell from 1,491 to 704 and the frame-store
reads from 1,368 to about 300, while the engine pins rose from 135 to 1,613,
and the total is 3,609 after global route. All but 9 of the 265 engine
chains run from a ``dec_rd_data`` bit into the decision link's ``far_data``
register, which is now fixed beside the engine pin, at about 6.3 buffers a
bit under the 30 ps margin of the engine pins. Of the port
class, 288 buffers sit on the 32 ``smp_data`` inputs into their pin
registers. Why the link registers need that much was not traced. The
decision link registers at engine 0 also clock late: ``dec_release`` reads
188.4 ps after the mean at the tree.

Not checked
-----------

* No detailed route, ECO or sign-off. Whether sign-off counts the same 76
  port registers on this database was read with a session's walk, not with
  sign-off.
* The ECO balances port registers with the shared list, which leaves the
  scan ports out, so it can move the four scan flops again.
* Chain 18 on ``fabric_clk`` is not handled, and its ends were within 5 ps
  of the mean here. The engine's tree also leaves its scan ports out.
* The class counts come from a session script outside the repository.
* A flop moved to a chain's end or head is the nearest one within 2.5 ps
  of the mean. Here that was 31.9 um and 142.9 um away, and the rule was not
  tried on other placements.
