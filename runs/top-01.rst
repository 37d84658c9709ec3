Top, first placement
====================

``make top-ci`` rebuilt the engine (engine-04), wrote its views from the
placed engine one corner at a time, and took ``btc_top`` through synthesis,
the floorplan and placement with the four engines as placed blocks. The whole
run took 64 minutes on 4 threads, 30 of them for the top. The placement is
legal and matches the floorplan targets, but timing is far off, and the CI
checks failed on one unconstrained endpoint.

=================================  =======================
figure                             measured
=================================  =======================
standard cells after synthesis     35,789 (planned 30,000)
scan flops                         9,327
clock gates                        82
engine block                       154.44 x 183.60 um
die                                832.68 x 209.52 um, 3.97:1
channels                           11.88 um north and south, 11.99 um between engines
standard cell area after placing   6,214 um2
SLVT cells after placing           0
=================================  =======================

==========================  ==========  ===============  ==========
stage                       WNS (ps)    TNS (ps)         hold (ps)
==========================  ==========  ===============  ==========
floorplan, no wires         -2,069      -35,116          -18
global placement            -2,726      -23,616,200      -12
after repair_design         -2,715      -23,498,600      -12
after detailed placement    -2,738      -23,813,200      -12
==========================  ==========  ===============  ==========

Slack rests on the engine's placed views (ideal clocks) and on typical-only
memory views, so it is an estimate.

Lines from the run::

   Top engines 154.44 x 183.60 um, centre region 139.75 um wide
   Top die 832.68 x 209.52 um, aspect 3.97
   Scan: 9327 flops swapped to scan flops, SE of 82 clock gates on scan_en, 82 tie cells removed
   Scan chain 16 on clk: 4348 flops, u_slicer.decision_words\[8\]\[60\]$_DFF_P_ to u_decision_link1.dec_release$_SDFF_PN0_
   Scan chain 18 on hclk: 630 flops, u_control.u_status_receiver.u_request_sync.stage1$_SDFF_PN0_ to u_control.u_status_receiver.status_copy\[79\]$_SDFFE_PN0P_
   Took 542 seconds: global_placement -density 0.55 ... -routability_driven -timing_driven ...
   PASS: constraints match their objects
     u_control.u_core_reset_sync.stage1$_DFF_P_/D
   FAIL: every endpoint constrained and clocked, 2 problems
   PASS: macro placement legal
   PASS: check_placement
   PASS: every supply pin connected
   Floorplan check PASSED

Causes
------

Of the 9,802 failing endpoints after detailed placement, 9,449 are scan
paths. The functional constraints give ``scan_en`` and ``scan_in[0..17]``
an input delay of 2,500 ps and ``scan_out[0..17]`` an output delay of 2,500
ps against the 909 ps core clock, so every SE pin fails by about 2.7 ns and
every chain end by about 2.1 ns::

   2500.0 2500.0 v input external delay
   ...
     10.3 3500.3 v u_load_west.u_fifo.out_data[78]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -2685.8   slack (VIOLATED)

The 353 functional endpoints that fail add up to -92.6 ns:

===================  =========  ==========  =====  ==================================
unit                 endpoints  worst (ps)  depth  worst path starts at
===================  =========  ==========  =====  ==================================
u_load_west.u_fifo   146        -337.4      19     u_control.u_core_reset_sync.q
u_load_east.u_fifo   146        -287.7      16     u_control.u_core_reset_sync.q
u_load_west          1          -173.9      12     u_control.u_core_reset_sync.q
u_load_east          1          -164.5      12     u_control.u_core_reset_sync.q
u_bit_port.u_fifo    40         -30.9       10     bit_ready
u_sample_port        2          -28.2       12     smp_sof
===================  =========  ==========  =====  ==================================

The worst functional path leaves the core reset synchronizer in the
centre region, crosses 350 ps of buffers to ``u_engine0``, goes through
the engine's timing arc from ``rst_n`` to ``ld_ready`` (268 ps), and comes
back into the load link's FIFO::

     2   76.1   76.1 ^ u_control.u_core_reset_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1  268.0  618.0 v u_engine0/ld_ready (btc_engine)
     1   60.7 1176.9 ^ _35789_/Y (AO21x1_ASAP7_75t_R)
   -337.4   slack (VIOLATED)

So ``ld_ready`` depends on the engine's ``rst_n`` input without a register
between them, and the top uses it without one either. Registering
``ld_ready`` in the engine, and giving each link its own copy of the
synchronized reset, would shorten this path. The unconstrained endpoint is
the first stage of the core reset synchronizer, whose ``rst_n`` input has a
``set_max_delay`` but no input delay.
