Second clean make signoff: the top
==================================

This is the top of the clean ``make signoff`` whose engine is engine-14. The
build began with an empty build folder on a clean checkout of commit 1096391
at 12:54:14. Its top's global route was stopped and the checkout moved to
commit f440e73, which changes only ``flow/scripts/top_grt_pre.tcl``, so every
earlier stage hashed as before and the global route ran again from its tree.
The machine stopped the build in the top's detailed route at about 16:20.
At 16:49:41 the same checkout, with no file changed, was resumed with
``make signoff NUM_CORES=11``: every stage up to the top's global route was
kept, and the detailed route started again from the global route. Between
18:31:30 and 18:55:18 the top's ECO was paused (SIGSTOP) before its detailed
route, so that a test of the incremental ECO route (eco-inc-01) could have
the memory. It is the first top routed with the current flow and engine
views. It gives SIGNOFF FAIL.

Stage times
-----------

=======================  ==========  ======================================================
stage                    end         time
=======================  ==========  ======================================================
top synthesis            13:04:42    27 s
top floorplan            13:05:24    42 s
top placement            13:20:47    6 min 25 s (against the engine's tree views)
top clock tree           14:52:17    9 min 42 s (began after the engine's hand-off)
top global route         15:28:49    26 min 56 s, with repair
top detailed route       18:19:28    1 h 29 min 31 s on 11 threads, 28.7 GB peak (resumed run)
top final                18:28:09    8 min 41 s
top ECO                  20:26:07    1 h 58 min, of which 23 min 48 s paused; route 1 h 24 min
top sign-off             21:02:49    36 min 41 s on 11 threads (drc 36 min)
own checks               21:08:03    5 min 14 s
=======================  ==========  ======================================================

Global route and hold
---------------------

The tree's repair (10 ps margin) took 1,254 hold endpoints and 2,742
buffers, and the repair after global route (15 ps) 1,144 endpoints and 1,903
more. The incremental route after the repair left no overflow. The buffers
by class and their causes are in hold-01. Detailed route converged to no
violation in its seventh pass (19,309 after the first).

ECO
---

The ECO read the routed base at setup -36.4 ps and hold -7.3 ps, with five
slews over the limit on ``u_engine0``'s input nets (worst
``u_engine0/dec_rd_addr[2]`` at 577.1 ps). It changed 98 cells and ended its
repair at setup -29.6 ps and hold +10.2 ps, then took up 44,661 of 44,746
nets. After the new route its own report read setup -49.6 ps and one slew of
362.6 ps.

Sign-off
--------

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.049558 ns, u_config_link.g_engine[0].data[4]$_SDFF_PN0_/QN to u_engine0/cfg_data[4]; 22 of 20412 endpoints miss, by 0.4385 ns in all
   fail slew/func/SS: 1 pins over; worst u_engine0/dec_rd_addr[2] 0.3626 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.061602 ns (at most 0.04545), u_frame_store.demap_rdata[233]$_DFF_P_/CLK at 0.7341, mean 0.6725; 1 of 76 port registers over
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL btc_top (not signed off): 24 passed; failed: slack, levels; open: clocks, electrical, record

``levels`` fails because the engine's sign-off in the same build failed its
``record`` check: the checkout of commit f440e73 holds the record from before
engine-14, and engine-14's figures (cell area 8,959.4 against 9,307.8 um2,
wire 530,170 against 543,310 um) were recorded only later (commit 86cebcc).
Every other engine check passed. ``record`` at the top compares with
top-08.

==============================  ==========================  ===============
figure                          top-14                      top-12
==============================  ==========================  ===============
setup, SS (func)                -49.6 ps (22 endpoints)     +14.2 ps
hold, FF                        +8.8 ps                     0.0 ps
clock slew, TT                  45.2 ps                     62.8 ps
port-register skew, SS          61.6 ps (1 of 76)           within
slew over 320 ps                1 pin (362.6 ps)            136 pins
DRC, LVS                        pass, pass                  not run, pass
IR drop                         1.73% (292.2 mW)            1.74%
hold buffers                    4,669 (5.01% of area)       2.86%
wire                            634,705 um                  707,574 um
==============================  ==========================  ===============

The late port register sits in the frame store's read register, on a leaf
of its own; why sign-off counts it among the port registers was not traced.

Own checks
----------

12 of 13 passed. Flat timing of both netlists with sign-off's SPEF fails in
func on the load link alone and passes in shift::

   [flat_timing] slow setup: WNS -16.22 ps, TNS -188.97 ps
   Startpoint: u_engine3/u_loader.ld_ready$_SDFF_PN0_   Endpoint: u_load_east.u_fifo.out_data[43]$_DFF_P_   -16.22
   [flat_timing] fast hold: WNS 5.85 ps, TNS 0.00 ps
   flat_timing: PASS: no negative setup or hold slack in btc_top (shift) with its engines flat

The configuration paths that miss by 49.6 ps against the engine's views pass
flat, so the view's 92 ps setup check at ``cfg_data`` is pessimistic there.
The pin-register check, added after this build, fails on its routed top: all
71 core-clock port bits are 255.6 to 435.7 um from their registers.

Load link (C2)
--------------

The ``ld_ready`` paths miss in both readings: from ``u_engine3/ld_ready``
-26.2 ps in the ECO's own extraction and -16.2 ps flat (``u_engine0``:
+16.4 ps). The RTL change of the load link is therefore required.

Estimate against extraction (V5)
--------------------------------

Setup by endpoint at the global-route estimate (``5_1_grt.odb``) and
extracted on the routed base (``6_final.odb``) of this build, 3,542
endpoints: the capture clock arrives later in the estimate by 40.7 ps (p10),
47.3 ps (median) and 51.8 ps (p90), and the slack gains a median 3.3 ps and
up to 158 ps by extraction. Engine-14 gives 52.3 ps (median) for the same
comparison. The clock nets carry 35 to 65% more wire capacitance in the
global-route estimate than extracted (``clk`` 19.4 against 13.8 fF, the
engine's root nets 5.4 against 3.2 fF), and every stage of the tree is slower
by that. Endpoints whose capture edge comes from an engine view (the engine
pins) see the pessimism in full: ``u_engine0/cfg_data[5]`` reads -175.1 ps
estimated and -36.3 ps extracted.

Slew by class (V3)
------------------

Only nets into ``u_engine0``'s pins were over the limit: five on the routed
base (``dec_rd_addr[2]`` 577.1 ps, ``ld_addr[3]`` 415.0 ps, ``ld_data[51]``
341.3 ps and two buffer inputs on the configuration link), one after the ECO.
The load-link beats and the scan enable, which broke the limit in top-12,
are now within it.

Not checked
-----------

The top was built against the hand-off views, not against early views, so
this build does not measure the new schedule. The top's hand-off files were
not rebuilt from this result.

Engine ports, flat against the views
------------------------------------

``scripts/port_slack_table.py`` timed the 944 engine ports of top-14 with
engine-14's hand-off views and flat, on the sign-off netlists and SPEF
(excerpt in ``runs/top-14-ports.txt``). At SS, 16 ports have less setup
slack flat than with the views, all ``scan_out`` outputs, by up to 26.7 ps
with over 290 ps left. At FF, 280 ports have less hold slack flat, by up to
39.3 ps (``u_engine2/dec_valid``, 108.3 ps flat against 147.6 ps), so the
views are optimistic on the outputs' hold by that much. The least hold flat
at an engine port is 18.9 ps (``u_engine2/dec_rd_data[30]``, 34.0 ps with the
view), and the least setup is ``u_engine3/ld_ready`` at -16.2 ps flat
(-26.2 ps with the view).
