Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same terms. A
third review took the placed and global-routed runs and the parts of the
specification that had changed since the first one. Each
finding below is a case that was worked through the plan and failed there.
The specification carries every fix. The last column names the test or run
that covers the case; *Verification status* in the README says which of
those have been run and what they gave.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 64x256 and 256x256 memories have no write mask, so a loader that
       writes half a tile word per beat loses the first half when the second
       arrives.
     - serious
     - The loader holds the even beat and writes the whole word on the odd
       beat; the demapper sends both beats of a word back to back from an
       8-row double buffer. Plain memory models behind wrappers.
     - Engine bench runs ``test=load_gaps`` (random gaps between load beats) and
       ``test=back_to_back``; gate simulation with the project's memory models.
   * - R2
     - Table entries crossed one at a time, so a block could decode with
       half of an old and half of a new set, and a frame's two levels with
       different sets.
     - serious
     - Shadow registers and one commit; the set in force at a frame's
       level-1 load is bound to both of its blocks through ``ld_bank``;
       ``SET_FRAME`` reports the first frame of a set.
     - Top bench run ``test=commit``, checked against the model at the
       reported frame.
   * - R3
     - A clock gate whose enable was low in reset kept its registers
       unknown, and an engine's idle gate closed before its re-timed reset
       arrived.
     - serious
     - Every gate enable includes its bank's reset; each engine re-times
       ``rst_n`` on the ungated clock and keeps its idle gate open in
       reset; the scan script ties every SE to ``scan_en``.
     - Four-state reset simulation of the synthesized netlist; top bench
       run ``test=core_reset_traffic``; engine bench ``test=reset``.
   * - R4
     - With the core in reset, a status read or a table write waited for an
       acknowledge that never came; a fabric reset alone left the core with
       a phantom request.
     - serious
     - Four-phase crossings whose idle state is both sides' reset state;
       status reads are answered from the fabric's own copy; the core
       reloads the committed set after its reset.
     - Top bench runs ``test=ahb_in_core_reset`` and ``test=fabric_reset``.
   * - R5
     - A transfer in the first cycle after ``hresetn`` rose was lost,
       because the slave's reset went through a synchronizer.
     - serious
     - The AHB-Lite slave takes ``hresetn`` directly as a synchronous
       reset; only the core's copy is synchronized.
     - Top bench run ``test=first_access``.
   * - R6
     - A core reset in mid-output merged two frames on the bit port.
     - serious
     - ``bit_sof`` marks the first word of each frame, and the word after a
       core reset is always a first word.
     - Top bench run ``test=core_reset_output``.
   * - R7
     - M1, M2 and M6 all run horizontally, so the engine grid had no
       vertical layer and most rows and all four 64x256 macros were
       unpowered.
     - serious
     - Engine grid of M1 and M2 rails, M5 and M6 straps, pins on M6, macro
       M4 pins joined through M5.
     - The supply check after global placement in CI; sign-off ``grid`` and
       ``ir`` at the engine level.
   * - R8
     - The engine and centre outlines were too small for the cells with the
       approved library (57% instead of 53%).
     - serious
     - Engine about 132 x 162 um, centre about 141 x 162 um, die about
       742 x 186 um, re-derived from the first synthesis.
     - The floorplan rule script in CI; the die area goal at RTL freeze.
   * - R9
     - The level-2 pass needs 128 reads and 128 write-backs on one
       single-port memory and yields to input writes, so it takes about 290
       cycles, not 130.
     - minor
     - Budget of 290 cycles; slot occupancy about 6,785 cycles against
       7,200.
     - Top bench run ``test=workload`` (``cycles_per_frame``) with the
       frame store full.
   * - R10
     - With the bit port held off, the slicer's reads of one frame met
       another frame's level-2 pass and a third frame's input on one memory,
       with no defined order.
     - minor
     - Fixed order: input write, level-2 write-back, level-2 read, level-1
       read, slicer read.
     - Top bench run ``test=backpressure``.
   * - R11
     - With amplitude units, two samples that differ only in their dropped
       bit sliced differently.
     - minor
     - Samples are scaled to 8 LSB per amplitude unit, so every threshold is
       a multiple of 8 and ``y[7:1]`` keeps every decision; ties go to the
       upper point.
     - Model test of the slicer over all 256 sample values and four
       ``(b1, b2)`` pairs; the top vectors include samples on thresholds.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A second commit while a frame still decodes with the first set went
       into the bank that the frame's level-2 block was bound to, and an
       engine that chose its own spare bank could write a third set over the
       second.
     - serious
     - The top names the bank on ``cfg_bank`` and writes a set into the
       spare bank only when no unfinished frame is bound to it;
       ``COMMIT_PENDING`` shows a waiting set, and a commit during a
       transfer is refused with ERROR.
     - Top bench run ``test=commit_twice``.
   * - S2
     - A fabric reset right after a commit changed the held table data while
       the core was capturing it, so the core could put a mixture of two
       sets, or a metastable value, into force.
     - serious
     - The core captures into a staging register and uses the set only if
       no synchronized fabric reset and no falling request is seen before it
       is in force, and at least four core cycles after the capture.
     - Top bench run ``test=fabric_reset_commit``.
   * - S3
     - The fabric had only the shadow registers, so a reload after a core
       reset could send a half-written set, and a shadow write right after a
       commit could change the data before the core captured it.
     - serious
     - A committed copy in the fabric domain, loaded whole at the commit,
       is the only source of transfers and reloads and stays unchanged until
       the handshake completes.
     - Top bench runs ``test=ahb_in_core_reset`` and ``test=commit``.
   * - S4
     - After a core reset in mid-frame the equalizer resumed without
       ``smp_sof``, and a block that counted 1,024 beats from the first one
       taken would misalign every later frame.
     - serious
     - Beats are discarded after a core reset until ``smp_sof``, and an
       early ``smp_sof`` abandons the partial frame and starts a new one in
       the same slot.
     - Top bench runs ``test=core_reset_traffic`` and ``test=sof``.

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The engine's idle clock gate took its enable from ``ld_valid``,
       ``cfg_valid``, ``dec_rd_en`` and ``dec_release`` through two OR
       gates. With the 300 ps port budget and the gate about 400 ps ahead
       of the registers, it failed setup by 102 ps after global route
       (backend-01), and no back-end setting closed it. A registered wake
       alone opens the gate a cycle late and loses the first table write
       after a core reset, a release to an idle engine and beat 0 of a
       load.
     - serious
     - Every engine port is registered first on the free-running clock,
       and the logic behind the gate sees only these copies. The loader,
       the channel memories' enable, write and address, the decision
       request and address and the decision hold were already first
       stages, so ``dec_rd_data`` still returns at n+3 and ``dec_valid``
       still falls in the cycle after ``dec_release``. Table writes gain a
       write register and reach their entry a cycle later, which no block
       can observe. The enable comes from flops only (reset, a pending
       table write, a waiting or decoding block, any memory enable, a
       decision read in flight) and is open in reset.
     - ``scripts/check_gate_enable.py`` (fails on the previous RTL);
       engine bench run ``test=status,wake`` and top bench run
       ``test=ahb_in_core_reset`` (each request after an idle gap).
   * - T2
     - ``smp_sof`` and ``bit_ready`` passed up to 11 gates before their
       first register (top-03), although the floorplan registers every
       top port at its pin. Deciding acceptance a cycle after registering
       the sample inputs takes the ``smp_sof`` beat of frame f+1 right
       after beat 1,023 of frame f with no free slot. Advancing the bit
       port on a registered ``bit_ready`` takes a word twice or loses one.
     - serious
     - The sample port registers its inputs and the driven ``smp_ready``
       and handles each beat a cycle later. The next ``smp_ready`` is the
       ready after no beat, lowered through one gate when a beat that ends
       a frame is taken while no slot is free, so acceptance stays exact.
       ``bit_ready`` is only the load enable of the pin register, and a
       second word register behind it is refilled a cycle later. The
       AHB-Lite slave meets ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans``
       in one kept AND gate before each flop.
     - Top bench run ``test=backpressure`` (full frame store, ``smp_sof``
       right after a frame's last beat, a framer pause at every word
       position); ``scripts/port_depth.py``.
   * - T3
     - ``COMMIT_PENDING`` cleared when the set was in force, but
       ``TRANSFER_BUSY`` held until the acknowledge had fallen, about four
       fabric cycles later. Software that waited for ``COMMIT_PENDING`` to
       read 0 and then wrote COMMIT got ERROR, and the new set was never
       committed. After a core reset ``COMMIT_PENDING`` read 0 while the
       resend was still in progress.
     - serious
     - ``COMMIT_PENDING`` reads 1 while a set waits, while the request or
       the synchronized acknowledge is high, and through a core reset
       until the resend completes. It clears in the same cycle as
       ``TRANSFER_BUSY``, so a 0 means that the next COMMIT is taken.
     - Top bench run ``test=commit_twice`` (fails on the previous RTL).

The same review worked the input corner turn's four reads of each word per
half-iteration, the ``smp_sof`` alignment after a core reset and the
registered ``ld_ready`` through their cases, and found that they hold.

Findings of the routed runs
---------------------------

The routed runs of both levels failed in ways that no review of the plan
had worked through. Each finding below comes from a sign-off report or a
flow log and names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Repair after global route was off (set for GRT-0232 on the old
       grid), so nothing repaired the top between the placement estimate
       and the routed database. The routed top-11 carried hold of -57.9 ps
       at the fast corner where the tree stage read +9.9 ps, and 243 slew
       violations, worst 702.8 ps on a scan-enable buffer chain that the
       placement estimate left 165 um long.
     - serious
     - Repair after global route is on. Its estimate gives the routed hold
       within 13 ps on every endpoint under 20 ps. Its setup estimate is
       about 45 ps pessimistic, mostly in the clock tree, which is open.
     - top-12 (estimate against extraction on top-11; global route and
       route of the rebuilt top).
   * - C2
     - The load link's pop waits on the engine's ``ld_ready`` through the
       level select and a 137-bit load enable in one cycle. It is the worst
       setup path of every routed top (top-04 -270 ps, top-09 -70.4 ps,
       top-11 -39.4 ps on 125 endpoints).
     - serious
     - Open. The ECO brought it to -17.3 ps and did not close it, so the
       link needs an RTL change: a skid stage that takes any ready pause
       without a wide enable on ``ld_ready``, and an output register for
       each engine, because each FIFO output drives the pins of two
       engines and ``ld_addr`` already had -19 ps into the engine. top-14
       misses it by 26.2 ps and by 16.2 ps flat, so the change is required
       (V4); it has not landed.
     - top-11 ECO sign-off; top-12; top-14.
   * - C3
     - The scan chains were stitched at placement, so neighbours on a chain
       hung from different clock leaves. 5,394 of the top's 6,220
       hold-buffer chains ended on a scan input, and hold buffers took 8.95%
       of the top's cell area against 10%.
     - serious
     - The chains are re-stitched after the tree with each leaf's flops in
       a row. The tree stage inserts 1,961 hold buffers instead of 8,293
       (2.23% of the area). The engine's tree stage reorders its chains too
       (6,782 hold buffers instead of 10,417), and its routed hold buffers
       take 5.80% of its cell area instead of 9.37% (engine-14).
     - top-12; engine-14; scan shift simulation on the reordered tree.
   * - C4
     - The tree script and the ECO compared each port register's late clock
       arrival with a mean of midpoints, which put port registers about 5%
       of latency late. Sign-off found 37 of the top's 76 port registers
       over the 45.45 ps limit where the script saw none.
     - serious
     - Port registers are measured by their midpoint too (5c305e8). The
       engine passes with it: its port registers lie within 34.1 ps of
       the mean at SS (engine-14).
     - top-11 (sign-off figures reproduced); top-12; engine-14.
   * - C5
     - Flat timing of the top with its engines ran with 4,066 drivers
       without parasitics and gave setup -172.5 ps against -39.4 ps for the
       top against the engine's views, so neither figure could be trusted
       at the engines' edges.
     - serious
     - The 4,066 drivers have no wire at all, so the flat figure stands.
       The engine's views were wrong: their checks ignored the input slew
       (the top drove up to 1,010 ps, unseen without a slew limit on the
       pins) and the engine's own 5% derate. The views now take the
       stricter check of no slew and 320 ps, add the derate's cost per
       input and limit the input slew to 320 ps. Against flat timing they
       are then conservative at every input within the limit.
     - ``scripts/port_slack_table.py`` on top-11 with the old and the new
       views; ``scripts/flat_timing.py`` with its own bad cases (top-12).
   * - C6
     - ``make signoff`` from a clean checkout took 4 h 27 min without ECOs,
       and the two ECOs that take up every wire add about 3 hours, longer
       than a working session.
     - moderate
     - Repair after global route and the scan reorder shorten the top's
       tree stage from 58 to 14 minutes and leave a smaller ECO. The
       engine's part of a clean build now takes 1 h 48 min to its views
       and 2 h 9 min to its own checks (engine-14). Open: the ECO still
       routes every wire again (38 min at the engine), and the top's route
       and ECO follow the engine's views in series. The build of engine-14
       and top-14 took about 7 hours of stage time in all (the top's route
       1 h 30 min and ECO 1 h 25 min on 11 threads); the new schedule is W1.
     - top-12; engine-14; top-14; schedule-01.

Findings of the clean runs
--------------------------

The first routed run of top-12's fixes together, and the two clean builds
after it, gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The routed top-12 held 0.0 ps at the fast corner and +0.05 ps flat,
       while the global-route estimate that the last hold repair reads is
       off by up to 13 ps on endpoints under 20 ps. A margin over that band
       was set at 25 ps for the engine, which took in 8,051 endpoints
       between 15 and 25 ps (scan hops inside a clock leaf), ran 31 min,
       displaced every cell and left the incremental global route running
       for over 50 min.
     - serious
     - The margin is 15 ps at both levels, which covers the 13 ps band
       and takes in 97 engine endpoints (10 min 26 s for the stage). The
       engine's routed hold is +5.9 ps at FF with 5.80% of its cell area
       in hold buffers. At the top, 1,393 hold buffers then left overflow
       in the incremental route (GRT-0116), which now goes to detailed
       routing as the first route's does.
     - engine-13, engine-14; top-14: hold +8.8 ps at FF at sign-off and
       +5.85 ps flat.
   * - V2
     - The top's tree left one leaf's clock slew to the ECO (62.8 ps
       against 60 ps at TT on ``u_packer.write_data[108]/CLK``, top-12).
     - moderate
     - The top's tree sizes its clock drivers to 40 ps at the slow corner,
       as the engine's does (50.2 to 40.0 ps in four rounds, top-13). The
       engine's routed clock slew is 44.7 ps at TT (engine-14).
     - engine-14; top-14: 45.2 ps at TT.
   * - V3
     - Slew over 320 ps on 136 pins of the routed top-12, worst 405 ps on a
       load-link beat net, which the global-route estimate did not show.
     - serious
     - The repair after global route keeps a 30 ps slew margin at the
       top. On the routed top-14 the load-link beats and the scan enable
       are within the limit, and only nets into ``u_engine0``'s pins were
       over it (five on the base, one after the ECO: ``dec_rd_addr[2]`` at
       362.6 ps). Open on that pin, whose link register stands far from the
       engine.
     - top-14.
   * - V4
     - The load link's change (C2) is undecided: top-12 met the ``ld_ready``
       paths by +14.2 ps only against the old views, and flat timing failed
       by 75.8 ps on load-link paths into the engines.
     - serious
     - top-14 misses the ``ld_ready`` paths by 26.2 ps (ECO extraction) and
       16.2 ps flat, so the RTL change is required. It has not landed.
     - top-14; top-15 (Y2).
   * - V5
     - The global-route estimate was about 45 ps pessimistic on setup
       against the routed top, with 49 ps of capture-clock latency as the
       largest part (top-12).
     - moderate
     - Found: the global-route estimate gives the clock nets 35 to 65% more
       wire capacitance than extraction, which makes the capture clock 47.3
       ps (top-14, median of 3,542 endpoints) and 52.3 ps (engine-14) later.
       The early engine views now take the clock nets from the placement
       estimate (views-01). The repair after global route still reads the
       pessimistic clock, on the safe side.
     - top-14, engine-14, views-01; top-15 (Y4).

Findings of the clean builds and the build schedule
---------------------------------------------------

The two clean builds engine-13 and engine-14 with top-13 and top-14, and a
review of the plan's section "Build schedule" as first written, gave the
findings below. The schedule section was rewritten with the fixes of X1 to
X5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A clean ``make signoff`` took about 7 hours in series: the engine
       reached its routed views in 1 h 48 min before the top's tree began,
       and the top's detailed route and its ECO's full reroute took 1 h 30
       min and 1 h 25 min (top-14, 11 threads).
     - serious
     - The top is built against early views from the engine's tree, with a
       15 ps allowance at the engine pins and a per-pin comparison with the
       final views (``make engine-view-compare``). Every detailed route runs
       alone under a lock on 12 threads, in the order engine route, top
       route, engine ECO. Each stage records its times, threads and peak
       memory (``make stage-table``). The incremental ECO route gave no gain
       and stopped on DRT-1231 (eco-inc-01), so both ECOs still route every
       wire, and the expected time is about 6 h 25 min (schedule-01).
     - schedule-02 and the stage table of engine-15 and top-15.
   * - W2
     - top-14 put in 4,645 hold buffers at its tree and after global route,
       against 1,961 in top-12.
     - serious
     - By class (hold-01), scan hops took 1,491 and frame-store reads 1,368,
       with no buffer on an engine input and no overflow after the repair.
       The frame store's clock advance is 100 ps instead of 150, and the
       scan reorder prices hops between leaves by their skew: 2,319 buffers
       at the same stages from the same placement.
     - hold-01; top-15.
   * - W3
     - Read with the kit's Liberty, 220 of the engine's 244 ports had no
       timed path in shift mode, ``scan_in`` among them.
     - serious
     - The case value on the ``scan_en`` port disabled the kit clock gate's
       CLK to GCLK arc, which left every gated register unclocked. The
       shift SDC of both levels now holds the scan flops' SE pins, every
       engine port except ``clk`` is timed, and the flow's CI checks fail on
       an untimed port in shift (three bad cases).
     - The engine's shift timing on engine-14 (hold +5.9 ps at FF, scan
       ports +16.0 ps); the top's in top-15.
   * - W4
     - The hand-off SDC held at SS only.
     - moderate
     - One SDC per mode and corner for both levels, each compared port by
       port with the sign-off reading at its corner; ``make handoff`` fails
       on a difference over 0.001 ps (``make handoff-selftest``).
     - engine-14 at SS, TT and FF; the top only on its tree database.
   * - W5
     - No check measured the distance from a top port to its register; on
       top-14 all 71 core-clock port bits were 255.6 to 435.7 um away.
     - moderate
     - ``own-pinreg-top`` measures it on the routed top and fails over 20
       um (eight cases). The top's port registers and the registers that
       feed them are now fixed beside their pins before global placement,
       and late clusters get their own clock feed (5.63 um at most, tree
       stage within 17.8 ps of the mean on the pinned placement).
     - top-14 fails the check; top-15.
   * - X1
     - The engine's ECO closed the port-register skew by taking buffers out
       of delay chains, which a band on the early views could not allow.
     - serious
     - The engine's tree closes the skew to 45.45 ps less the allowance
       (30.6 ps at SS on engine-14's placement against 56.8 ps before), and
       the port paths are protected from every later repair and the ECO,
       with a check after global route and after the ECO.
     - The engine's clock checks in engine-15 (tree: 26.1 ps at SS).
   * - X2
     - The margin at the engine pins left out the top's own estimate error.
     - serious
     - The top's repairs before detailed route keep 15 ps plus the
       allowance at every engine pin and at every top register that
       captures an engine output.
     - The top's hold at FF in top-15.
   * - X3
     - Latency alone does not cover the pin arcs that the top times.
     - serious
     - Every pin's setup and hold checks and minimum and maximum
       clock-to-output are compared at SS and FF (views-01: 26.2 ps and
       14.0 ps toward hold risk with the new early views from the
       global-route database).
     - The per-pin comparison of engine-15.
   * - X4
     - A band miss stopped the build before the final views.
     - serious
     - A pin outside the allowance is listed and does not stop the build.
     - The record of engine-15.
   * - X5
     - Five hours rested on steps never measured.
     - moderate
     - The expected schedule is written before the run; the lock is flock
       on an open file (its test kills a holder with ``kill -9``).
     - The stage tables of schedule-02 and engine-15.

Findings of top-14
------------------

The records of top-14, hold-01, views-01, eco-inc-01 and schedule-01, the
load and configuration link RTL, the README and the pending list at d83156f
and the top's layout picture gave the findings below. No flow was run for
this review. The build that covers them is engine-15 with top-15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Synthesis merged the four engine-end copies of the configuration
       link into one set, which placement could only put at the mean of the
       four engines' pins, 326 um from engine 0. top-14 missed setup by
       49.6 ps on 22 of these endpoints, and its only slew violations were
       on ``u_engine0``'s input nets.
     - serious
     - Each copy is kept by an attribute in the RTL, and a check after the
       top's synthesis traces every engine's ``cfg_`` pins to flops of its
       own copy (it fails on the merged netlist with 67 problems,
       cfglink-01). The placement fixes each copy within 5.32 um of its
       engine's pins.
     - Setup and slew at the engine pins of top-15.
   * - Y2
     - The load link popped its shared FIFO on the far engine's
       ``ld_ready``, which drove the 137-bit head's load enable in the same
       cycle (-16.2 ps flat, -26.2 ps against the views in top-14).
     - serious
     - Each engine has its own set of four beat registers, written in turn
       from the centre's send registers and read through a mux whose
       one-hot select is a flop, with credit return to the centre.
       ``ld_ready`` reaches only narrow control flops. A bench forces
       engine ready pauses at every beat position, bit-exact. A pause
       cannot be caused from the top's pins, because the engines lower
       ``ld_ready`` only after a block's last beat and the link starts a
       pass only with ``ld_ready`` high, so the pause bench runs in CI
       beside the sign-off bench and not inside it.
     - Flat timing in func and the top's mutants in top-15.
   * - Y3
     - top-14's ECO changed 98 cells, took up 44,661 of 44,746 nets (1 h 24
       min) and read -49.6 ps after the new route against -29.6 ps after
       its repair. A full reroute moves timing as much as the ECO repairs.
     - serious
     - The ECO first measures the routed base against the sign-off figures
       and keeps it as the result when it meets them all. Where it runs, it
       sizes and swaps threshold in place first, adds cells only in free
       sites with the placed cells locked, and routes only the nets it
       changed. The full reroute is the fallback and records its cause.
     - The ECO records of engine-15 and top-15.
   * - Y4
     - The global-route estimate gives the clock nets 35 to 65% more
       capacitance than extraction, so repair after global route chases
       about 47 ps of setup that is not there (``u_engine0/cfg_data[5]``:
       -175.1 ps estimated, -36.3 ps extracted).
     - moderate
     - Not yet as asked. No routed top existed on the machine to fit the
       clock nets' values per layer, so the top's global-route stage takes
       the clock nets from the placement estimate, which gave 3,603 fF
       against 3,390 fF extracted and 4,281 fF from the global-route
       estimate on engine-14 (estimate-01). The table and the fit per layer
       wait for the routed top-15 (``make clock-rc-table``). The engine
       keeps its estimate.
     - The estimate against extraction table of top-15.
   * - Y5
     - Sign-off counted ``u_frame_store.demap_rdata[233]`` among the top's
       port registers, 61.6 ps after their mean on a leaf of its own, and
       why it counted was not traced.
     - moderate
     - Sign-off counts the first and last flop of each of the top's scan
       chains among the port registers, because it times ``scan_in`` and
       ``scan_out`` in func. The scan reorder after the tree picks each
       chain's last flop anew, and top-14's chain ended on that frame-store
       register, behind a clock gate and alone on its leaf. The top's tree
       now counts the chain ends as port registers and ends each chain on a
       flop within 25 ps of the mean (a dev tree of d83156f: a chain end
       moved from 177.6 ps to 2.1 ps, port skew 10.4 ps at SS).
     - The port-register skew of top-15.

Review of the load link change
------------------------------

The load link's change was reviewed before it was merged, with only the
requirements, the specification's section "Load links" and the change. The
review simulated the link alone with a demapper and an engine model (random
resets, random pauses at every beat position) and ran bounded and inductive
proofs of a copy. It found no failing case in the order, the data, the
credits, the resets or the level switch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Nothing placed the far register sets beside their engines, so the
       placer could leave a set near the demapper and ``ld_ready`` and the
       mux output would cross the strip again.
     - serious
     - The placement fixes every register of a set within 30 um of its
       engine's ``ld_`` pins or stops with an error (beats within 27.8 um,
       loadplace-01).
     - loadplace-01; setup into the engine pins in top-15.
   * - L2
     - The send strobe crosses the long wire into the beats' write enables.
     - moderate
     - No change. The enable of each entry reaches one clock gate, not 136
       flops, and the path had +207.4 ps at placement (loadplace-01).
       Writing every cycle, as proposed, would keep one entry's clock
       running at all times.
     - Setup of the send paths in top-15.
   * - L3
     - The diff under review formed ``ld_valid`` from the next count, the
       file from the old one.
     - moderate
     - The landed file is the one that the proof, the cone check and the
       benches run on in CI.
     - CI.
   * - L4
     - The seven quiet cycles before a pass are more than the engine needs.
     - minor
     - Kept, with the reason in the specification. They cost seven cycles
       a pass, and the workload run stays at 1,164.5 cycles a frame.
     - Top bench workload run.
   * - L5
     - ``DEPTH`` is a parameter, but the counts are 3 bits and the credit
       loop is four cycles, so another depth breaks the link or its rate.
     - minor
     - The specification states that the depth is 4 and why.
     - None.
   * - L6
     - ``can_send`` is high during reset, and a take without a credit would
       wrap the count.
     - minor
     - The demapper is reset with the link and takes only on ``can_send``,
       which the specification now states. The proof assumes it.
     - The link proof.
   * - L7
     - The beat outputs are undefined from reset until the first beat.
     - minor
     - The specification says they are undefined while ``ld_valid`` is low.
     - Gate-level bench runs from random starts.
   * - L8
     - The section left out ``ready_seen``, the centre registers and the
       send contract, and gave the wrong moment for ``can_send``.
     - minor
     - Corrected in the specification.
     - None.
   * - L9
     - The two links grow to about 2,250 flops, 7% more top logic area.
     - minor
     - Counted in the placement of loadplace-01 (channel density 27.8 to
       31.2% over the pins).
     - top-15 utilization.
   * - L10
     - The sets' scan flops sit at four places along the strip, and
       ``ld_ready`` reaches ``ready_seen`` through few gates.
     - minor
     - Scan chains are stitched by location and reordered by clock leaf,
       and hold repair covers the short paths.
     - Scan shift and hold in top-15.
