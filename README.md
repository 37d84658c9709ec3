# Cocos-BTC block turbo decoder

`btc_top` decodes the multilevel-coded 256-QAM of one E-band backhaul link on
ASAP7 at 1.1 GHz. It takes two symbols a cycle from the equalizer, keeps six
frames in three 256x256 SRAMs, decodes the extended BCH(64,51) and
BCH(64,57) product codes of levels 1 and 2 with four iterations of the
Chase-Pyndiah update on four hardened `btc_engine` partitions, slices the
uncoded levels 3 and 4, and sends 14,042 information bits a frame to the
framer. Tables and code selection are programmed over AHB-Lite.

![Placed btc_engine](runs/engine-placed.png)

The design is **not signed off**. Both levels are placed at full size; clock
tree, routing, GDS and the full sign-off run are the open work.

## Targets and measured results

| target | required | measured | run | commit |
|---|---|---|---|---|
| sustained throughput | 1 frame per 1,200 cycles | 1,160.5 cycles per frame, bit-exact | top bench `test=workload` | 17892c1 |
| half-iteration | at most 290 cycles | 290 cycles | engine bench, all runs | 17892c1 |
| block | 2,352 cycles (plan) | 2,329 cycles | engine bench | 17892c1 |
| engine size | about 27,000 cells | 59,697 cells after synthesis, at P = 4 (the smallest setting) | engine-06 | 17892c1 |
| top's own logic | about 15,000 cells | 35,313 cells after synthesis | top-02 | d3af6cf |
| placed setup, engine | WNS no worse than -45 ps | -18.9 ps | engine-06 | 17892c1 |
| placed setup, top | WNS no worse than -45 ps | -38.9 ps after detailed placement, -45.9 ps after global placement | top-03 | 74e62c1 |
| SLVT share | under 25% per level | 0% after placement at both levels | engine-06, top-03 | 17892c1, 74e62c1 |
| withdrawn cells | none in any netlist | none in the synthesized netlists | engine-06, top-02 | 17892c1, d3af6cf |
| sign-off | SIGNOFF PASS at every level | not run yet | | |

The commit column gives the RTL and constraints that each run used; the
flow scripts of engine-06 were committed unchanged in d3af6cf. Slack at
placement rests on ideal clocks and on the typical-only fakeram views with a
10% derate, so it is an estimate. The top's last failing paths start at the
sample and bit port inputs, which are not yet registered at their pins
(runs/top-03.rst).
The engine's clock tree and global route (runs/backend-01.rst) met setup
everywhere but on the idle clock gate's enable (-102.4 ps).

## Verification status

| check | engine | top |
|---|---|---|
| model tests (`make model-test`) | 32 pass | |
| SISO unit bench, 400 codewords | pass at P = 4 to 8 | |
| signoff `bench`, 12 runs each | 12 pass | 12 pass |
| signoff `mutants` | passes: 6 control survivors of 20 (70%, at the bar) | passes: 3 survivors of 30 (90%), 1 control survivor of 20 |
| own checks on their bad cases | 25 pass | |
| signoff `--early` | lock, placement (taps), sdc, constrained and exceptions pass on the placed engine | lock, sdc, constrained and exceptions pass on the synthesized top |

These figures come from `make ci` on a clean checkout of commit 2ed6d34.
Coverage, gate simulation, equivalence, crossings, timing with parasitics,
layout, DRC, LVS and IR have not been run at either level. The surviving
mutants have no catching test yet. Open items and their figures are listed
in `signoff/pending` and in the run records under `runs/`.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, `sta`, KLayout and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, SISO unit bench, own-check and cell-check self-tests, signoff `lock,design,bench,mutants` at both levels, the engine flow through global placement with its checks, and signoff `--early` at both levels |
| `make` | the approved library, both levels through placement, and the CI checks of the flow |
| `make engine-place`, `make top-place` | one level through placement |
| `python3 -m model.btc.vectors` | writes the vectors in `tests/cases` from the reference model |

`make ci` took 47 minutes on a clean checkout on this 15-core machine while other runs shared it; the mutation checks and the engine's placement take most of it.

`build/` holds every result and is rebuilt by content: a stage runs again
when the hash of its inputs changes. The documents are in `doc/`: the
specification, the interface, integration notes, the design review, the
model and the own checks.
