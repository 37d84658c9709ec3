include = "signoff/btc_top.limits.toml"
design = "design.json"

[files]
synth = "build/btc_top/results/asap7/btc_top/base/1_2_yosys.v"
odb = "build/btc_top/results/asap7/btc_top/base/6_final.odb"
gds = "build/btc_top/results/asap7/btc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btc_top_shift.sdc"]

# Ports that the specification gives no budget in a mode: the fabric reset,
# the scan ports in func mode, every functional port in shift mode, and the
# clock pins' drivers. They get the engine's port budget of 300 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops take their scan input, so the reset pin reaches no chain"

# Hardened engine
# Its views join here once the engine is routed; until then the early run
# takes its RTL ports.
[[macro]]
name = "btc_engine"
