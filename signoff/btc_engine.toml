include = "signoff/btc_engine.limits.toml"
design = "designs/btc_engine.json"

# Give the tools three times their usual time
# At 60,000 cells the proof that a mutant is equivalent can need more than
# the usual minute while CI runs other checks beside it.
patience = 3

# The flow's results: the synthesized netlist from the base variant, the
# layout from the ECO variant. A build elsewhere is judged with
# -D results=FOLDER -D synthesis=FOLDER
[vars]
results = "build/btc_engine/results/asap7/btc_engine/eco"
synthesis = "build/btc_engine/results/asap7/btc_engine/base"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btc_engine_shift.sdc"]

# Port budgets of the partition, held consistent with the top's port registers
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
