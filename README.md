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
review or a failing test. One `make signoff` from a clean checkout of
commit 5bef9c6 rebuilt both levels to GDS in 4 h 27 min and ended FAIL
(runs/top-09.rst). The engine routed to no marker, and its whole sign-off
run passed 24 checks, IR drop (0.41%) and the control mutants among them,
with setup (-10.7 ps), port-register skew, clock slew and scan-enable slew
still open (runs/engine-10.rst). The top routed to no marker and its run
failed on IR drop (4.96% at one engine, not yet analysed), its power
record, setup (-70.4 ps) and hold, slew, clock skew and slew, the engine
LEF match, DRC at one engine corner, LVS shorts, the levels check and the
gate-level bench and crossing list. The bench and crossing fixes, the
engine abstract that is the same at every stage and the top's clock tree
changes came after that rebuild: the first two were shown on the
synthesized and placed top, the abstract on its own test top, and the tree
changes at the tree's estimate only. Open items stand in `signoff/pending`.

## Targets and measured results

| target | required | measured | run | commit |
|---|---|---|---|---|
| sustained throughput | 1 frame per 1,200 cycles | 1,164.5 cycles per frame, bit-exact | top bench `test=workload` | 4d87f8b |
| half-iteration | at most 290 cycles | 290 cycles | engine bench, all runs | 59eabc1 |
| block | 2,352 cycles (plan) | 2,329 cycles | engine bench | 59eabc1 |
| engine size | about 27,000 cells | 59,355 cells and 8,502 flops after synthesis, at P = 4 (the smallest setting) | engine-08 | 59eabc1 |
| engine outline | at most 28,400 um2 | 153.36 x 183.60 um (28,157 um2) at 53% | engine-08 | 59eabc1 |
| top outline | at most 175,000 um2 | 828.36 x 209.52 um (173,558 um2) | top-05 | 4d87f8b |
| engine setup | no violation at sign-off | -10.7 ps at the slow corner, extracted (4 endpoints) | engine-10 | 59eabc1 |
| engine hold | no violation at sign-off | +10.4 ps at the fast corner, extracted | engine-08 | 59eabc1 |
| engine routing | no DRC marker | 0 markers after detailed route; signoff drc and lvs pass | engine-08 | 59eabc1 |
| engine IR drop | at most 0.8% | 0.41% on VDD, 0.34% on VSS | engine-10 | 59eabc1 |
| engine power | | 62.0 mW on the bench workload (estimate: typical-only memory views) | engine-08 | 59eabc1 |
| hold buffers | under 10% of cell area | 8.46% in the routed engine | engine-08 | 59eabc1 |
| SLVT share | under 25% per level | 2.0% in the routed engine | engine-08 | 59eabc1 |
| withdrawn cells | none in any netlist | none in the synthesized, tree and routed engine netlists | engine-08 | 59eabc1 |
| top setup after the tree | | -3.8 ps, hold +9.7 ps (placement parasitics, routed engine views), 8,458 hold buffers | top-08 | 4d87f8b |
| top global route | no overflow | no overflow, 706,896 um of wire | top-08 | 4d87f8b |
| top detailed route | no DRC marker | 0 markers after 7 passes (3 h 8 min on 8 threads, 26 GB peak) | top-08 | 4d87f8b |
| top timing after routing | no violation at sign-off | setup -113.6 ps (TNS -19.5 ns), hold -30.8 ps, 393 slew violations, flow's final report, no repair after routing | top-08 | 4d87f8b |
| top IR drop | at most 2.1% | passes with the bump sources | top-08 | 4d87f8b |
| top hold buffers | under 10% of cell area | 8.95% in the routed top | top-08 | 4d87f8b |
| flat timing of the top with four engines | no violation | func: setup -147.8 ps, hold -33.2 ps; shift: hold -10.1 ps | top-08 with engine-08 | 4d87f8b |
| sign-off | SIGNOFF PASS at every level | engine SIGNOFF FAIL (24 checks pass; slack, clocks, electrical open); top SIGNOFF FAIL (18 pass; ir, record failed, 9 open) | engine-10, top-09 (make signoff, clean checkout) | 5bef9c6 |

The commit column gives the RTL and constraints that each run used. Slack
before extraction rests on estimated parasitics and on the typical-only
fakeram views with a 10% derate, so it is an estimate.

## Verification status

| check | engine | top |
|---|---|---|
| model tests (`make model-test`) | 32 pass | |
| SISO unit bench, 400 codewords | pass at P = 4 to 8 | |
| signoff `bench`, 12 runs each | 12 pass | 12 pass |
| signoff `coverage` | 600 of 600 lines, 359 of 359 branches | 99.8% of lines, 99.9% of branches (one exclusion with its reason) |
| signoff `mutants` | passes in CI: 29 of 30; control 14 of 20 (70%, at the bar), each of the 6 survivors argued equivalent in `tb/btc_engine_tb.rst`; fails in the whole run of engine-08 (13 of 20), where the proof for one survivor did not finish | passes: 28 of 30, control 19 of 20 |
| idle gate enable from flops only (`scripts/check_gate_enable.py`) | pass | |
| top ports at most 2 gates before a flop (`scripts/port_depth.py`) | | pass |
| own checks on their bad cases | 30 pass | |

The function figures come from `make ci` on a clean checkout of commit f2c6cba (`signoff run --only lock,design,bench,coverage,mutants`).
Engine bench runs are named `+test=a,b`: a run may hold
several tests with a short core reset between them (`tb/btc_engine_tb.rst`).
The top bench's runs and checks are listed in `tests/top/notes.rst`.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, `sta`, KLayout and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, SISO unit bench, own-check and cell-check self-tests, the idle-gate and port-depth checks, signoff `lock,design,bench,coverage,mutants` at both levels, the engine flow through global placement with its checks, and signoff `--early` at both levels |
| `make` | the approved library, both levels through placement, and the CI checks of the flow |
| `make engine-place`, `make top-place` | one level through placement |
| `make engine-cts engine-route engine-final engine-handoff` | the engine's clock tree, route, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF) |
| `make top-cts top-grt top-route top-final` | the top's clock tree, route and GDS against the engine's views |
| `make engine-eco`, `make top-eco` | the routed level's ECO (`flow/scripts/eco.tcl`): clock cells upsized for clock slew, buffers taken out of the delay chains above late port registers, slew, setup and hold repaired, the changed nets routed again, and the result finished to GDS as the flow variant `eco` beside `base`; the hand-off views, sign-off and own checks read `eco` |
| `make engine-signoff`, `make top-signoff` | the whole `signoff run` of one level |
| `make own-checks` | the project's own checks on the routed levels (`doc/own_checks.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the own checks |
| `python3 -m model.btc.vectors` | writes the vectors in `tests/cases` from the reference model |

`make ci` took 21 minutes on a clean checkout of commit 5bef9c6 on this 15-core machine while the engine's placement and clock tree ran beside it (34 minutes for f2c6cba beside a global route); the mutation checks, coverage and the engine's placement take most of it. The engine's function checks run alone first, because the tool's equivalence proof of one control mutant has a fixed CPU-time limit that it missed when the machine was fully loaded.

`build/` holds every result and is rebuilt by content: a stage runs again
when the hash of its inputs changes. The documents are in `doc/`: the
specification, the interface, integration notes, the design review, the
model and the own checks.
