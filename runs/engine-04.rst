Engine, placement after the second RTL revision
================================================

``make top-ci`` found the engine RTL changed again and rebuilt the engine
from synthesis before writing its views. The flow changed since engine-03
only in comments and in the scan script's handling of a missing scan_en
net, which this design does not take. Setup missed the -45 ps target by
28 ps.

==========================  =========  ==========  ==========
stage                       WNS (ps)   TNS (ps)    hold (ps)
==========================  =========  ==========  ==========
floorplan, no wires         +169       0           -18
global placement            -222.4     -11,478     -15
after repair_design         -75.9      -2,564      -15
after detailed placement    -73.2      -2,471      -15
==========================  =========  ==========  ==========

=================================  ===============
figure                             measured
=================================  ===============
standard cells after synthesis     60,013
scan flops                         8,351
clock gates (inferred and idle)    76
die                                154.44 x 183.60 um
standard cell area after placing   8,207 um2
SLVT cells after placing           0
=================================  ===============

Lines from the run::

   top btc_engine: 60013 standard cells (L 17438, R 42575), 0 physical, 5 macros
   Engine die 154.44 x 183.60 um, core utilization 52.5%
   Took 860 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   Took 39 seconds: repair_design -verbose

Global placement left slew and capacitance violations that repair_design
fixed, which took WNS from -222 ps to -76 ps. All 48 failing endpoints after
detailed placement are in the input corner turn, six in each of the eight
``u_input_corner_turn.g_slot[*].g_element[*]`` groups, and all start at an
extrinsic memory's read data. The worst path (16 cells deep)::

   Startpoint: u_extrinsic_y.u_macro
   Endpoint: u_input_corner_turn.g_slot[1].g_element[2].value[13]$_DFF_P_
        1   12.4   12.3  239.8  239.8 v u_extrinsic_y.u_macro/rd_out[41] (fakeram7_64x256)
        2    1.0   22.0   59.3  299.1 v _064711_/Y (AO22x1_ASAP7_75t_R)
        1    2.7   52.5   82.9  458.9 ^ _064718_/Y (AND5x1_ASAP7_75t_R)
        1    8.4   32.3   36.8  495.7 ^ wire14692/Y (BUFx4f_ASAP7_75t_L)
        1    8.5   32.0   40.3  536.0 ^ wire14691/Y (BUFx4f_ASAP7_75t_L)
        2    8.3   31.6   40.0  576.0 ^ wire14690/Y (BUFx4f_ASAP7_75t_L)
        1    1.7   22.2   65.6  888.4 ^ _064750_/Y (XOR2x2_ASAP7_75t_R)
       16   13.0   31.7   31.5  920.0 ^ place10728/Y (BUFx6f_ASAP7_75t_L)

The memory's read takes 240 ps (its typical view with the 10% derate), the
selection between memories and lanes four gates, three repeaters about
120 ps of wire from the south-east corner, and the sum R + E with its clamp
the rest. A register on the memories' read data, ahead of the sum, would
remove the wire and the read time from this path. The engine's own RTL
owners decide, since it adds a cycle to the corner-turn fill.

The CI checks and the floorplan check, run on this database afterwards,
passed::

   CI checks PASSED
   utilization at the floorplan 52.5% (target 53 +-2%)
   clock clk: 4 chains of [2087, 2088, 2088, 2088] flops, 8351 scan flops
   Floorplan check PASSED
