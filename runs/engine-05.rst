Engine, two more RTL revisions and a restart
============================================

Two further runs of ``make engine-ci`` each found changed RTL and rebuilt
the engine from synthesis, with the final versions of the flow scripts.
Both met the -45 ps target and passed every CI check and the floorplan
check. A third ``make engine-ci`` straight after the second kept every
stage and only ran the checks, in 2 minutes 22 seconds::

   lib: inputs unchanged, kept
   engine-synth: inputs unchanged, kept
   engine-floorplan: inputs unchanged, kept
   engine-place: inputs unchanged, kept
   CI checks PASSED
   Floorplan check PASSED

=================================  ============  ============
figure                             engine-05     engine-06
=================================  ============  ============
standard cells after synthesis     59,815        59,697
scan flops                         8,484         8,485
clock gates                        77            77
die (um)                           154.44 x      154.44 x
                                   183.60        183.60
utilization at the floorplan       52.5%         52.5%
WNS after global placement (ps)    -0.9          -17.5
WNS after detailed placement (ps)  -3.6          -18.9
TNS after detailed placement (ps)  -3.6          -45.1
hold, fast corner (ps)             -14.5         -14.3
standard cell area placed (um2)    8,168         8,184
SLVT share placed                  not measured  0.0%
run time                           30 min        26 min
=================================  ============  ============

In engine-06 all six failing endpoints are in
``u_siso.u_output.g_scale[*]`` and start at ``u_siso.token_line[16]``, 20
cells deep, as in engine-02.

The cell check now also reads the placed netlist that the CI script
writes::

   top btc_engine: 59634 standard cells (L 17784, R 41850), 3008 physical, 5 macros
   SLVT share 0.0% of standard cell instances (limit 25%)
   PASS: every cell is approved
