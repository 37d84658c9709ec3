Top, placement with the revised constraints
===========================================

The top constraints were revised after top-01: the functional scan budgets
became 300 ps, ``scan_en`` got a setup false path in the flow, and ``rst_n``
an input delay. ``make top-ci`` kept every engine stage and its views by
their hashes and rebuilt the top from synthesis in 27 minutes. All CI checks
and the floorplan check passed. Setup still missed the -45 ps target.

==========================  =========  =========  ==========
stage                       WNS (ps)   TNS (ps)   hold (ps)
==========================  =========  =========  ==========
floorplan, no wires         +152       0          -18
global placement            -136.5     -1,586     -12
after repair_design         -138.5     -1,604     -12
after detailed placement    -156.9     -1,885     -12
==========================  =========  =========  ==========

=================================  ===============
figure                             measured
=================================  ===============
standard cells after synthesis     35,313
standard cells placed              36,118
standard cell area placed          6,192 um2
SLVT share placed                  0.0%
=================================  ===============

Lines from the run::

   engine-views: inputs unchanged, kept
   top-synth: running
   CI checks PASSED
   clock clk: 2 chains of [4348, 4349] flops, 8697 scan flops
   clock hclk: 1 chains of [630] flops, 630 scan flops
   Floorplan check PASSED
   top btc_top: 36118 standard cells (L 13693, R 22425), 11433 physical, 7 macros

The 53 failing endpoints after detailed placement:

========================  =========  ==========  =====  =====================
endpoints                 count      worst (ps)  depth  from
========================  =========  ==========  =====  =====================
u_sample_port registers   9          -156.9      10     smp_valid
a clock gate's ENA        1          -52.6       6      smp_valid
scan_in of u_engine2, 3   7          -86.4       7      scan_in[8..15]
u_bit_port.u_fifo         36         -25.1       11     bit_ready
========================  =========  ==========  =====  =====================

The sample port logic sits in the centre region next to the packer, about
260 um from the ``smp_valid`` pin, and ``smp_valid`` passes through five
gates before its first register::

   320.0  320.0 ^ input external delay
     1   29.2  231.2  148.5  468.5 ^ smp_valid (in)
     2    7.8   30.8  156.0  759.8 ^ place11644/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   15.2   38.0 1010.4 ^ _47333_/Y (OA21x2_ASAP7_75t_R)
   -156.87 (VIOLATED)

A register on each sample and bit port input, placed within 20 um of its
pin as the specification's floorplan asks, would leave these paths a whole
cycle. The flow has no placement region for port registers yet.

All scan ports were on the west edge, so the chains of ``u_engine2`` and
``u_engine3`` started 500 to 650 um away. Their ports were moved under their
engines in top-03.
