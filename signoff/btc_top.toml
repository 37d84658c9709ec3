include = "signoff/btc_top.limits.toml"
design = "design.json"

[files]
synth = "build/btc_top/results/1_synth.v"
odb = "build/btc_top/results/6_final.odb"
gds = "build/btc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btc_top_shift.sdc"]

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
