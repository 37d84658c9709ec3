# Cocos-BTC block turbo decoder

`btc_top` decodes the multilevel-coded 256-QAM of one E-band backhaul link on
ASAP7 at 1.1 GHz. It takes two symbols a cycle from the equalizer, keeps six
frames in three 256x256 SRAMs, decodes the extended BCH(64,51) and
BCH(64,57) product codes of levels 1 and 2 with four iterations of the
Chase-Pyndiah update on four hardened `btc_engine` partitions, slices the
uncoded levels 3 and 4, and sends 14,042 information bits a frame to the
framer. Tables and code selection are programmed over AHB-Lite.

![Routed btc_top with its four engines](runs/top-routed.png)

![Routed btc_engine](runs/engine-routed.png)

The design is **not signed off**. The RTL is frozen at commit 4d87f8b
(engine RTL from 59eabc1): later RTL changes need a reason from a report, a
review or a failing test. The engine gives **SIGNOFF PASS** with every own
check passing in a clean-checkout `make signoff` of commit 1096391
(runs/engine-14.rst), its first routed build with the scan chains ordered by
clock leaf and the port registers measured by their midpoint. That build's
top was stopped in its global route, where a dev build of the same stage had
stopped on GRT-0116 after the hold repair (runs/top-13.rst), and restarted
from there with the fix of commit f440e73; it had not finished routing when this README was written, so the top
has no sign-off run against the current engine views. The last routed top
(runs/top-12.rst, older views) met setup and hold at sign-off but had 136
pins over the slew limit, one clock pin at 62.8 ps, and failed flat timing.
Open items stand in `signoff/pending`.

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
| engine setup | no violation at sign-off | +8.1 ps at the slow corner, extracted, after the ECO | engine-14 | 1096391 |
| engine hold | no violation at sign-off | +5.9 ps at the fast corner, extracted, after the ECO | engine-14 | 1096391 |
| engine clocks | port registers within 45.45 ps of the mean, clock slew at most 60 ps | 34.1 ps (port registers measured by their midpoint), 44.7 ps at the typical corner | engine-14 | 1096391 |
| engine routing | no DRC marker | 0 markers after the ECO's detailed route; signoff drc and lvs pass | engine-14 | 1096391 |
| engine IR drop | at most 0.8% | 0.42% on VDD, 0.34% on VSS | engine-14 | 1096391 |
| engine power | | 61.5 mW on the engine bench workload (estimate: typical-only memory views) | engine-14 | 1096391 |
| hold buffers | under 10% of cell area | 5.80% in the engine after the ECO (7,123 buffers) | engine-14 | 1096391 |
| SLVT share | under 25% per level | 1.4% in the engine after the ECO | engine-14 | 1096391 |
| withdrawn cells | none in any netlist | none in the synthesized, tree, routed and ECO engine netlists | engine-14 | 1096391 |
| top setup after the tree | | -28.2 ps, hold +9.8 ps (placement parasitics, engine-11 views), 1,961 hold buffers with the scan chains ordered by clock leaf (8,293 without) | top-12 | 9ac43ba |
| top global route | no overflow | no overflow, 707,574 um of wire; the estimate after repair gives setup -14.4 ps (about 45 ps pessimistic) and hold +10.0 ps | top-12 | 9ac43ba |
| top detailed route | no DRC marker | 0 markers after 8 passes (1 h 47 min on 8 threads, 26.9 GB peak); signoff lvs passes | top-12 | 9ac43ba |
| top timing after routing | no violation at sign-off | setup +14.2 ps, hold 0.0 ps at the fast corner, port registers within the limit, 136 slew violations, one clock pin at 62.8 ps at TT, without an ECO | top-12 | 9ac43ba |
| top IR drop | at most 2.1% | 1.74% at sign-off (293.1 mW) | top-12 | 9ac43ba |
| top hold buffers | under 10% of cell area | 2.86% in the routed top (11.19% in top-11's ECO result, before the scan reorder) | top-12 | 9ac43ba |
| flat timing of the top with four engines | no violation | func: setup -75.8 ps into the engines' inputs, hold +0.05 ps; shift passes; every driver with a load annotated | top-12 with engine-11 | 9ac43ba |
| sign-off | SIGNOFF PASS at every level | engine SIGNOFF PASS (28 checks) with its own checks passing, in the second clean `make signoff` and a repeat with `--record`; top: last sign-off SIGNOFF FAIL (top-12: 25 pass, setup and hold met, clocks (one pin), electrical (136 slews) and record open); the clean build's top (top-14) had not finished routing | engine-14, top-12 | 1096391, 9ac43ba |

The commit column gives the RTL and constraints that each run used. Slack
before extraction rests on estimated parasitics and on the typical-only
fakeram views with a 10% derate, so it is an estimate.

## Verification status

| check | engine | top |
|---|---|---|
| model tests (`make model-test`) | 32 pass | |
| SISO unit bench, 400 codewords | pass at P = 4 to 8 | |
| signoff `bench`, 12 runs each | 12 pass | 12 pass |
| signoff `coverage` | 600 of 600 lines, 359 of 359 branches | 1,506 of 1,506 lines, 837 of 837 branches (one exclusion with its reason) |
| signoff `mutants` | passes: 29 of 30, control 15 of 20 (75%), each of the 6 survivors argued equivalent in `tb/btc_engine_tb.rst` | passes: 30 of 30, control 19 of 20, the survivor argued equivalent in `tests/top/notes.rst` |
| idle gate enable from flops only (`scripts/check_gate_enable.py`) | pass | |
| top ports before their first flop (`scripts/port_depth.py`): core-clock and AHB-Lite control inputs at most 2 gates, address-phase inputs at most 10 (deepest 8) | | pass |
| own checks on their bad cases | 42 pass (`make ci` on commit 11244dd) | |

The function figures come from `make ci` on a clean checkout of commit 11244dd (`signoff run --only lock,design,bench,coverage,mutants`).
Engine bench runs are named `+test=a,b`: a run may hold
several tests with a short core reset between them (`tb/btc_engine_tb.rst`).
The top bench's runs and checks are listed in `tests/top/notes.rst`.

## Known weaknesses

- The top has not been routed against the current engine views, so its hold
  margin, clock slew, slew by net class, load-link paths and flat timing with
  the engines are unjudged (design review V1 to V5).
- The global-route estimate's setup pessimism (about 45 ps on top-12) is not
  explained.
- The incremental ECO route and its fallback have not run to the end on a
  routed block, and the cause of the earlier DRT-1231 stops is open
  (runs/engine-14.rst). Both levels route every wire again after an ECO.
- The hand-off SDC files give port delays for the slow corner only; the
  integration notes give the offset at the fast corner (engine-14). The
  top's hand-off files have been built only from its clock-tree database.
- Read as sign-off reads them, the engine's shift constraints leave 220 of
  its 244 ports with no timed path, `scan_in` included. This was seen while
  the hand-off SDC was checked and has not been looked into.
- No check enforces the rule that every top port on the core clock is
  registered within 20 um of its pin.
- `scripts/unit_sizes.py` reports sizes and has not been seen to fail on a
  bad input.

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
| `make engine-cts engine-route engine-final engine-handoff` | the engine's clock tree, route, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make top-cts top-grt top-route top-final` | the top's clock tree, route and GDS against the engine's views |
| `make engine-eco`, `make top-eco` | the routed level's ECO (`flow/scripts/eco.tcl`): clock cells upsized for clock slew, buffers taken out of the delay chains above late port registers, slew, setup and hold repaired, every signal net routed again from its guides, and the result finished to GDS as the flow variant `eco` beside `base`; the hand-off views, sign-off and own checks read `eco` |
| `make engine-signoff`, `make top-signoff` | the whole `signoff run` of one level |
| `make own-checks` | the project's own checks on the routed levels (`doc/own_checks.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the own checks |
| `make handoff` | the views that chip integration receives, copied into `build/handoff` with a `manifest.txt` of each file's size and SHA-256: `engine/` (GDS, LEF, Liberty and SPEF per corner, netlist, and SDC per mode), `top/` (GDS, netlist, SPEF per corner extracted from the routed top, and SDC per mode) and `lib/` (the approved and withdrawn cells and the filtered Liberty views). The SDC files (`btc_engine_func.sdc`, `btc_engine_shift.sdc`, `btc_top_func.sdc` and `btc_top_shift.sdc`) are written by OpenSTA from the constraints as sign-off reads them, on the routed layout with the hand-off SPEF and the tree propagated (`flow/scripts/handoff_sdc.tcl`). They source nothing, and every port delay is a number. These numbers hold at the slow corner only, because the port budgets count from the registers' clock arrival, which is about 170 ps earlier in the engine at the fast corner. Both levels are built first through their stage targets. With `HANDOFF_PREREQUISITES=` the results already in `build/` are taken as they are. The target fails on a file that is missing, empty, unlike the manifest or no longer a view, and `make handoff-check` checks a folder on its own |
| `python3 -m model.btc.vectors` | writes the vectors in `tests/cases` from the reference model |

`make ci` took 11 min 48 s on a clean checkout of commit 11244dd on this 15-core machine. Its quick tests, the function checks of both levels and the flow run side by side in one `make -j8`, the flow at 4 threads and each sign-off run at 4. A clean `make signoff` ran beside it on 11 threads at nice 19, so the machine was not idle, but that build took only the cycles that CI left. The top's mutation checks (8 min 22 s) set the time. On commit 4443461 it took 16 min 41 s beside the top's detailed route on 11 threads at nice 19, which held 24 GB of memory.

`build/` holds every result and is rebuilt by content: a stage runs again
when the hash of its inputs changes.

`runs/` holds a record of each run that decided something, and
`runs/runs.csv` a row for each stage of a run. Its `area_um2` is the flow's
design area (standard cells and macros), `die_area_um2` the outline that
sign-off read, and a blank cell a figure that the run did not report or
that was not kept. `make pictures` draws the layout pictures from the ECO
results (`flow/scripts/engine_picture.py` and `top_picture.py`). The documents are in `doc/`: the
specification, the interface, integration notes, the design review, the
model and the own checks.
