include = "signoff/btc_top.limits.toml"
design = "design.json"

# Give the tools three times their usual time
# The layout checks read the top flat, with four engines of 72,000 cells
# each inside it.
patience = 3

# The flow's results: the synthesized netlist from the base variant, the
# layout from the ECO variant. A build elsewhere is judged with
# -D results=FOLDER -D synthesis=FOLDER, and other engine views or layout
# with -D engine_views=, engine_results= and engine_signoff=
[vars]
results = "build/btc_top/results/asap7/btc_top/eco"
synthesis = "build/btc_top/results/asap7/btc_top/base"
engine_views = "build/btc_engine/handoff"
engine_results = "build/btc_engine/results/asap7/btc_engine/eco"
engine_signoff = "build/signoff/btc_engine"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# AHB-Lite fields that the interface leaves unused
# Bursts, protection and locked transfers are not used, and NONSEQ and SEQ
# are told from IDLE and BUSY by htrans[1] alone.
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite interface uses neither bursts, protection nor locked transfers, and htrans[1] alone tells a transfer from IDLE and BUSY"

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

# Clock-domain crossings
# With scan flops in place the shift mode only shifts and is not searched, so
# each entry covers both modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_table_sender.table_request", "u_control.u_table_controller.table_acknowledge", "u_control.u_status_sender.status_request", "u_control.u_status_receiver.status_acknowledge"]
reason = "request and acknowledge of the four-phase table and status handshakes; each is a flop that holds its level until the other side answers, and each enters a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.fabric_reset_n"]
reason = "the fabric reset, registered on hclk, reaches the core only as a level through the two-flop synchronizer that gives fabric_running"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_table_sender.committed_set"]
to = ["u_control.u_table_controller.staged"]
reason = "the committed copy changes only at a commit, which is refused while a transfer is busy, so it holds from before the request rises until the acknowledge falls; the core loads staged only in the cycle of capture, when the synchronized request is first seen. A fabric reset can change the copy during a capture, and the core then discards the set, because the synchronized request or fabric_running falls before the set is put in force"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_sender.snapshot"]
to = ["u_control.u_status_receiver.status_copy"]
reason = "the core loads its snapshot only while the status handshake is idle and holds it until the acknowledge has been seen; the fabric copies it once per request, when its synchronized request is first seen. A core reset drops the request and keeps the snapshot, which the fabric may still copy within three hclk cycles; the core loads the next snapshot only after the reset, which lasts at least four hclk cycles, and once its acknowledge synchronizer, which takes no reset, shows the fabric's acknowledge low"

# Hardened engine
# Its hand-off views are written from the routed engine, one corner a
# session. Its own sign-off run vouches for drc and lvs of its GDS.
[[macro]]
name = "btc_engine"
lef = "$engine_views/btc_engine.lef"
gds = "$engine_results/6_final.gds"
lib = { slow = "$engine_views/btc_engine_slow.lib", typical = "$engine_views/btc_engine_typical.lib", fast = "$engine_views/btc_engine_fast.lib" }
report = "$engine_signoff/report.json"

# Supply bumps
# Each rail has bumps at a 50 um pitch on the M9 straps under the bump
# columns, the rails staggered by 25 um, and each bump feeds the strap over
# 16 um. Written by flow/scripts/top_bumps.tcl from the floorplan's straps.
[power]
sources.VDD = [
  ["M9", 13.88, 9.26], ["M9", 13.88, 13.26], ["M9", 13.88, 17.26], ["M9", 13.88, 21.26], ["M9", 13.88, 25.26],
  ["M9", 13.88, 59.26], ["M9", 13.88, 63.26], ["M9", 13.88, 67.26], ["M9", 13.88, 71.26], ["M9", 13.88, 75.26],
  ["M9", 13.88, 109.26], ["M9", 13.88, 113.26], ["M9", 13.88, 117.26], ["M9", 13.88, 121.26], ["M9", 13.88, 125.26],
  ["M9", 13.88, 159.26], ["M9", 13.88, 163.26], ["M9", 13.88, 167.26], ["M9", 13.88, 171.26], ["M9", 13.88, 175.26],
  ["M9", 63.88, 9.26], ["M9", 63.88, 13.26], ["M9", 63.88, 17.26], ["M9", 63.88, 21.26], ["M9", 63.88, 25.26],
  ["M9", 63.88, 59.26], ["M9", 63.88, 63.26], ["M9", 63.88, 67.26], ["M9", 63.88, 71.26], ["M9", 63.88, 75.26],
  ["M9", 63.88, 109.26], ["M9", 63.88, 113.26], ["M9", 63.88, 117.26], ["M9", 63.88, 121.26], ["M9", 63.88, 125.26],
  ["M9", 63.88, 159.26], ["M9", 63.88, 163.26], ["M9", 63.88, 167.26], ["M9", 63.88, 171.26], ["M9", 63.88, 175.26],
  ["M9", 113.88, 9.26], ["M9", 113.88, 13.26], ["M9", 113.88, 17.26], ["M9", 113.88, 21.26], ["M9", 113.88, 25.26],
  ["M9", 113.88, 59.26], ["M9", 113.88, 63.26], ["M9", 113.88, 67.26], ["M9", 113.88, 71.26], ["M9", 113.88, 75.26],
  ["M9", 113.88, 109.26], ["M9", 113.88, 113.26], ["M9", 113.88, 117.26], ["M9", 113.88, 121.26], ["M9", 113.88, 125.26],
  ["M9", 113.88, 159.26], ["M9", 113.88, 163.26], ["M9", 113.88, 167.26], ["M9", 113.88, 171.26], ["M9", 113.88, 175.26],
  ["M9", 163.88, 9.26], ["M9", 163.88, 13.26], ["M9", 163.88, 17.26], ["M9", 163.88, 21.26], ["M9", 163.88, 25.26],
  ["M9", 163.88, 59.26], ["M9", 163.88, 63.26], ["M9", 163.88, 67.26], ["M9", 163.88, 71.26], ["M9", 163.88, 75.26],
  ["M9", 163.88, 109.26], ["M9", 163.88, 113.26], ["M9", 163.88, 117.26], ["M9", 163.88, 121.26], ["M9", 163.88, 125.26],
  ["M9", 163.88, 159.26], ["M9", 163.88, 163.26], ["M9", 163.88, 167.26], ["M9", 163.88, 171.26], ["M9", 163.88, 175.26],
  ["M9", 213.88, 9.26], ["M9", 213.88, 13.26], ["M9", 213.88, 17.26], ["M9", 213.88, 21.26], ["M9", 213.88, 25.26],
  ["M9", 213.88, 59.26], ["M9", 213.88, 63.26], ["M9", 213.88, 67.26], ["M9", 213.88, 71.26], ["M9", 213.88, 75.26],
  ["M9", 213.88, 109.26], ["M9", 213.88, 113.26], ["M9", 213.88, 117.26], ["M9", 213.88, 121.26], ["M9", 213.88, 125.26],
  ["M9", 213.88, 159.26], ["M9", 213.88, 163.26], ["M9", 213.88, 167.26], ["M9", 213.88, 171.26], ["M9", 213.88, 175.26],
  ["M9", 263.88, 9.26], ["M9", 263.88, 13.26], ["M9", 263.88, 17.26], ["M9", 263.88, 21.26], ["M9", 263.88, 25.26],
  ["M9", 263.88, 59.26], ["M9", 263.88, 63.26], ["M9", 263.88, 67.26], ["M9", 263.88, 71.26], ["M9", 263.88, 75.26],
  ["M9", 263.88, 109.26], ["M9", 263.88, 113.26], ["M9", 263.88, 117.26], ["M9", 263.88, 121.26], ["M9", 263.88, 125.26],
  ["M9", 263.88, 159.26], ["M9", 263.88, 163.26], ["M9", 263.88, 167.26], ["M9", 263.88, 171.26], ["M9", 263.88, 175.26],
  ["M9", 313.88, 9.26], ["M9", 313.88, 13.26], ["M9", 313.88, 17.26], ["M9", 313.88, 21.26], ["M9", 313.88, 25.26],
  ["M9", 313.88, 59.26], ["M9", 313.88, 63.26], ["M9", 313.88, 67.26], ["M9", 313.88, 71.26], ["M9", 313.88, 75.26],
  ["M9", 313.88, 109.26], ["M9", 313.88, 113.26], ["M9", 313.88, 117.26], ["M9", 313.88, 121.26], ["M9", 313.88, 125.26],
  ["M9", 313.88, 159.26], ["M9", 313.88, 163.26], ["M9", 313.88, 167.26], ["M9", 313.88, 171.26], ["M9", 313.88, 175.26],
  ["M9", 363.88, 9.26], ["M9", 363.88, 13.26], ["M9", 363.88, 17.26], ["M9", 363.88, 21.26], ["M9", 363.88, 25.26],
  ["M9", 363.88, 59.26], ["M9", 363.88, 63.26], ["M9", 363.88, 67.26], ["M9", 363.88, 71.26], ["M9", 363.88, 75.26],
  ["M9", 363.88, 109.26], ["M9", 363.88, 113.26], ["M9", 363.88, 117.26], ["M9", 363.88, 121.26], ["M9", 363.88, 125.26],
  ["M9", 363.88, 159.26], ["M9", 363.88, 163.26], ["M9", 363.88, 167.26], ["M9", 363.88, 171.26], ["M9", 363.88, 175.26],
  ["M9", 413.88, 9.26], ["M9", 413.88, 13.26], ["M9", 413.88, 17.26], ["M9", 413.88, 21.26], ["M9", 413.88, 25.26],
  ["M9", 413.88, 59.26], ["M9", 413.88, 63.26], ["M9", 413.88, 67.26], ["M9", 413.88, 71.26], ["M9", 413.88, 75.26],
  ["M9", 413.88, 109.26], ["M9", 413.88, 113.26], ["M9", 413.88, 117.26], ["M9", 413.88, 121.26], ["M9", 413.88, 125.26],
  ["M9", 413.88, 159.26], ["M9", 413.88, 163.26], ["M9", 413.88, 167.26], ["M9", 413.88, 171.26], ["M9", 413.88, 175.26],
  ["M9", 463.88, 9.26], ["M9", 463.88, 13.26], ["M9", 463.88, 17.26], ["M9", 463.88, 21.26], ["M9", 463.88, 25.26],
  ["M9", 463.88, 59.26], ["M9", 463.88, 63.26], ["M9", 463.88, 67.26], ["M9", 463.88, 71.26], ["M9", 463.88, 75.26],
  ["M9", 463.88, 109.26], ["M9", 463.88, 113.26], ["M9", 463.88, 117.26], ["M9", 463.88, 121.26], ["M9", 463.88, 125.26],
  ["M9", 463.88, 159.26], ["M9", 463.88, 163.26], ["M9", 463.88, 167.26], ["M9", 463.88, 171.26], ["M9", 463.88, 175.26],
  ["M9", 513.88, 9.26], ["M9", 513.88, 13.26], ["M9", 513.88, 17.26], ["M9", 513.88, 21.26], ["M9", 513.88, 25.26],
  ["M9", 513.88, 59.26], ["M9", 513.88, 63.26], ["M9", 513.88, 67.26], ["M9", 513.88, 71.26], ["M9", 513.88, 75.26],
  ["M9", 513.88, 109.26], ["M9", 513.88, 113.26], ["M9", 513.88, 117.26], ["M9", 513.88, 121.26], ["M9", 513.88, 125.26],
  ["M9", 513.88, 159.26], ["M9", 513.88, 163.26], ["M9", 513.88, 167.26], ["M9", 513.88, 171.26], ["M9", 513.88, 175.26],
  ["M9", 563.88, 9.26], ["M9", 563.88, 13.26], ["M9", 563.88, 17.26], ["M9", 563.88, 21.26], ["M9", 563.88, 25.26],
  ["M9", 563.88, 59.26], ["M9", 563.88, 63.26], ["M9", 563.88, 67.26], ["M9", 563.88, 71.26], ["M9", 563.88, 75.26],
  ["M9", 563.88, 109.26], ["M9", 563.88, 113.26], ["M9", 563.88, 117.26], ["M9", 563.88, 121.26], ["M9", 563.88, 125.26],
  ["M9", 563.88, 159.26], ["M9", 563.88, 163.26], ["M9", 563.88, 167.26], ["M9", 563.88, 171.26], ["M9", 563.88, 175.26],
  ["M9", 613.88, 9.26], ["M9", 613.88, 13.26], ["M9", 613.88, 17.26], ["M9", 613.88, 21.26], ["M9", 613.88, 25.26],
  ["M9", 613.88, 59.26], ["M9", 613.88, 63.26], ["M9", 613.88, 67.26], ["M9", 613.88, 71.26], ["M9", 613.88, 75.26],
  ["M9", 613.88, 109.26], ["M9", 613.88, 113.26], ["M9", 613.88, 117.26], ["M9", 613.88, 121.26], ["M9", 613.88, 125.26],
  ["M9", 613.88, 159.26], ["M9", 613.88, 163.26], ["M9", 613.88, 167.26], ["M9", 613.88, 171.26], ["M9", 613.88, 175.26],
  ["M9", 663.88, 9.26], ["M9", 663.88, 13.26], ["M9", 663.88, 17.26], ["M9", 663.88, 21.26], ["M9", 663.88, 25.26],
  ["M9", 663.88, 59.26], ["M9", 663.88, 63.26], ["M9", 663.88, 67.26], ["M9", 663.88, 71.26], ["M9", 663.88, 75.26],
  ["M9", 663.88, 109.26], ["M9", 663.88, 113.26], ["M9", 663.88, 117.26], ["M9", 663.88, 121.26], ["M9", 663.88, 125.26],
  ["M9", 663.88, 159.26], ["M9", 663.88, 163.26], ["M9", 663.88, 167.26], ["M9", 663.88, 171.26], ["M9", 663.88, 175.26],
  ["M9", 713.88, 9.26], ["M9", 713.88, 13.26], ["M9", 713.88, 17.26], ["M9", 713.88, 21.26], ["M9", 713.88, 25.26],
  ["M9", 713.88, 59.26], ["M9", 713.88, 63.26], ["M9", 713.88, 67.26], ["M9", 713.88, 71.26], ["M9", 713.88, 75.26],
  ["M9", 713.88, 109.26], ["M9", 713.88, 113.26], ["M9", 713.88, 117.26], ["M9", 713.88, 121.26], ["M9", 713.88, 125.26],
  ["M9", 713.88, 159.26], ["M9", 713.88, 163.26], ["M9", 713.88, 167.26], ["M9", 713.88, 171.26], ["M9", 713.88, 175.26],
  ["M9", 763.88, 9.26], ["M9", 763.88, 13.26], ["M9", 763.88, 17.26], ["M9", 763.88, 21.26], ["M9", 763.88, 25.26],
  ["M9", 763.88, 59.26], ["M9", 763.88, 63.26], ["M9", 763.88, 67.26], ["M9", 763.88, 71.26], ["M9", 763.88, 75.26],
  ["M9", 763.88, 109.26], ["M9", 763.88, 113.26], ["M9", 763.88, 117.26], ["M9", 763.88, 121.26], ["M9", 763.88, 125.26],
  ["M9", 763.88, 159.26], ["M9", 763.88, 163.26], ["M9", 763.88, 167.26], ["M9", 763.88, 171.26], ["M9", 763.88, 175.26],
  ["M9", 813.88, 9.26], ["M9", 813.88, 13.26], ["M9", 813.88, 17.26], ["M9", 813.88, 21.26], ["M9", 813.88, 25.26],
  ["M9", 813.88, 59.26], ["M9", 813.88, 63.26], ["M9", 813.88, 67.26], ["M9", 813.88, 71.26], ["M9", 813.88, 75.26],
  ["M9", 813.88, 109.26], ["M9", 813.88, 113.26], ["M9", 813.88, 117.26], ["M9", 813.88, 121.26], ["M9", 813.88, 125.26],
  ["M9", 813.88, 159.26], ["M9", 813.88, 163.26], ["M9", 813.88, 167.26], ["M9", 813.88, 171.26], ["M9", 813.88, 175.26],
]
sources.VSS = [
  ["M9", 11.08, 34.26], ["M9", 11.08, 38.26], ["M9", 11.08, 42.26], ["M9", 11.08, 46.26], ["M9", 11.08, 50.26],
  ["M9", 11.08, 84.26], ["M9", 11.08, 88.26], ["M9", 11.08, 92.26], ["M9", 11.08, 96.26], ["M9", 11.08, 100.26],
  ["M9", 11.08, 134.26], ["M9", 11.08, 138.26], ["M9", 11.08, 142.26], ["M9", 11.08, 146.26], ["M9", 11.08, 150.26],
  ["M9", 11.08, 184.26], ["M9", 11.08, 188.26], ["M9", 11.08, 192.26], ["M9", 11.08, 196.26], ["M9", 11.08, 200.26],
  ["M9", 61.08, 34.26], ["M9", 61.08, 38.26], ["M9", 61.08, 42.26], ["M9", 61.08, 46.26], ["M9", 61.08, 50.26],
  ["M9", 61.08, 84.26], ["M9", 61.08, 88.26], ["M9", 61.08, 92.26], ["M9", 61.08, 96.26], ["M9", 61.08, 100.26],
  ["M9", 61.08, 134.26], ["M9", 61.08, 138.26], ["M9", 61.08, 142.26], ["M9", 61.08, 146.26], ["M9", 61.08, 150.26],
  ["M9", 61.08, 184.26], ["M9", 61.08, 188.26], ["M9", 61.08, 192.26], ["M9", 61.08, 196.26], ["M9", 61.08, 200.26],
  ["M9", 111.08, 34.26], ["M9", 111.08, 38.26], ["M9", 111.08, 42.26], ["M9", 111.08, 46.26], ["M9", 111.08, 50.26],
  ["M9", 111.08, 84.26], ["M9", 111.08, 88.26], ["M9", 111.08, 92.26], ["M9", 111.08, 96.26], ["M9", 111.08, 100.26],
  ["M9", 111.08, 134.26], ["M9", 111.08, 138.26], ["M9", 111.08, 142.26], ["M9", 111.08, 146.26], ["M9", 111.08, 150.26],
  ["M9", 111.08, 184.26], ["M9", 111.08, 188.26], ["M9", 111.08, 192.26], ["M9", 111.08, 196.26], ["M9", 111.08, 200.26],
  ["M9", 161.08, 34.26], ["M9", 161.08, 38.26], ["M9", 161.08, 42.26], ["M9", 161.08, 46.26], ["M9", 161.08, 50.26],
  ["M9", 161.08, 84.26], ["M9", 161.08, 88.26], ["M9", 161.08, 92.26], ["M9", 161.08, 96.26], ["M9", 161.08, 100.26],
  ["M9", 161.08, 134.26], ["M9", 161.08, 138.26], ["M9", 161.08, 142.26], ["M9", 161.08, 146.26], ["M9", 161.08, 150.26],
  ["M9", 161.08, 184.26], ["M9", 161.08, 188.26], ["M9", 161.08, 192.26], ["M9", 161.08, 196.26], ["M9", 161.08, 200.26],
  ["M9", 211.08, 34.26], ["M9", 211.08, 38.26], ["M9", 211.08, 42.26], ["M9", 211.08, 46.26], ["M9", 211.08, 50.26],
  ["M9", 211.08, 84.26], ["M9", 211.08, 88.26], ["M9", 211.08, 92.26], ["M9", 211.08, 96.26], ["M9", 211.08, 100.26],
  ["M9", 211.08, 134.26], ["M9", 211.08, 138.26], ["M9", 211.08, 142.26], ["M9", 211.08, 146.26], ["M9", 211.08, 150.26],
  ["M9", 211.08, 184.26], ["M9", 211.08, 188.26], ["M9", 211.08, 192.26], ["M9", 211.08, 196.26], ["M9", 211.08, 200.26],
  ["M9", 261.08, 34.26], ["M9", 261.08, 38.26], ["M9", 261.08, 42.26], ["M9", 261.08, 46.26], ["M9", 261.08, 50.26],
  ["M9", 261.08, 84.26], ["M9", 261.08, 88.26], ["M9", 261.08, 92.26], ["M9", 261.08, 96.26], ["M9", 261.08, 100.26],
  ["M9", 261.08, 134.26], ["M9", 261.08, 138.26], ["M9", 261.08, 142.26], ["M9", 261.08, 146.26], ["M9", 261.08, 150.26],
  ["M9", 261.08, 184.26], ["M9", 261.08, 188.26], ["M9", 261.08, 192.26], ["M9", 261.08, 196.26], ["M9", 261.08, 200.26],
  ["M9", 311.08, 34.26], ["M9", 311.08, 38.26], ["M9", 311.08, 42.26], ["M9", 311.08, 46.26], ["M9", 311.08, 50.26],
  ["M9", 311.08, 84.26], ["M9", 311.08, 88.26], ["M9", 311.08, 92.26], ["M9", 311.08, 96.26], ["M9", 311.08, 100.26],
  ["M9", 311.08, 134.26], ["M9", 311.08, 138.26], ["M9", 311.08, 142.26], ["M9", 311.08, 146.26], ["M9", 311.08, 150.26],
  ["M9", 311.08, 184.26], ["M9", 311.08, 188.26], ["M9", 311.08, 192.26], ["M9", 311.08, 196.26], ["M9", 311.08, 200.26],
  ["M9", 361.08, 34.26], ["M9", 361.08, 38.26], ["M9", 361.08, 42.26], ["M9", 361.08, 46.26], ["M9", 361.08, 50.26],
  ["M9", 361.08, 84.26], ["M9", 361.08, 88.26], ["M9", 361.08, 92.26], ["M9", 361.08, 96.26], ["M9", 361.08, 100.26],
  ["M9", 361.08, 134.26], ["M9", 361.08, 138.26], ["M9", 361.08, 142.26], ["M9", 361.08, 146.26], ["M9", 361.08, 150.26],
  ["M9", 361.08, 184.26], ["M9", 361.08, 188.26], ["M9", 361.08, 192.26], ["M9", 361.08, 196.26], ["M9", 361.08, 200.26],
  ["M9", 411.08, 34.26], ["M9", 411.08, 38.26], ["M9", 411.08, 42.26], ["M9", 411.08, 46.26], ["M9", 411.08, 50.26],
  ["M9", 411.08, 84.26], ["M9", 411.08, 88.26], ["M9", 411.08, 92.26], ["M9", 411.08, 96.26], ["M9", 411.08, 100.26],
  ["M9", 411.08, 134.26], ["M9", 411.08, 138.26], ["M9", 411.08, 142.26], ["M9", 411.08, 146.26], ["M9", 411.08, 150.26],
  ["M9", 411.08, 184.26], ["M9", 411.08, 188.26], ["M9", 411.08, 192.26], ["M9", 411.08, 196.26], ["M9", 411.08, 200.26],
  ["M9", 461.08, 34.26], ["M9", 461.08, 38.26], ["M9", 461.08, 42.26], ["M9", 461.08, 46.26], ["M9", 461.08, 50.26],
  ["M9", 461.08, 84.26], ["M9", 461.08, 88.26], ["M9", 461.08, 92.26], ["M9", 461.08, 96.26], ["M9", 461.08, 100.26],
  ["M9", 461.08, 134.26], ["M9", 461.08, 138.26], ["M9", 461.08, 142.26], ["M9", 461.08, 146.26], ["M9", 461.08, 150.26],
  ["M9", 461.08, 184.26], ["M9", 461.08, 188.26], ["M9", 461.08, 192.26], ["M9", 461.08, 196.26], ["M9", 461.08, 200.26],
  ["M9", 511.08, 34.26], ["M9", 511.08, 38.26], ["M9", 511.08, 42.26], ["M9", 511.08, 46.26], ["M9", 511.08, 50.26],
  ["M9", 511.08, 84.26], ["M9", 511.08, 88.26], ["M9", 511.08, 92.26], ["M9", 511.08, 96.26], ["M9", 511.08, 100.26],
  ["M9", 511.08, 134.26], ["M9", 511.08, 138.26], ["M9", 511.08, 142.26], ["M9", 511.08, 146.26], ["M9", 511.08, 150.26],
  ["M9", 511.08, 184.26], ["M9", 511.08, 188.26], ["M9", 511.08, 192.26], ["M9", 511.08, 196.26], ["M9", 511.08, 200.26],
  ["M9", 561.08, 34.26], ["M9", 561.08, 38.26], ["M9", 561.08, 42.26], ["M9", 561.08, 46.26], ["M9", 561.08, 50.26],
  ["M9", 561.08, 84.26], ["M9", 561.08, 88.26], ["M9", 561.08, 92.26], ["M9", 561.08, 96.26], ["M9", 561.08, 100.26],
  ["M9", 561.08, 134.26], ["M9", 561.08, 138.26], ["M9", 561.08, 142.26], ["M9", 561.08, 146.26], ["M9", 561.08, 150.26],
  ["M9", 561.08, 184.26], ["M9", 561.08, 188.26], ["M9", 561.08, 192.26], ["M9", 561.08, 196.26], ["M9", 561.08, 200.26],
  ["M9", 611.08, 34.26], ["M9", 611.08, 38.26], ["M9", 611.08, 42.26], ["M9", 611.08, 46.26], ["M9", 611.08, 50.26],
  ["M9", 611.08, 84.26], ["M9", 611.08, 88.26], ["M9", 611.08, 92.26], ["M9", 611.08, 96.26], ["M9", 611.08, 100.26],
  ["M9", 611.08, 134.26], ["M9", 611.08, 138.26], ["M9", 611.08, 142.26], ["M9", 611.08, 146.26], ["M9", 611.08, 150.26],
  ["M9", 611.08, 184.26], ["M9", 611.08, 188.26], ["M9", 611.08, 192.26], ["M9", 611.08, 196.26], ["M9", 611.08, 200.26],
  ["M9", 661.08, 34.26], ["M9", 661.08, 38.26], ["M9", 661.08, 42.26], ["M9", 661.08, 46.26], ["M9", 661.08, 50.26],
  ["M9", 661.08, 84.26], ["M9", 661.08, 88.26], ["M9", 661.08, 92.26], ["M9", 661.08, 96.26], ["M9", 661.08, 100.26],
  ["M9", 661.08, 134.26], ["M9", 661.08, 138.26], ["M9", 661.08, 142.26], ["M9", 661.08, 146.26], ["M9", 661.08, 150.26],
  ["M9", 661.08, 184.26], ["M9", 661.08, 188.26], ["M9", 661.08, 192.26], ["M9", 661.08, 196.26], ["M9", 661.08, 200.26],
  ["M9", 711.08, 34.26], ["M9", 711.08, 38.26], ["M9", 711.08, 42.26], ["M9", 711.08, 46.26], ["M9", 711.08, 50.26],
  ["M9", 711.08, 84.26], ["M9", 711.08, 88.26], ["M9", 711.08, 92.26], ["M9", 711.08, 96.26], ["M9", 711.08, 100.26],
  ["M9", 711.08, 134.26], ["M9", 711.08, 138.26], ["M9", 711.08, 142.26], ["M9", 711.08, 146.26], ["M9", 711.08, 150.26],
  ["M9", 711.08, 184.26], ["M9", 711.08, 188.26], ["M9", 711.08, 192.26], ["M9", 711.08, 196.26], ["M9", 711.08, 200.26],
  ["M9", 761.08, 34.26], ["M9", 761.08, 38.26], ["M9", 761.08, 42.26], ["M9", 761.08, 46.26], ["M9", 761.08, 50.26],
  ["M9", 761.08, 84.26], ["M9", 761.08, 88.26], ["M9", 761.08, 92.26], ["M9", 761.08, 96.26], ["M9", 761.08, 100.26],
  ["M9", 761.08, 134.26], ["M9", 761.08, 138.26], ["M9", 761.08, 142.26], ["M9", 761.08, 146.26], ["M9", 761.08, 150.26],
  ["M9", 761.08, 184.26], ["M9", 761.08, 188.26], ["M9", 761.08, 192.26], ["M9", 761.08, 196.26], ["M9", 761.08, 200.26],
  ["M9", 811.08, 34.26], ["M9", 811.08, 38.26], ["M9", 811.08, 42.26], ["M9", 811.08, 46.26], ["M9", 811.08, 50.26],
  ["M9", 811.08, 84.26], ["M9", 811.08, 88.26], ["M9", 811.08, 92.26], ["M9", 811.08, 96.26], ["M9", 811.08, 100.26],
  ["M9", 811.08, 134.26], ["M9", 811.08, 138.26], ["M9", 811.08, 142.26], ["M9", 811.08, 146.26], ["M9", 811.08, 150.26],
  ["M9", 811.08, 184.26], ["M9", 811.08, 188.26], ["M9", 811.08, 192.26], ["M9", 811.08, 196.26], ["M9", 811.08, 200.26],
]

[[coverage.exclude]]
module = "btc_table_controller"
text = ["default: begin"]
reason = "the state register only ever holds the five codes IDLE to ACKNOWLEDGE, which every transition names, so no input reaches codes 5 to 7"
