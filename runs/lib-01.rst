Approved library, first derivation
==================================

``make lib`` ran ``scripts/approved_library.py`` on the kit's NLDM views of
the AO, OA, INVBUF, SIMPLE and SEQ libraries in RVT, LVT and SLVT at the SS,
TT and FF corners (45 views). It wrote 42 filtered views to ``build/lib``;
the three SLVT SEQ views lost every cell and were not written.

=============================  ======  ======  ======
cells                          RVT     LVT     SLVT
=============================  ======  ======  ======
approved logic                 103     103     103
approved sequential            33      33      0
approved physical (LEF only)   10      10      10
=============================  ======  ======  ======

=================================  =====
withdrawn, by first reason         cells
=================================  =====
drive below x1 (xp cells)          183
adder cells (FAx1)                 3
three three-input groups           12
SLVT sequential                    33
=================================  =====

Lines from the run::

   asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz: kept 21, withdrew 21
   asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib: kept 0, withdrew 33
   approved 405 cells (30 physical), withdrew 231, wrote 42 views to /work/main/build/lib

HAxp5 and the AOI333 and OAI333 cells are counted under the drive rule,
which is checked first. The kit's SIMPLE RVT FF view is a link to a later
release (250407) whose XOR and XNOR cells lack some arcs of the SS view, so
OpenSTA warns with STA-1111 whenever both corners are loaded. The warning is
the kit's and was left as it is.

Taps, fillers and decaps have no Liberty view and no drive. They are listed
as approved physical cells, FILLERxp5 included, because fill needs the one-site
filler.

The cell check was then seen to fail on its bad cases (``make
check-cells-selftest``)::

   FAIL: withdrawn cell XOR2xp5_ASAP7_75t_R (drive_below_x1), 1 instances
   FAIL: SLVT share 50.0% above 25%
   PASS: every cell is approved
   check-cells-selftest: PASS
