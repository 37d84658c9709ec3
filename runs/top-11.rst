Top routed on the dense grid, and its sign-off run
==================================================

The top of top-10 (tree and global route against engine-11's views, commit
7188433) was routed in detail, finished to GDS and signed off in the
project's build folder. It is the first top on the dense M7 to M9 grid and
with the engine abstract that is opened only at its pins.

Detailed route
--------------

``make NUM_CORES=8 top-route`` took 1 h 43 min with a 27.5 GB peak, against
3 h 8 min for top-08. The markers after each pass were 18,245, 2,798,
1,940, 66, 17, 12, 12 and none::

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:43:09[h:]min:sec. CPU time: user 42668.53 sys 1207.05 (708%). Peak memory: 27535856KB.

The final report (``make top-final``), with no repair after global route,
gave setup -39.4 ps (TNS -2,063 ps on 124 endpoints), 47,266 standard cells
of the top's own, a design area of 128,248 um2 and an SLVT share of 0.7%.

Sign-off of the routed base
---------------------------

``signoff run signoff/btc_top.toml -D results=build/btc_top/results/asap7/btc_top/base``
at commit d575481, with engine-11's views, layout and sign-off run, took
58 minutes of the deck and about an hour in all::

   SIGNOFF FAIL btc_top (not signed off): 21 passed; failed: macros, ir, drc, lvs, levels; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Each of the five failed checks failed only because the pending row kept for
it from top-09 no longer matched a fault (``nothing fails under the pending
row``). The layout is therefore clean at this level for the first time:

=============  ==============================================================
check          result
=============  ==============================================================
``lvs``        no short or open, the engines traced to their pins
``drc``        no judged marker; 300,662 markers in 15 rules that stock blocks
               break too, 349 of the die's 1,743 windows
``macros``     the layout's engine LEF equals the hand-off LEF
``levels``     engine-11's own run judged the engine GDS that the top holds
``ir``         1.71% on VDD and 1.74% on VSS against 2.1%, at 293.2 mW
``gatesim``    24 of 24 runs on the routed netlist
=============  ==============================================================

The drop agrees with the 1.75% of the grid-only analysis in top-10. What is
left is timing:

==============================  ================================================
item                            figure
==============================  ================================================
setup, SS                       -39.4 ps, ``u_engine0/ld_ready`` into the west
                                load link's FIFO, 125 of 20,412 endpoints
hold, SS / TT / FF              -32.1 / -41.3 / -57.9 ps, scan inputs of the
                                demapper's queue, 288 endpoints at FF
port-register skew, SS / TT     73.8 / 50.9 ps against 45.45 ps, 37 and 2 of 76
                                over, ``u_sample_port.pin_valid`` early
clock slew, TT                  75.9 ps against 60 ps, one of 9,433 pins
slew, SS                        702.8 ps against 320 ps at ``place11604/A``,
                                243 pins over
capacitance, SS                 24.84 fF against 23.04 fF, one pin
==============================  ================================================

Port registers measured apart from the mean
-------------------------------------------

The tree script had reported every port register within 27 ps of the mean
at its estimate, and the ECO's first attempt on this database found none
more than 35 ps early. Sign-off found 37 of 76 over the limit. The mean that
``mean_clock_arrival`` returns averages each register's midpoint between its
early and late clock arrival, while the scripts compared each port register's
late arrival with it. An STA session on this layout with the sign-off's SS
parasitics gave, for the same registers:

=====================================  ==============  ==============
register                               late arrival    midpoint
=====================================  ==============  ==============
``u_sample_port.pin_valid``            -33.3 ps        -73.8 ps
``u_sample_port.smp_ready``            -30.2 ps        -71.0 ps
``u_bit_port.pin_word[0]``             +69.5 ps        +20.2 ps
=====================================  ==============  ==============

The midpoints reproduce the sign-off's -73.8 ps and its 37 registers over
the limit. The tree stage had thus moved the sample port's registers up the
tree against a bias of about 5% of the latency, and they came out early.
``flow/scripts/clock_tree_tune.tcl`` now measures port registers by their
midpoint (``btc_clock_arrival``), in the tree stage and in the ECO. The
tree stage of this run was built before that change.

ECO attempts
------------

A first ECO run on the routed base, with the old measurement, was stopped
during its detailed route. A second, with the midpoint measurement and the
incremental route (``ECO_ROUTE=incremental``), repaired the top at its
estimate from setup -39.4 ps and hold -57.9 ps to +11.2 ps and +10.0 ps,
with 2,180 hold buffers, 102 delay buffers on the 37 early port registers and
one delay-chain buffer taken out above the bit port's word. It changed 2,420
cells and 4,270 nets, and with the nets of their neighbours took up 19,680
of 49,950 nets. Its first route pass took as long as the full route's and
left 26,791 markers (18,245 in the full route), the second 2,355, and the
third stopped on a pin that had lost its access points::

   [ERROR DRT-1231] Pin u_slicer.decision_words\[6\]\[53\]$_DFF_P_/D does not have access point

OpenROAD returns only the message code to the script, not the pin, so the
ECO cannot take up that pin's net and go on. It now stops with a plain reason
on DRT-1231, and the top's ECO takes up every signal wire, as the engine's
does. That run was started and had not finished when this record was
written, so the top after its ECO is not signed off.

Flat timing
-----------

``make own-flat-func`` on this run's sign-off netlist and parasitics and
engine-11's gave, in the functional mode::

   [flat_timing] fast hold: WNS -57.86 ps, TNS -4729.83 ps
   problem: slow setup: negative slack, WNS -172.47 ps, TNS -3717.94 ps

Hold is the top's own miss. Setup is worse than the -39.4 ps that the
engine's views give: the worst paths run from the west load link's FIFO
into ``u_engine0/u_loader.block_level``, with 380 ps in the engine's first
input buffer (``u_engine0/hold15490``). The script also reported 4,066
drivers without parasitics, which points at the nets that cross the
engines' edges, so this figure is not yet trusted. ``own-flat-shift`` did
not run, since make stopped at the first failure.

Not done
--------

The top's ECO, its sign-off and own checks on the ECO result, and a reading
of the flat setup paths and the nets without parasitics are left open. The
tree stage of this run was built before the midpoint measurement, which a
rebuild will use.
