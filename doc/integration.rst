Integration notes
=================

``btc_top`` is a hard block of 828.36 x 209.52 um on ASAP7 (run top-12).
Four ``btc_engine`` partitions of 153.36 x 183.60 um (run engine-11) stand
in one row, with the three frame-store memories in the centre region between
``u_engine1`` and ``u_engine2``. The core clock ``clk`` runs at 1.1 GHz and
the fabric clock ``hclk`` at 400 MHz. You receive the engine's GDS and LEF
abstract, the top's GDS, the approved-library script and the constraints,
together with the views that ``make handoff`` collects in ``build/handoff``.
The top comes with no LEF or Liberty view of its own. You place it from its
GDS and time it from its netlist and SPEF, either with the engine's Liberty
views or flat with the engine's netlist and SPEF.

The block is not signed off. The engine gives SIGNOFF PASS after its ECO in
a clean-checkout build (run engine-14), and its hand-off views come from
that build. No top has yet been routed against those views. The last routed
top, against older engine views and without an ECO, met setup (+14.2 ps)
and hold (0.0 ps at FF) at sign-off in both modes, but 136 pins exceeded the
320 ps slew limit, one clock pin reached 62.8 ps against 60 ps, and flat
timing with the engines failed setup by 75.8 ps (run top-12). The engine's
files of the hand-off folder have been built and checked from run
engine-14; the top's only from its clock-tree database. Every figure below
names the run that last measured it.

Views
-----

``make handoff`` builds the approved library, the engine through its views
and the top through its ECO, then copies the files below and writes
``manifest.txt`` with the size and SHA-256 of each. With
``HANDOFF_PREREQUISITES=`` it collects the results already in ``build/``.
With ``HANDOFF_TOP_PARASITICS=placement`` the top's SPEF files hold the
placement estimate instead of the extraction, for a trial on the top's
clock-tree database before it is routed. Never hand such a folder on.
``make handoff-check`` checks a folder against its manifest and fails on a
file that is missing, empty, changed or not a hand-off view.

===========  ==================================  ==============================================
folder       files                               contents, corner or mode
===========  ==================================  ==============================================
``engine/``  ``btc_engine.gds``                  layout of the engine's ECO result
``engine/``  ``btc_engine.lef``                  abstract, written with the SS views
``engine/``  ``btc_engine_slow.lib``,            SS, TT and FF, one timer run each
             ``btc_engine_typical.lib``,
             ``btc_engine_fast.lib``
``engine/``  ``btc_engine.v``                    netlist of the engine's ECO result
``engine/``  ``btc_engine_slow.spef``,           one extraction, named for each corner
             ``btc_engine_typical.spef``,
             ``btc_engine_fast.spef``
``engine/``  ``btc_engine_MODE_CORNER.sdc``,     func and shift, each at ``slow`` (SS),
             six files                           ``typical`` (TT) and ``fast`` (FF)
``top/``     ``btc_top.gds``                     layout of the top's ECO result, engines merged
``top/``     ``btc_top.v``                       netlist, with the engines and memories as cells
``top/``     ``btc_top_slow.spef``,              one extraction, named for each corner
             ``btc_top_typical.spef``,
             ``btc_top_fast.spef``
``top/``     ``btc_top_MODE_CORNER.sdc``,        func and shift, each at ``slow`` (SS),
             six files                           ``typical`` (TT) and ``fast`` (FF)
``lib/``     ``approved_cells.txt``,             SS, TT and FF of the kit's AO, OA, INVBUF,
             ``withdrawn_cells.txt``,            SIMPLE and SEQ views in RVT, LVT and SLVT
             ``files.txt`` and the filtered
             Liberty views that it lists
===========  ==================================  ==============================================

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C). Setup is signed off at SS and hold at FF. TT serves power and
IR. The approved-library script wrote 42 filtered views, with 405 approved
cells (30 of them physical) and 231 withdrawn (run lib-01). The three SLVT
SEQ views lost every cell and are not written.

Each engine Liberty view is written by a timer run with only its own corner
loaded, because with several corners loaded the fast model took the slow
clock-to-output. The views are written with no driving cell on the inputs,
because ``write_timing_model`` would count the driver into every arc. How
they treat the input slew is given in section Input slew below.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level hold the same parasitics, and the corner in the name only selects
the cell views of the timer run that wrote them. Sign-off extracts its own SS
and FF parasitics, and no run has compared the two extractions.

The SDC files are read as sign-off reads them (``scan_en`` held at 0 in func
and at 1 in shift) on the routed layout with the hand-off SPEF, once for each
mode and corner, and written with every port delay as a plain number against
the clock edge at the clock port. Sign-off counts port delays from the clock
arrival at the register nearest the register mean, and that arrival depends
on the corner. Each file adds the register's arrival at its own corner to
every input delay and subtracts it from every output delay, the early arrival
for ``-min`` and the late one for ``-max``. A file therefore holds at its own
corner only. Time setup at SS with the ``slow`` files and hold at FF with the
``fast`` files. An SS file read at FF moves every engine port slack, by up to
199 ps for setup and 170 ps for hold (run engine-14), because the engine's
clock arrives that much earlier at FF.

The register that the engine's budgets count from is clocked as follows on
the routed engine (run engine-14):

=====  ==============================  ==============================
mode   SS, early / late                FF, early / late
=====  ==============================  ==============================
func   398.7 / 462.1 ps                229.2 / 263.1 ps
shift  422.3 / 475.8 ps                237.4 / 266.9 ps
=====  ==============================  ==============================

At TT it is clocked at 288.9 / 333.3 ps in func and 304.0 / 342.2 ps in shift.

``make handoff`` checks every written file. A second timer session reads the
file alone, as you would, and compares the setup and hold slack of every port,
and the worst slack of the block, with the first reading. The target fails on
any difference above 0.001 ps. On engine-14 all twelve engine readings agree,
the largest difference being 0.001 ps in shift at SS, where slacks near
9.4 ns reach the timer's single-precision step. Elsewhere it is at most
0.0001 ps. The top's twelve files agree to 0.0002 ps, but only on the
clock-tree database of run top-14 with the placement estimate as its SPEF,
because no hand-off has yet been written from a routed top. ``make handoff-selftest`` shows the check
failing on a copy of a written file with one input delay 1 ps late
(``tests/cases/handoff``), and the same change in the engine's FF file is
reported as ``ld_data[46] min: 50.141933 ps, sign-off reading 49.141926 ps``.

Pins and supply
---------------

Top
~~~

The north edge faces the DSP front end and the south edge the Ethernet MAC.
Signal pins are on M4 (east and west edges) and M5 (north and south edges).
Top signals route on M1 to M7, and M8 and M9 carry only the supply.

=======================================  ======================================
pins                                     place
=======================================  ======================================
``smp_*``                                north edge, over the west column and
                                         ``u_engine0``
``bit_*``                                south edge, under ``u_engine3`` and the
                                         east column
``ahb_*``, ``hclk``, ``hresetn``         east edge
``clk``                                  middle of the south edge
``rst_n``                                south edge, within 20 um of ``clk``
``scan_in[0..15]``, ``scan_out[0..15]``  south edge, below the engine of each
                                         chain
``scan_en``, ``scan_in[16..18]``,        west edge
``scan_out[16..18]``
``VDD``, ``VSS``                         M8 and M9 straps
=======================================  ======================================

The top's grid has 0.288 um M7 straps every 5.4 um, 1.8 um M8 straps every
6 um and 1.8 um M9 straps every 6.25 um. Every eighth M9 pair lies under the
bump array. Sign-off feeds each rail from bumps at a 50 um pitch on those M9
straps, with the two rails staggered by 25 um and each bump spread over 16 um
of its strap. The top's sign-off configuration lists these points. Place the
chip's bumps on them, because the top's IR figure holds only for that feed.

Engine
~~~~~~

Every engine pin lies in the centre third of its edge.

=================================  ===========  =====
pins                               edge         layer
=================================  ===========  =====
``ld_*``                           north        M5
``dec_*``, ``cfg_*``, ``st_*``,    south        M5
``rst_n``
``clk``                            south, at    M5
                                   the middle
``scan_en``, ``scan_in``,          west         M4
``scan_out``
``VDD``, ``VSS``                   whole area   M6
=================================  ===========  =====

The LEF abstract covers M1 to M6 up to the outline and opens them only at the
signal pins, with the router's clearance of 0.072 um on M4 and M5 and narrow
fences beside each opening. The top therefore reaches each pin on its own
layer from outside the outline, and may cross an engine only on M7. The
abstract is the same at every stage, and the top's sign-off found the LEF in
its layout equal to the hand-off LEF (run top-11).

The engine's supply pins are its M6 straps. They run east, 0.288 um wide,
with VDD and VSS 0.096 um apart and a pair every 5.4 um. The top's M7 straps
run north with the same width, spacing and pitch, and a V6 array at a cut
pitch of 0.34 x 0.08 um lands each M7 strap on every M6 strap of its net that
it crosses. Inside the engine, M5 straps join the M6 pins to the M1 and M2
rails and to the memories' M4 pins.

Clocks and latency
------------------

=========  ======  ===========  ============
clock      port    func period  shift period
=========  ======  ===========  ============
core       clk     909 ps       10 ns
fabric     hclk    2,500 ps     10 ns
=========  ======  ===========  ============

The two clocks are asynchronous. Both must run continuously, each at its
rated frequency or slower, with ``clk`` at least as fast as ``hclk``.
Uncertainty is 27 ps for setup and 8 ps for hold. The SDC adds 5% on-chip
variation and 10% on the fakeram views.

The port budgets count from the mean clock arrival at the top's registers of
each clock, so you must balance the equalizer's and the framer's clocks to
the latency of ``clk`` and the AHB-Lite master's clock to that of ``hclk``.

A register's latency below is the midpoint of its early and late arrival with
the SDC's 5% derates, and a mean is taken over those midpoints, as sign-off
does. The engine's figures come from its routed layout with the hand-off SPEF
(run engine-14). The top's come from the clock-tree database of run top-14
with the placement estimate and engine-14's hand-off views, because no top
has yet been routed against those views. They move with the top's routing
and ECO.

==============================================  ===============  ===============  ===============
path                                            SS               TT               FF
==============================================  ===============  ===============  ===============
engine ``clk`` pin to its registers, mean       430.4 ps         311.1 ps         246.2 ps
engine ``clk`` pin to its registers, range      409.1 to         297.0 to         234.4 to
                                                468.8 ps         345.3 ps         278.9 ps
engine views, clock tree path (rise)            340.8 to         257.3 to         209.0 to
                                                433.4 ps         329.4 ps         271.2 ps
``clk`` port to the engine ``clk`` pins,        226.9 to         176.6 to         148.6 to
early to late (top-14 tree)                     296.8 ps         229.5 ps         191.9 ps
``clk`` port to the top's registers, mean       690.9 ps         504.9 ps         397.8 ps
(top-14 tree)
``clk`` port to the top's registers, range      652.6 to         475.8 to         374.4 to
(top-14 tree)                                   776.2 ps         582.0 ps         470.8 ps
``clk`` port to the frame-store clock pins,     441.0 to         331.6 to         268.3 to
early to late (top-14 tree)                     517.2 ps         386.0 ps         309.7 ps
``hclk`` port to the fabric registers, mean     293.1 ps         215.2 ps         172.0 ps
(top-14 tree)
==============================================  ===============  ===============  ===============

The engine's SDC drives ``clk`` through a ``BUFx2_ASAP7_75t_R``, which adds
about 66 ps at SS and 30 ps at FF before the pin. The views are written
without that driver, because the top drives the pin from its own tree, so
their clock tree path starts at the pin. The top's tree stage balances the
engine pins to the midpoint of the views' range. The last routed top read a
``clk`` register mean of 656.1 ps and an ``hclk`` mean of 267.4 ps at SS at
sign-off, with its core port registers within 37.0 ps and its fabric port
registers within 8.5 ps of their means, against limits of 45.45 ps and
125 ps (run top-12, with engine-11's views). How the tree is built is
described in *Block turbo decoder specification*, section Clock tree.

Engine port registers
~~~~~~~~~~~~~~~~~~~~~

The top is built against the engine's views, and its hold margin at each
engine pin holds only while the engine's port registers keep the latency
that the views give. The engine's tree must therefore bring its 379 port
registers (each register that a sign-off mode times at a data, scan or
reset port: the four scan chains' first and last flops and the reset
re-timing flop among them) within 45.45 ps of the register mean less a
routing allowance, and
after the tree only routing may move them (*Block turbo decoder:
architecture*, section Build schedule). The allowance is 15 ps
(``ENGINE_PIN_ALLOWANCE_PS`` in the Makefile), so the engine's tree aims at
30.45 ps.
Engine-14 does not meet this rule:

====================================  ===============  ===============  ===============
port registers from the mean          SS               TT               FF
====================================  ===============  ===============  ===============
tree database, placement estimate     -16.3 to         -12.3 to         -10.0 to
                                      +56.8 ps         +41.7 ps         +32.0 ps
routed, before the ECO                -11.5 to                          -8.3 to
                                      +54.7 ps                          +31.6 ps
after the ECO (hand-off)              -8.7 to          -7.5 to          -6.8 to
                                      +34.1 ps         +25.9 ps         +18.4 ps
====================================  ===============  ===============  ===============

Routing moved the latest port register by 2.1 ps at SS and 0.4 ps at FF.
The ECO then took buffers out of the delay chains above the late port
registers, which moved them by 20.6 ps at SS. The views' clock tree path
moved with it, from 353.4 to 467.3 ps in the early views of the engine's
tree to 340.8 to 433.4 ps in the hand-off views at SS, and from 217.2 to
289.5 ps to 209.0 to 271.2 ps at FF. Top-14 was built against the hand-off
views, so its tree already has the final latency. A top built against the
early views would see every engine pin's latency move by these amounts.

Port budgets
------------

An input may change up to the given delay after the mean clock arrival and
never before it. An output is valid at the port at least the given delay
before the next edge, which leaves your logic that time for its wire and
setup. Every minimum delay is 0. The constraints assume a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output.

===========================================  ======  ===============  ===============
ports                                        clock   func, in / out   shift, in / out
===========================================  ======  ===============  ===============
``smp_valid``, ``smp_sof``, ``smp_data`` /   clk     320 / 320 ps     320 / 320 ps
``smp_ready``
``bit_ready`` / ``bit_valid``, ``bit_sof``,  clk     400 / 400 ps     400 / 400 ps
``bit_last``, ``bit_data``
``ahb_*`` inputs and ``hresetn`` /           hclk    1,250 /          1,250 /
``ahb_hrdata``, ``ahb_hreadyout``,                   1,250 ps         1,250 ps
``ahb_hresp``
``scan_en``, ``scan_in[0..17]`` /            clk     300 / 300 ps     2,500 / 2,500 ps
``scan_out[0..17]``
``scan_in[18]`` / ``scan_out[18]``           hclk    300 / 300 ps     2,500 / 2,500 ps
===========================================  ======  ===============  ===============

``rst_n`` is bounded to 909 ps from the pin to its synchronizers, without
clock latency and without a hold check. Every path between the two clocks is
bounded to 909 ps in the same way. In func mode ``scan_en`` is held at 0 and
the scan ports keep only a nominal 300 ps. In shift mode ``scan_en`` also
has its 2,500 ps input delay on ``hclk``, since it reaches the fabric clock's
gates.

Inside the top, each engine port has 300 ps each way from the engine's
register mean in func mode, and its scan ports 2,500 ps in shift mode. Only
the top drives the engine pins, and the engine's SDC files carry these
budgets for hierarchical timing.

Sample and bit ports
--------------------

Both ports are valid/ready. ``smp_ready`` stays high while a frame is being
received. Between frames it falls when no frame-store slot is free, so the
equalizer must be able to stall at a frame boundary. It is also low during a
core reset and until a table set has arrived after it. A beat with
``smp_sof`` always starts a new frame. After a core reset the equalizer may
resume anywhere in a frame, and the block discards beats until the next
``smp_sof``, so the equalizer must keep marking frame starts.

The framer must drop a frame that ends without ``bit_last`` (a core reset cut
it) and start again at the next ``bit_sof``. *Block turbo decoder interface*,
sections Sample port and Bit port, gives the exact rules.

Resets
------

Resets are synchronous, so both clocks must run while a reset is asserted.

=======  ===========  =====  ===================================================  ==========================
domain   reset        clock  path to the flops                                    minimum low time
=======  ===========  =====  ===================================================  ==========================
core     ``rst_n``    clk    two-flop synchronizer, with ``rst_n`` on its data    4 ``hclk`` cycles (10 ns)
                             input, so both edges are synchronized
engines  core reset   clk    one more register on each engine's ungated clock,    follows the core
                             with the idle gate open during reset
fabric   ``hresetn``  hclk   the AHB-Lite slave and registers directly, as a      2 ``hclk`` cycles
                             synchronous reset
=======  ===========  =====  ===================================================  ==========================

``rst_n`` is also synchronized into the fabric domain, where it sets
``CORE_RESET`` also through a fabric reset, and the 10 ns minimum makes sure that the fabric sees every
core reset. ``hresetn`` must be deasserted synchronously to ``hclk`` and is
timed as an AHB-Lite input. It reaches the core through one ``hclk`` register
and a two-flop synchronizer on ``clk``.

At power-on:

1. Start both clocks.
2. Assert ``rst_n`` and ``hresetn`` together and hold them for at least the
   times above.
3. Release ``hresetn``, then ``rst_n``. The top testbench releases them in
   this order, one ``hclk`` cycle apart. The other order works too, as the
   testbench runs with a fabric reset alone show.
4. Wait until ``STATUS`` reads 0 and ``SET_FRAME`` reads 0x00010000. The
   reset table set is then in force, and ``smp_ready`` rises.

Either reset may come alone later. *Block turbo decoder interface*, section
Resets, says what each does. The four-state reset simulation held ``rst_n``
low for 16 core cycles and ``hresetn`` for 4 ``hclk`` cycles, and passed on
the routed engine (run engine-11) and the routed top (run top-09).

Programming
-----------

The table registers take effect only through a commit:

1. Read ``STATUS`` until ``COMMIT_PENDING`` is 0.
2. Write the new values into ``ALPHA1`` to ``CODE`` (any transfer size).
3. Write 1 to ``COMMIT``.
4. Read ``STATUS`` until ``COMMIT_PENDING`` is 0. The new set is then in
   force, also if a core reset came meanwhile, and within the status
   crossing's bound ``SET_FRAME`` bits 15 to 0 give the first frame decoded
   with it.

A ``COMMIT`` written while a transfer is in progress gets an ERROR response
and must be repeated. After a fabric reset the reset values are in force
again once ``COMMIT_PENDING`` clears.

Scan
----

Scan is full, with 19 chains behind ``scan_in`` and ``scan_out`` and one
common ``scan_en``. In shift mode both clocks run at 10 ns. Every scan flop
is an SDFH with only an inverted output, so a chain's output is its input
inverted once for each flop and each inverter on the chain. The own scan
check traces that parity (*Own sign-off checks*, section Scan shift).

======  ================================  ======  ==========================================
chains  flops                             clock   length
======  ================================  ======  ==========================================
0-3     ``u_engine0`` chains 0 to 3       clk     8,502 flops an engine (run engine-11), cut
                                                  into four equal bands of 2,125 or 2,126
4-7     ``u_engine1`` chains 0 to 3       clk     as above
8-11    ``u_engine2`` chains 0 to 3       clk     as above
12-15   ``u_engine3`` chains 0 to 3       clk     as above
16, 17  the top's core logic              clk     not yet measured for the frozen RTL
18      the top's fabric logic            hclk    not yet measured for the frozen RTL
======  ================================  ======  ==========================================

Chains 16 to 18 together hold the top's 9,433 flops, and the 19 chains
43,441 flops (run top-12). The core flops are split equally between chains
16 and 17. The length of the longest chain, which sets the number of shift
cycles, is therefore not yet measured either. No chain ends on a
synchronizer's first stage, and every clock gate takes ``scan_en`` on its SE
pin. The routed top has its chains ordered by clock leaf (run top-12), while
the routed engine keeps the chains stitched at placement (run engine-11). The
order within a chain does not change its length.

The scan shift simulation passes through every chain of the routed top
(run top-12) and of the routed engine (run engine-11). Flat shift timing of
the top with its engines gives setup +458.9 ps and hold +0.05 ps (run top-12).
No test patterns come with the hand-off, and no run has measured fault
coverage.

Scan ports in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the case value 1 sits on the SE pins of the scan flops, not on
the ``scan_en`` port. A case value on the port disables the CLK to GCLK arc
of the kit's clock gate in OpenSTA, which leaves every register behind a gate
without a clock: read that way with the kit's Liberty, 220 of the engine's
244 ports had no timed path, every ``scan_in`` among them. Sign-off reads the
clock gate without that condition, and with the SE pins held it times every
engine port except ``clk``. ``scan_en`` itself is timed into the clock gates'
SE pins at the 2,500 ps budget.

Engine-14's routed netlist with its hand-off SPEF, read as sign-off reads
the revised shift SDC:

======  ===========================================  =========================================
corner  setup, worst                                 hold, worst
======  ===========================================  =========================================
SS      +6,911.1 ps (``scan_en`` to a clock gate);   +34.9 ps; scan ports +54.7 ps
        scan ports +7,197.7 ps (``scan_in[0]``)      (``scan_in[1]``)
FF      +7,094.7 ps                                  +5.9 ps; scan ports +16.0 ps
                                                     (``scan_in[1]``)
======  ===========================================  =========================================

At the top, ``scan_en`` reaches both clock domains and has an input delay on
each, and is timed against each clock into that clock's own gates. Its
launch on the other clock is the same pin change seen against the wrong
edge, so that setup check is cut (``set_false_path -setup -through
scan_en``). The top's shift timing on the routed layout has not been measured
with the revised constraints.

IR drop
-------

The static drop budget is 3% per rail: 2.1% for the top, from the bumps to
the engine pins, and 0.8% for the engine, from its pins to its cells.
Sign-off takes each level's drop at the power of its workload run on the
final netlist with extracted parasitics, at the typical corner. The figures
below are from the last finished ``make signoff``, of commit 1096391 with
the top's global route from f440e73 (runs engine-14 and top-14).

======  ======  ==============================  ========  =================================================
level   share   measured at sign-off            power     workload run
======  ======  ==============================  ========  =================================================
engine  0.8%    0.42% on VDD, 0.34% on VSS      61.5 mW   engine bench ``+test=back_to_back +seed=1``
top     2.1%    1.73%                           292.2 mW  top bench ``+test=workload``, engines at 61.5 mW
======  ======  ==============================  ========  =================================================

The engine's bench has no run named for the workload, so sign-off takes its
first run. In the top's figure each engine counts at its own run's power.
Added up, the two levels drop 2.15% of the 3%. The own IR check judges that
sum in each ``make signoff``, and the records of engine-14 and top-14 do not
give its verdict. Every figure in this section is
an estimate (see section Typical-only memory views).

Input slew
----------

The engine's Liberty views give every input pin a ``max_transition`` of
320 ps, so the top's repair and sign-off hold the slew at the engine pins to
that limit. Each setup and hold check in the views is written twice, with no
input slew and at 320 ps, and the stricter value is kept, so the check holds
for any slew up to the limit. ``write_timing_model`` leaves out the engine's
5% derate, so each check also carries the slack that the derate costs from
its input, which was 44 to 56 ps for setup at SS (run top-12).

The comparison of every engine port, flat against the views, is made by
``port_slack_table.py`` beside the own check of flat timing (*Own sign-off
checks*, section Flat timing). It writes the table to
``func_port_slack.csv`` and the largest differences to
``func_port_slack.txt`` in its work folder. No record holds the table. Run
top-12 last produced it, on top-11's layout with the older views of run
engine-11, and gives its summary:

* At all 664 compared inputs the flat setup slack was lower than the view's,
  by 17 to 182 ps (median 98 ps).
* The difference followed the input slew, at about -40.5 ps plus -146.5 ps
  for each ns of slew (r = -0.99).
* 425 inputs saw more than 320 ps, up to 1,010 ps at ``u_engine3/ld_data[46]``.

The current views are meant to be conservative against flat timing at every
input within the limit (*Design review*, section Findings of the routed
runs, C5). No recorded run has compared them port by port, so how closely
they agree is not yet measured. Flat timing of top-12 with the views of run
engine-11 fails func setup by 75.8 ps into ``u_engine3`` and ``u_engine0``,
with hold at +0.05 ps (run top-12).

Typical-only memory views
-------------------------

The kit's fakeram macros (``fakeram7_256x256``, ``fakeram7_64x256`` and
``fakeregfile_64x64``) have a timing view at one typical corner only. These
figures rest on it and are estimates:

* Every setup and hold figure through a memory, at every corner and level,
  and the flat timing. The TT view is used at SS and FF with 10% derate
  instead of 5%.
* The engine's typical view, and through it the top's power and IR
  figures: 61.5 mW an engine (run engine-14), 292.2 mW for the top
  (run top-14) and the drops in section IR drop. Sign-off also assumes
  5 mW for each 64x256, 3 mW for each two-port and 9 mW for each 256x256
  macro.
* The frame store's clock advance of 150 ps, chosen for the 50 ps hold of
  the memory inputs.
* Slack before extraction, which also rests on estimated parasitics.

The kit has no layout for the fakeram macros, so both GDS files hold them as
empty cells under their LEF names. The kit's simulation models are missing
or wrong for this use, so simulate the netlists with the project's memory
models in ``rtl/macros`` (*Block turbo decoder specification*, section Cell
list).
