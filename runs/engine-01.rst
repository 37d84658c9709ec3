Engine, first synthesis
=======================

``make engine-synth`` synthesized ``btc_engine`` with P = 4 on the approved
library at the slow corner: Yosys with ``clockgate`` ahead of ``dfflibmap``,
flops mapped to DFFHQNx1 in LVT, an empty adder map, ``-noabc`` and the ABC
script of ``ABC_AREA = 1``. The memories are black boxes.

============================  ==========  ==================
figure                        measured    first estimate
============================  ==========  ==================
standard cells                59,578      27,000
flops                         8,355       not estimated
inferred clock gates          75          not estimated
standard cell area            7,235 um2   4,900 um2
SLVT cells                    0           0
============================  ==========  ==================

Lines from the run::

   top btc_engine: 59578 standard cells (L 17524, R 42054), 0 physical, 5 macros
   SLVT share 0.0% of standard cell instances (limit 25%)
   PASS: every cell is approved
   Chip area for module '\btc_engine': 13693.142100
     of which used for sequential elements: 2436.318000 (17.79%)

The count is 2.2 times the first estimate and above the 54,000 cells planned
in the engine's limits, though under the 1.5 times that the size check
allows. About 4,000 of the cells are BUFx2 that ABC's delay mapping added,
and 6,300 are INVx1.

The floorplan stage derives the outline from this area. With the scan flops
counted (SDFHx1 is 0.073 um2 larger than DFFHQNx1) and the five memories,
the engine's core at 53% is 26,800 um2, and the 4:1 strip of the top makes
it 29.5 um narrower than high. The die came out at 153.36 x 183.60 um
against the first estimate of 132 x 162 um, so the top grows with it.

Choice of PATTERNS_PER_CYCLE
----------------------------

P sets how many test patterns the SISO scores a cycle, from 4 to 8. A
separate synthesis of the SISO alone, with the same clock gating and cell
list but not through this flow, gave 47,431 cells at P = 4 and 74,815 at
P = 8, so a larger P only moves the engine further from the 27,000 of the
estimate. P stays at 4, the setting nearest to it, and the engine remains
about 2.2 times the estimate. The function is not cut to reach the
estimate. The top's own logic came to 35,789 cells at its first synthesis
(run top-01) against 15,000 estimated.
