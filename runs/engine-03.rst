Engine, placement after the RTL revision
========================================

The RTL changed after engine-02, so ``make engine-ci`` found new input hashes
and rebuilt every stage from synthesis. The flow itself was unchanged.
The run took 31 minutes on 4 threads, CI checks included, and met the
-45 ps target.

==========================  =========  =========  ==========
stage                       WNS (ps)   TNS (ps)   hold (ps)
==========================  =========  =========  ==========
floorplan, no wires         +160       0          -18
global placement            +3.2       0          -14
after repair_design         +3.2       0          -14
after detailed placement    +0.7       0          -15
==========================  =========  =========  ==========

=================================  ===============
figure                             measured
=================================  ===============
standard cells after synthesis     58,269
scan flops                         8,477
clock gates (inferred and idle)    139
die                                153.36 x 182.52 um
utilization at the floorplan       52.7%
standard cell area after placing   8,062 um2
SLVT cells after placing           0
=================================  ===============

Lines from the run::

   Engine cells 7910.1 um2 with 8477 scan flops, macros 6458.5 um2
   Engine die 153.36 x 182.52 um, core utilization 52.7%
   Memory north_west   u_channel_a.u_macro                      at    1.080  134.460 R180
   Memory decisions    u_decisions.u_macro                      at   72.468   15.120 MY
   Took 619 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   CI checks PASSED
   clock clk: 4 chains of [2119, 2119, 2119, 2120] flops, 8477 scan flops
   Floorplan check PASSED

Stage times were 3 minutes for synthesis, 2 for the floorplan, 2 for the
placement without pins, 13 for timing-driven placement, 4 for
repair_design and 4 for detailed placement.

Slack is measured with ideal clocks and placement parasitics, and the
memories have typical-only views (derated by 10%), so the figures are
estimates. Nothing in the flow repaired setup yet: repair_timing comes after
the clock tree.
