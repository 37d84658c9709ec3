# Cocos-BTC block turbo decoder

`btc_top` decodes the multilevel-coded 256-QAM of one E-band backhaul link on
ASAP7 at 1.1 GHz. It takes two symbols a cycle from the equalizer, keeps six
frames in three 256x256 SRAMs, decodes the extended BCH(64,51) and
BCH(64,57) product codes of levels 1 and 2 with four iterations of the
Chase-Pyndiah update on four hardened `btc_engine` partitions, slices the
uncoded levels 3 and 4, and sends 14,042 information bits a frame to the
framer. Tables and code selection are programmed over AHB-Lite.

![Routed btc_top with its four engines, before its ECO](runs/top-routed.png)

![Routed btc_engine](runs/engine-routed.png)

The design is **not signed off**. The RTL is frozen at commit 0bb1a8a
(engine RTL from 59eabc1). Its one change since the layouts before 25
December is in the top's control block: the status snapshot holds its
value through a core reset, and the synchronizers of each domain's reset
into the other and the status sender's acknowledge synchronizer take no
reset, so that `STATUS.CORE_RESET` follows `rst_n` from the first cycle
after `hresetn` rises. The engine's layout of this RTL (relayout-02,
runs/relayout-02.rst) gives **SIGNOFF PASS** with the release bars: setup
+12.1 ps, hold +11.1 ps, port-register skew 29.4 ps against 45.45 ps, IR
drop 0.47%, and every own check of the engine passes. The top of the same
build is routed with no violation, but its extracted routed base misses
setup by 216.7 ps and hold by 202.6 ps, with one port register 189.7 ps
after the mean: three of its clock nets cross engine 1 with 159 um of wire
and no buffer, which the placement estimate that its tree balanced puts
about 230 ps early. It has no ECO result against the engine's final views
(the ECO's full reroute, after DRT-1231, was at 1,645 violations after
nine passes and was stopped), sign-off, own checks, flat
timing or hand-off views. Open items stand in `signoff/pending`.

## Targets and measured results

| target | required | measured | run | commit |
|---|---|---|---|---|
| sustained throughput | 1 frame per 1,200 cycles | 1,164.5 cycles per frame, bit-exact | top bench `test=workload` | 4d87f8b |
| half-iteration | at most 290 cycles | 290 cycles | engine bench, all runs | 59eabc1 |
| block | 2,352 cycles (plan) | 2,329 cycles | engine bench | 59eabc1 |
| engine size | about 27,000 cells | 59,355 cells and 8,502 flops after synthesis, at P = 4 (the smallest setting); the estimate was corrected after the first synthesis (specification, sizes from synthesis) | engine-08 | 59eabc1 |
| top size | about 15,000 cells of the top's own logic | 35,496 cells after synthesis; the estimate was corrected after the first synthesis (specification, floorplan section) | top-05 | 4d87f8b |
| engine outline | at most 28,400 um2 | 153.36 x 183.60 um (28,157 um2) at 53% | engine-08 | 59eabc1 |
| top outline | at most 175,000 um2 | 828.36 x 209.52 um (173,558 um2) | top-05 | 4d87f8b |
| engine setup | no violation at sign-off | +12.1 ps at the slow corner, extracted, in both modes | relayout-02 | 4243fbb |
| engine hold | no violation at sign-off | +11.1 ps at the fast corner, extracted, in both modes | relayout-02 | 4243fbb |
| engine clocks | port registers within 45.45 ps of the mean, clock slew at most 60 ps | 29.4 ps, 0 of 379 port registers over the limit; clock slew 53.5 ps at the typical corner | relayout-02 | 4243fbb |
| engine routing | no DRC marker | 0 markers; signoff drc and lvs pass | relayout-02 | 4243fbb |
| engine IR drop | at most 0.8% | 0.47% | relayout-02 | 4243fbb |
| engine power | | 61.5 mW on the engine bench workload (estimate: typical-only memory views) | relayout-02 | 4243fbb |
| hold buffers | under 10% of cell area | engine 5.31% (6,493 buffers) | relayout-02 | 4243fbb |
| SLVT share | under 25% per level | engine 0.8% in its final netlists | relayout-02 | 4243fbb |
| withdrawn cells | none in any netlist | none in the engine's synthesized and routed netlists and the top's synthesized netlist, checked by their stages | relayout-02 | 4243fbb |
| top global route | no overflow | no overflow after the repair; setup -91.3 ps at SS on the load link at the estimate, hold at its 15 ps margin; port registers within 6.9 ps of the mean at SS and 29.3 ps at FF after the tree | relayout-02 | 647f4ed |
| top detailed route | no DRC marker | 0 violations after the route (92.0 min on 12 threads, 27.7 GB peak), 730,895 um of wire | relayout-02 | 647f4ed |
| top timing after routing | no violation at sign-off | no sign-off yet. The ECO's measure at sign-off's limits on the extracted routed top: setup -216.7 ps, hold -202.6 ps, 14 slew pins (up to 908.5 ps), port skew 189.7 ps, clock slew 80.5 ps at TT before the ECO; -194.7 ps, -4.2 ps, 3 pins, 189.8 ps and 75.5 ps after its repair, on the routed wires of the cells it kept. Three of the top's clock nets cross engine 1 with 159 um of wire and no buffer; the worst takes 341.1 ps routed and brings its loads' clock 234.8 ps later than the estimate that the tree balanced (runs/relayout-02.rst) | relayout-02 | 4f6b62c |
| top IR drop | at most 2.1% | not measured on this RTL | | |
| top hold buffers | under 10% of cell area | not measured on this RTL | | |
| flat timing of the top with four engines | no violation | not run on this RTL | | |
| top ports registered within 20 um of their pins | every core-clock port | 73 port registers fixed within 8.37 um of their pins at placement; not measured after a route | relayout-02 | 4243fbb |
| sign-off | SIGNOFF PASS at every level | engine SIGNOFF PASS with the release bars (28 checks pass; lock, frozen, antenna, rebuilt, levels and faults not applicable); the top has no verdict | relayout-02 | 4243fbb |

The commit column gives the RTL and constraints that each run used. Slack
before extraction rests on estimated parasitics and on the typical-only
fakeram views with a 10% derate, so it is an estimate.

## Verification status

| check | engine | top |
|---|---|---|
| model tests (`make model-test`) | 32 pass | |
| SISO unit bench, 400 codewords | pass at P = 4 to 8 | |
| signoff `bench`, 12 runs each | 12 pass | 12 pass (16 tests) |
| signoff `coverage` | 600 of 600 lines, 359 of 359 branches | 1,545 of 1,545 lines, 854 of 854 branches (one exclusion with its reason) |
| signoff `mutants` | passes: 29 of 30, control 15 of 20 (75%), each of the 6 survivors argued equivalent in `tb/btc_engine_tb.rst` | passes: 30 of 30, control 19 of 20, the survivor argued equivalent in `tests/top/notes.rst` |
| idle gate enable from flops only (`scripts/check_gate_enable.py`) | pass | |
| top ports before their first flop (`scripts/port_depth.py`): core-clock and AHB-Lite control inputs at most 2 gates, address-phase inputs at most 10 (deepest 8) | | pass |
| one configuration link copy per engine after the top's synthesis (`scripts/check_link_copies.py`) | | pass, 4 copies of 16 flops (run cfglink-01) |
| own checks on their bad cases | 87 pass, with the ECO report (3) and port-register set (3) cases; view comparison (16), port path (12), ECO figure (7), shift and hand-off cases pass too (`make ci` on commit 4243fbb) | |

The function figures come from `signoff run --only lock,design,bench,coverage,mutants`: the engine's from `make ci` on a clean checkout of commit 11244dd, the top's on commit a46dd52.
Engine bench runs are named `+test=a,b`: a run may hold
several tests with a short core reset between them (`tb/btc_engine_tb.rst`).
Top bench runs chain tests the same way, with a full power-on sequence of both
resets and the bench between two tests. The top bench's runs and checks are
listed in `tests/top/notes.rst`.

## Known weaknesses

- No build has yet signed off the top. The engine's tree now balances 379
  port registers and took 134.1 min on 8 threads (60.7 min for 370 in
  relayout-01), and each engine ECO round took about 90 min with its full
  reroute, so a `make signoff` from an empty build folder no longer fits in
  one session on this machine (runs/relayout-02.rst).
- The ECO's second round repairs what the first round's full reroute broke,
  but its own route can stop on DRT-1231 and fall back to a full reroute
  again, after which no round is left. In relayout-02 the engine's second
  round met the seven slews that the first left (up to 322.1 ps against
  320 ps), its route stopped on DRT-1231 once more, and the full reroute
  then met every figure. A last round that still breaks a repaired figure
  is reported, the build goes on, and `own-eco-engine` or `own-eco-top`
  fails.
- Only the first test of a top bench run starts from a real power-on; the
  tests after it start with what the memories and the flops without reset
  hold, so the power-on tests must come first (`tests/top/notes.rst`).
- The ECO's routes of only the changed nets stop on DRT-1231, on pins of
  nets that the ECO did not touch: in engine-15 after 42 and 47 minutes
  (runs/build-15.rst), in relayout-01 after 19 and 21 minutes, and in
  relayout-02's first round after 23 and 25 minutes, before a full reroute
  of 39 minutes, and in its second round after 18 minutes. The top's ECO in
  relayout-02 stopped so after 7 and 16 minutes, and its full reroute of
  44,288 nets, after 5,211 added cells, still had 1,645 violations after
  nine passes.
  In engine-15 each stop came from a kept wire that ends on its pin exactly
  on a gcell line with every access point beyond it, and the ECO's clock slew repair left two new clock nets
  without parasitics, which cost 15 ps of hold and 166 hold buffers
  (runs/eco-trace-01.rst). A fix for the wire ends, and a fitted estimate
  of the nets that the clock repair changes, which took the replayed hold
  after sizing to +0.32 ps with no hold buffer (runs/eco-clock-01.rst),
  were never merged and were lost with the machine, so the ECO runs without
  them and keeps its retry and full reroute.
- The top of top-15 misses setup by 128.8 ps after global route on 286
  load-link paths into the engines' `ld_` pins, although the link's
  registers stand beside their engines. The engine-side sets clock up to
  201 ps after the clock mean, on branches that the tree does not balance
  because it balances only port registers, and engine 0's configuration
  copy stands 206 ps late the same way (runs/top15-grt.rst). The release
  run built the same load link and read -124.7 ps there, relayout-01
  -112.6 ps and relayout-02 -90.7 ps.
  A tree step that clocks the sets from their own engine's clock, on feeds
  around the macros, passes every `ld_` input on top-15's tree database
  (+14.8 ps) and reads 19.4 ps of port skew, but leaves -166.7 ps on
  `ld_ready` through the old repair's hold buffers, moves misses of up to
  -51.2 ps onto paths from the centre into the sets, and has had no repair
  or route after it (runs/linkclock-01.rst). That step was never merged
  and was lost with the machine.
- The sign-off bench cannot make an engine pause a load, because an engine
  lowers `ld_ready` only after a block's last beat and the link starts a
  pass only with `ld_ready` high. The pauses are forced at the engine ports
  by a bench that runs in CI beside the sign-off bench
  (`tests/top/run_load_pause.sh`), so sign-off mutants in the link's pause
  logic can survive there.
- The top's tree takes clock wires across the engines. In relayout-02 three
  two-pin clock nets cross engine 1 at mid-height, 159 um with no buffer,
  because no buffer can stand on the engine. The tree and the global route
  estimate clock nets from placement (runs/estimate-01.rst), which puts one
  of them 235 ps earlier than its extracted delay (341.1 ps over the
  crossing), so the tree balanced registers whose routed clock comes about
  230 ps late, and the routed top misses setup by 216.7 ps and hold by
  202.6 ps (runs/relayout-02.rst). No tree step yet keeps clock wires off
  the engines.
- The top's port registers fixed at their pins passed after top-15's global
  route (worst setup +25.9 ps, hold +15.4 ps). They have not been read
  after a detailed route.
- The hand-off files of the top have been built only from its clock-tree
  database; the per-corner hand-off SDC has been compared on engine-14 and
  on the top's tree database only.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, `sta`, KLayout and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, SISO unit bench, own-check and cell-check self-tests, the idle-gate and port-depth checks, signoff `lock,design,bench,coverage,mutants` at both levels, the engine flow through global placement with its checks, and signoff `--early` at both levels |
| `make` | the approved library, both levels through placement with the CI checks of the flow, and every hand-off view (`make handoff`), for which both levels are built through routing and the ECO |
| `make engine-place`, `make top-place` | one level through placement |
| `make engine-cts engine-grt engine-route engine-final engine-handoff` | the engine's clock tree (which closes the skew of the port registers, those that a sign-off mode times at a data, scan or reset port, and protects the port paths), global route, detailed route, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make engine-tree-views`, `make engine-view-compare` | the early engine views from its tree that the top is built against, and the pin-by-pin comparison of the early and final views at SS and FF against `ENGINE_PIN_ALLOWANCE_PS` (15 ps) |
| `make stage-table` | the start, end, threads and peak memory of every stage of the build (`build/stage_times.tsv`) |
| `make top-cts top-grt top-route top-final` | the top's clock tree, route and GDS against the engine's views |
| `make engine-eco`, `make top-eco` | the routed level's ECO (`flow/scripts/eco.tcl`) as the flow variant `eco` beside `base`, which the hand-off views, sign-off and own checks read. It first measures the routed base against sign-off's limits (setup and hold at every corner, slew and capacitance, port-register skew at every corner, clock slew at TT), and a base that meets them all is copied unchanged as the result. Otherwise it repairs only what the base misses, sizing and threshold swaps first and new cells in free sites after, routes only the nets that it changed, and routes every wire again only when that fails. When the routed result misses a figure that the repair had met, a second round repairs and routes that result (`ECO_ROUNDS`, `scripts/check_eco_report.py`), and the first round's folders stay beside it as the variant `eco_round1`. `eco.rpt` in the variant's reports folder gives the figures before and after each step, the cells changed, the nets routed and the time of each step |
| `make engine-signoff`, `make top-signoff` | the whole `signoff run` of one level |
| `make own-checks` | the project's own checks on the routed levels (`doc/own_checks.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels with the release bars (`--release`, under which an open item fails) and the own checks. The engine's stages up to its tree run first on 8 threads (`SIGNOFF_TREE_CORES`), then three jobs share the machine, 3 threads a stage and 12 for each detailed route or ECO |
| `make handoff` | the views that chip integration receives, copied into `build/handoff` with a `manifest.txt` of each file's size and SHA-256: `engine/` (GDS, LEF, Liberty and SPEF per corner, netlist, and SDC per mode and corner), `top/` (GDS, netlist, SPEF per corner extracted from the routed top, and SDC per mode and corner) and `lib/` (the approved and withdrawn cells and the filtered Liberty views). The SDC files (for example `btc_engine_func_slow.sdc`, one for each level, mode and corner SS, TT and FF) are written by OpenSTA from the constraints as sign-off reads them at that corner, on the routed layout with the hand-off SPEF and the tree propagated (`flow/scripts/handoff_sdc.tcl`), and each is read back alone and compared port by port with the sign-off reading at its corner: a slack more than 0.001 ps off fails the target (`make handoff-selftest` shows it failing on a 1 ps change). They source nothing, and every port delay is a number counted from the clock edge at the clock port. Both levels are built first through their stage targets. With `HANDOFF_PREREQUISITES=` the results already in `build/` are taken as they are. The target fails on a file that is missing, empty, unlike the manifest or no longer a view, and `make handoff-check` checks a folder on its own |
| `python3 -m model.btc.vectors` | writes the vectors in `tests/cases` from the reference model |

`make ci` took 11 min 48 s on a clean checkout of commit 11244dd on this 15-core machine. Its quick tests, the function checks of both levels and the flow run side by side in one `make -j8`, the flow at 4 threads and each sign-off run at 4. A clean `make signoff` ran beside it on 11 threads at nice 19, so the machine was not idle, but that build took only the cycles that CI left. The top's mutation checks (8 min 22 s) set the time. On commit 4443461 it took 16 min 41 s beside the top's detailed route on 11 threads at nice 19, which held 24 GB of memory. On commit ea4397d, with the new schedule, shift and port path cases, it took 21 min 36 s beside the top's sign-off run on 11 threads.

`build/` holds every result and is rebuilt by content: a stage runs again
when the hash of its inputs changes.

Trace scripts of earlier runs stay in `runs/`, outside the build and CI,
each run from the checkout of the commit that its record names:
`runs/top15-grt.tcl` and `runs/top15-grt-feed.tcl` at 362ba7e,
`runs/releasegrt-scan.tcl` at e45fdf1, and `runs/linkclock-01.tcl` at
e5c158d, a commit lost with the machine together with the
`flow/scripts/top_link_clock.tcl` that it sources. No ECO or metal-change
patch is kept outside the flow: the ECO is the scripted stage
`flow/scripts/eco.tcl`.

`runs/` holds a record of each run that decided something, and
`runs/runs.csv` a row for each stage of a run. Its `area_um2` is the flow's
design area (standard cells and macros), `die_area_um2` the outline that
sign-off read, and a blank cell a figure that the run did not report or
that was not kept. `make pictures` draws the layout pictures from the ECO
results (`flow/scripts/engine_picture.py` and `top_picture.py`). The documents are in `doc/`: the
specification, the interface, integration notes, the design review, the
model and the own checks.
