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
