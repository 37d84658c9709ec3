Top, engine scan ports beside their engines
===========================================

After top-02 the top's pin script placed the four scan inputs and outputs
of each engine on the south edge under that engine, and kept ``scan_en``
and chains 16 to 18 on the west edge. ``make top-ci`` kept every stage up
to the top floorplan by their hashes and reran the top placement and the
checks in 27 minutes. All checks passed.

==========================  =========  =========  ==========
stage                       WNS (ps)   TNS (ps)   hold (ps)
==========================  =========  =========  ==========
global placement            -45.9      -1,127     -12
after repair_design         -45.9      -1,066     -12
after detailed placement    -38.9      -718       -12
==========================  =========  =========  ==========

Lines from the run::

   top-floorplan: inputs unchanged, kept
   top-place: running
   Pins: 35 samples north, 36 bits south, 96 fabric east, 32 engine scan south, 7 scan west
   Took 805 seconds: global_placement -density 0.55 ... -routability_driven -timing_driven ...
   CI checks PASSED
   Floorplan check PASSED
   top btc_top: 35976 standard cells (L 13593, R 22383), 11433 physical, 7 macros
   PASS: every cell is approved

No scan path fails any more. After detailed placement 41 endpoints fail,
all behind port inputs:

==================  =====  ==========  =====  ==========
endpoints           count  worst (ps)  depth  from
==================  =====  ==========  =====  ==========
u_sample_port       4      -38.9       11     smp_sof
u_bit_port.u_fifo   37     -31.8       11     bit_ready
==================  =====  ==========  =====  ==========

Global placement ended 0.9 ps short of the -45 ps target and detailed
placement met it. The remaining paths are those of top-02: port inputs
that pass up to eleven gates before a register, with the port logic placed
away from its pins. Slack rests on the engine's placed views (engine-06)
and on typical-only memory views, so it is an estimate.
