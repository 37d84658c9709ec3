Engine, first placement
=======================

``make engine-place`` took the engine from a fresh synthesis of the RTL of
the day (59,547 cells) through the floorplan, scan insertion and global and
detailed placement. It ran for 29 minutes on 4 threads. Setup missed the
-45 ps target by 7 ps.

==========================  =========  ==========  ==========
stage                       WNS (ps)   TNS (ps)    hold (ps)
==========================  =========  ==========  ==========
floorplan, no wires         +153       0           -18
global placement            -50.0      -1,104      -14
after repair_design         -50.0      -1,104      -14
after detailed placement    -52.1      -820        -14
==========================  =========  ==========  ==========

Hold is at the fast corner with ideal clocks and is repaired after the tree.

Lines from the run::

   Engine die 153.36 x 183.60 um, core utilization 52.6%
   Scan: 8351 flops swapped to scan flops, SE of 76 clock gates on scan_en, 75 tie cells removed
   Scan chain 0 on clk: 2087 flops, u_siso.u_output.extrinsic\[251\]$_DFF_P_ to u_siso.u_output.extrinsic\[234\]$_DFF_P_
   Took 552 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   worst slack max -50.02

The failing endpoints after detailed placement, grouped by unit (depth counts
every cell on the path, buffers included):

=============================  =========  ===========  =====  ==========================
unit                           endpoints  worst (ps)   depth  worst path starts at
=============================  =========  ===========  =====  ==========================
u_siso.u_output.g_scale        30         -52.1        19     u_siso.token_line[16]
u_siso.u_output                3          -29.6        21     u_siso.token_line[16]
u_siso (metric locator)        6          -22.3        20     u_siso.metric_locator[42]
u_siso.u_least                 12         -11.9        22     u_siso.token_line[2]
=============================  =========  ===========  =====  ==========================

The worst path starts at ``u_siso.token_line[16]``, which drives about 65
loads. Placement split it into a BUFx10 and a BUFx3 tree that take 250 ps
before the first gate of the alpha scaling; the scaling itself is 14 gates
deep. Replicating the token register in each scaling lane, or one more
register stage in the scaling, would take most of the buffer delay off the
path. This was not tried here.

The CI checks and the floorplan check passed on this database::

   PASS: constraints match their objects
   PASS: every endpoint constrained and clocked
   PASS: macro placement legal
   PASS: check_placement
   PASS: every supply pin connected
   utilization at the floorplan 52.7% (target 53 +-2%)
   clock clk: 4 chains of [2087, 2088, 2088, 2088] flops, 8351 scan flops
   Floorplan check PASSED

The RTL was revised in the same hour (engine-03), so no flow change
followed.
