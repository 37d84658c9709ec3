#!/usr/bin/env bash
# Own checks on their own cases

set -u
cd "$(dirname "$0")/../.."
CASES=tests/cases/ownchecks
WORK=${OWNCHECKS_WORK:-build/ownchecks/selftests}
KIT_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
LIB=${OWNCHECKS_LIB:-build/lib}
PYTHON=${PYTHON:-python3}
passed=0
failed=0
mkdir -p "$WORK"

# Run one case and compare its outcome and message with the expected ones
source tests/lib/run_case.sh

# Reset simulation
run_case reset_without_reset fail "dec_valid is x at core cycle" \
  $PYTHON scripts/reset_xsim.py $CASES/reset_hold_flop_without_reset.v --top btc_engine --work "$WORK/reset_without"
run_case reset_with_reset pass "reset_xsim: PASS" \
  $PYTHON scripts/reset_xsim.py $CASES/reset_hold_flop_with_reset.v --top btc_engine --work "$WORK/reset_with"
run_case reset_missing_netlist fail "netlist not found" \
  $PYTHON scripts/reset_xsim.py $CASES/no_such_netlist.v --top btc_engine --work "$WORK/reset_missing"

# ECO report: a route that broke a repaired figure, one that kept them, one unchecked
run_case eco_fallback_unrepaired fail "slew_pins: 0.00 met after the repair, 15.00 against 0.00 after the route" \
  $PYTHON scripts/check_eco_report.py $CASES/eco_fallback_unrepaired.rpt
run_case eco_route_kept_repair pass "check_eco_report: PASS: every figure that the repair met" \
  $PYTHON scripts/check_eco_report.py $CASES/eco_route_kept_repair.rpt
run_case eco_no_route_rows fail "no route row for setup_ps" \
  $PYTHON scripts/check_eco_report.py $CASES/eco_no_route_rows.rpt

# Port registers: the flow's set against the registers each mode times at a port
PORTSET=tests/cases/portset
portset_case() {
  $PYTHON scripts/check_port_register_set.py --design $PORTSET/portset_case.v --top portset_case \
    --lef $KIT_LEF/asap7_tech_1x_201209.lef $KIT_LEF/asap7sc7p5t_28_R_1x_220121a.lef \
    --flow-sdc $PORTSET/portset_case.sdc --lib-dir $LIB --threads 1 --work "$WORK/portset_$1" "${@:2}"
}
run_case portset_tree pass "PASS: the flow balances all 5 registers" \
  portset_case tree --mode func=$PORTSET/portset_case.sdc --mode shift=$PORTSET/portset_case.sdc
run_case portset_without_scan_reset fail "3 of 5 registers that a mode times at a port are not in the flow's set of 2" \
  portset_case old --mode func=$PORTSET/portset_case.sdc --mode shift=$PORTSET/portset_case.sdc \
  --tree-script $PORTSET/tree_without_scan_reset.tcl
run_case portset_missing_mode_sdc fail "mode entry 'shift=.*' is not NAME=SDC with an existing file" \
  portset_case missing --mode func=$PORTSET/portset_case.sdc --mode shift=$PORTSET/no_such.sdc

# Scan chains
run_case scan_engine_intact pass "scan_shift_sim: PASS: 4 chains" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_engine_intact.v --top btc_engine --work "$WORK/scan_intact"
run_case scan_engine_broken_chain fail "chain 2 broken after u_chain2_flop0" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_engine_broken_chain.v --top btc_engine --work "$WORK/scan_broken"
run_case scan_engine_falling_edge fail "chain 3 shift: .* follows the pattern after 3 shifts, traced 4" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_engine_falling_edge.v --top btc_engine --work "$WORK/scan_falling"
run_case scan_engine_sync_end fail "chain 3 ends on a synchronizer's first stage" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_engine_sync_end.v --top btc_engine --work "$WORK/scan_sync"
run_case scan_top_intact pass "scan_shift_sim: PASS: 19 chains" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_top_intact.v --top btc_top --engine-sim netlist \
  --engine-netlist $CASES/scan_engine_intact.v --work "$WORK/scan_top_intact"
run_case scan_top_chain_model pass "scan_shift_sim: PASS: 19 chains" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_top_intact.v --top btc_top \
  --engine-netlist $CASES/scan_engine_intact.v --work "$WORK/scan_top_model"
run_case scan_top_sync_end fail "chain 18 ends on a synchronizer's first stage" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_top_sync_end.v --top btc_top \
  --engine-netlist $CASES/scan_engine_intact.v --work "$WORK/scan_top_sync"
run_case scan_top_broken_engine fail "engine chain 2 broken" \
  $PYTHON scripts/scan_shift_sim.py $CASES/scan_top_intact.v --top btc_top \
  --engine-netlist $CASES/scan_engine_broken_chain.v --work "$WORK/scan_top_broken"

# Hold buffer area, from a netlist and from a database made of it
run_case hold_area_excess fail "hold buffers are 17.86% of the cell area" \
  $PYTHON scripts/check_hold_area.py --netlist $CASES/hold_area_excess.v --lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef
run_case hold_area_within pass "hold buffers are 2.65% of the cell area" \
  $PYTHON scripts/check_hold_area.py --netlist $CASES/hold_area_within.v --lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef
echo "== making a database of $CASES/hold_area_excess.v"
cat > "$WORK/hold_area_odb.tcl" <<EOF
read_lef $KIT_LEF/asap7_tech_1x_201209.lef
read_lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $CASES/hold_area_excess.v
link_design hold_area_case
write_db $WORK/hold_area_excess.odb
EOF
rm -f "$WORK/hold_area_excess.odb"
openroad -no_init -exit "$WORK/hold_area_odb.tcl" > "$WORK/hold_area_odb.log" 2>&1
run_case hold_area_excess_odb fail "hold buffers are 17.86% of the cell area" \
  $PYTHON scripts/check_hold_area.py --odb "$WORK/hold_area_excess.odb"
run_case hold_area_missing_lef fail "masters have no size" \
  $PYTHON scripts/check_hold_area.py --netlist $CASES/hold_area_excess.v --lef $KIT_LEF/fakeram7_64x256.lef
run_case hold_area_no_buffers fail "no hold buffer found" \
  $PYTHON scripts/check_hold_area.py --netlist $CASES/hold_area_within.v --lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef \
  --hold-pattern '^spare[0-9]+$' --require-buffers
run_case hold_area_truncated fail "has 1 module and 0 endmodule lines and is cut short" \
  $PYTHON scripts/check_hold_area.py --netlist $CASES/hold_area_truncated.v --lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef

# Cell check of a database, as at the clock-tree stage
for name in withdrawn_cell approved_cells; do
  echo "== making a database of tests/cases/cells/$name.v"
  cat > "$WORK/cells_$name.tcl" <<EOF
read_lef $KIT_LEF/asap7_tech_1x_201209.lef
read_lef $KIT_LEF/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $KIT_LEF/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/cells/$name.v
link_design parity_stage
write_db $WORK/cells_$name.odb
EOF
  rm -f "$WORK/cells_$name.odb"
  openroad -no_init -exit "$WORK/cells_$name.tcl" > "$WORK/cells_$name.odb.log" 2>&1
done
run_case cells_odb_withdrawn fail "withdrawn cell XOR2xp5_ASAP7_75t_R" \
  $PYTHON scripts/check_cells.py --odb "$WORK/cells_withdrawn_cell.odb" \
  --approved $LIB/approved_cells.txt --withdrawn $LIB/withdrawn_cells.txt
run_case cells_truncated fail "cells_truncated.v ends inside a module or a statement" \
  $PYTHON scripts/check_cells.py $CASES/cells_truncated.v --allow 'fakeram7_*' \
  --approved $LIB/approved_cells.txt --withdrawn $LIB/withdrawn_cells.txt
run_case cells_odb_approved pass "PASS: every cell is approved" \
  $PYTHON scripts/check_cells.py --odb "$WORK/cells_approved_cells.odb" --top parity_stage \
  --approved $LIB/approved_cells.txt --withdrawn $LIB/withdrawn_cells.txt

# Floorplan check of a small engine, with ld_valid on each edge
for edge in north south; do
  echo "== making a floorplan with ld_valid on the $edge edge"
  rm -f "$WORK/floorplan_$edge.odb"
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} CASE_NETLIST=$CASES/floorplan_engine.v CASE_LD_EDGE=$edge \
    CASE_DATABASE="$WORK/floorplan_$edge.odb" \
    openroad -no_init -exit $CASES/floorplan_engine.tcl > "$WORK/floorplan_$edge.odb.log" 2>&1
done
run_case floorplan_pins pass "Floorplan check PASSED" \
  openroad -no_init -no_splash -python -exit scripts/check_floorplan.py --level btc_engine \
  --floorplan "$WORK/floorplan_north.odb" --layout "$WORK/floorplan_north.odb" \
  --max-layer M6 --halo 4 2 --sync-first-stage '*stage1*'
run_case floorplan_pin_wrong_edge fail "pin ld_valid on the south edge, not north" \
  openroad -no_init -no_splash -python -exit scripts/check_floorplan.py --level btc_engine \
  --floorplan "$WORK/floorplan_south.odb" --layout "$WORK/floorplan_south.odb" \
  --max-layer M6 --halo 4 2 --sync-first-stage '*stage1*'

# IR budget
run_case ir_within pass "check_ir_budget: PASS" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_within.json --top-report $CASES/ir_top_within.json
run_case ir_engine_over_share fail "btc_engine drops 0.97%, over its share of 0.8%" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_over_share.json --top-report $CASES/ir_top_within.json
run_case ir_engine_default_limit fail "btc_engine was judged against 5%" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_default_limit.json --top-report $CASES/ir_top_within.json
run_case ir_top_no_figure fail "has no figure ir_drop_pct" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_within.json --top-report $CASES/ir_top_no_figure.json
run_case ir_figure_mismatch fail "ir_drop_pct is 0.41% but the worst supply item gives 0.61%" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_figure_mismatch.json --top-report $CASES/ir_top_within.json
run_case ir_one_supply fail "has no item drop/VSS in its ir check" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_engine_one_supply.json --top-report $CASES/ir_top_within.json
run_case ir_reports_swapped fail "is a report of 'btc_top', expected btc_engine" \
  $PYTHON scripts/check_ir_budget.py --engine-report $CASES/ir_top_within.json --top-report $CASES/ir_engine_within.json

# Flat timing
run_case flat_long_path fail "slow setup: negative slack" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_long_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_long_path.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_long"
run_case flat_short_path pass "flat_timing: PASS" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 --port-slack --lib-dir $LIB --work "$WORK/flat_short"
run_case flat_no_clock fail "no setup path was timed at the slow corner" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing_no_clock.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_no_clock"

# The flat port slack is read before any view is, so the netlist stands in for the views
run_case port_slack_truncated fail "func_slow_setup_ports.tsv:4: cannot parse the port slack line" \
  $PYTHON scripts/port_slack_table.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --view-slow $CASES/timing_engine_short_path.v --view-fast $CASES/timing_engine_short_path.v \
  --flat-ports $CASES/port_slack_truncated --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/port_slack"
run_case flat_without_spef fail "SPEF are needed" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_nospef"
run_case flat_sdc_warning fail "warnings while reading the constraints" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing_output_as_input.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_sdc"
run_case flat_wrong_instance fail "no btc_engine instance u_engine1" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 u_engine1 --lib-dir $LIB --work "$WORK/flat_instance"
run_case flat_unannotated_driver fail "slow: drivers with loads but no parasitics: 1, first u_out/Y" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top_missing_net.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_unannotated"
run_case flat_port_net_missing fail "slow: drivers whose parasitics miss some loads: 1, first u_in/Y" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_missing_port_net.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_port_net"
run_case flat_spare_ties pass "1 with no net and 1 with no load have no wire, 0 have loads" \
  $PYTHON scripts/flat_timing.py --top-netlist $CASES/timing_top_spare_tie.v --engine-netlist $CASES/timing_engine_short_path.v \
  --top-spef $CASES/timing_top.spef --engine-spef $CASES/timing_engine_short_path.spef \
  --sdc $CASES/timing.sdc --instances u_engine0 --lib-dir $LIB --work "$WORK/flat_spare_ties"

# Engine abstract
ABSTRACT_CASES=tests/cases/abstract
TECH_LEF=$KIT_LEF/asap7_tech_1x_201209.lef
run_case abstract_band fail "M5: a wire of another net can cross the south edge at 0 to 76.584" \
  $PYTHON scripts/check_abstract.py $ABSTRACT_CASES/engine_band.lef --tech $TECH_LEF --top-layer M6
run_case abstract_covered fail "pin clk is covered by the obstruction on M5" \
  $PYTHON scripts/check_abstract.py $ABSTRACT_CASES/engine_covered.lef --tech $TECH_LEF --top-layer M6
run_case abstract_pins pass "check_abstract: PASS" \
  $PYTHON scripts/check_abstract.py $ABSTRACT_CASES/engine_pins.lef --tech $TECH_LEF --top-layer M6
run_case abstract_missing fail "No such file" \
  $PYTHON scripts/check_abstract.py $ABSTRACT_CASES/no_such_abstract.lef --tech $TECH_LEF --top-layer M6
run_case abstract_truncated fail "abstract_truncated.lef has no MACRO closed by its END and END LIBRARY" \
  $PYTHON scripts/check_abstract.py $CASES/abstract_truncated.lef --tech $TECH_LEF --top-layer M6
run_case abstract_polygon fail "pin clk: cannot parse the line 'POLYGON" \
  $PYTHON scripts/check_abstract.py $CASES/abstract_polygon.lef --tech $TECH_LEF --top-layer M6

# Port depth of a small top
port_case() {
  local folder=$1 work=$2
  shift 2
  $PYTHON scripts/port_depth.py --rtl $CASES/$folder --top port_depth_case \
    --core smp_valid smp_data --control ahb_hsel --decode ahb_haddr --decode-limit 4 --ignored \
    --outputs smp_ready bit_data ahb_hrdata --work "$WORK/$work" --exclude "clk=core clock" "hclk=fabric clock" "$@"
}
run_case port_depth_good pass "PORT DEPTH PASS" port_case port_depth_good port_good "rst_n=core reset"
run_case port_depth_core_deep fail "smp_valid +core +3 +FAIL: over 2" \
  port_case port_depth_core_deep port_core_deep "rst_n=core reset"
run_case port_depth_decode_deep fail "ahb_haddr +decode +5 +FAIL: over 4" \
  port_case port_depth_decode_deep port_decode_deep "rst_n=core reset"
run_case port_depth_unknown_port fail "rst_n +none +1 +FAIL: in no class" \
  port_case port_depth_good port_unknown
run_case port_depth_missing_rtl fail "no RTL folder" \
  port_case port_depth_no_such_case port_missing "rst_n=core reset"

# Layer RC fit
run_case net_rc_good pass "set_layer_rc -layer M2 -resistance 1.9999" \
  $PYTHON scripts/fit_layer_rc.py $CASES/net_rc_good.csv
run_case net_rc_nan fail "net_rc_nan.csv:63: -nan is not a length, resistance or capacitance" \
  $PYTHON scripts/fit_layer_rc.py $CASES/net_rc_nan.csv

# Clock estimate fit and tables
CLOCK_CASES=tests/cases/clock_rc
run_case clock_rc_fit_good pass "leaf: capacitance 0.1500 / 0.1200 fF/um .* resistance 45.00 / 35.00 ohm/um over M2 M3" \
  $PYTHON scripts/clock_rc_table.py fit $CLOCK_CASES/nets_good.csv --out "$WORK/clock_rc_good.tcl" --source case
run_case clock_rc_fit_nan fail "nets_nan.csv:43: extracted is nan" \
  $PYTHON scripts/clock_rc_table.py fit $CLOCK_CASES/nets_nan.csv --out "$WORK/clock_rc_nan.tcl" --source case
run_case clock_rc_fit_no_resistance fail "nets_no_resistance.csv has no column extracted_res" \
  $PYTHON scripts/clock_rc_table.py fit $CLOCK_CASES/nets_no_resistance.csv --out "$WORK/clock_rc_res.tcl" --source case
run_case clock_rc_fit_few_nonleaf fail "only 5 nonleaf clock nets, at least 20 needed" \
  $PYTHON scripts/clock_rc_table.py fit $CLOCK_CASES/nets_few_nonleaf.csv --out "$WORK/clock_rc_few.tcl" --source case
run_case clock_rc_fit_unextracted fail "no clock net has extracted capacitance" \
  $PYTHON scripts/clock_rc_table.py fit $CLOCK_CASES/nets_unextracted.csv --out "$WORK/clock_rc_none.tcl" --source case
run_case clock_rc_table_good pass "110 clock nets, 12 setup endpoints: PASS" \
  $PYTHON scripts/clock_rc_table.py table $CLOCK_CASES/nets_good.csv $CLOCK_CASES/paths_good.csv --paths 12 \
  --layers $CLOCK_CASES/layers_good.csv
run_case clock_rc_table_short fail "20 setup paths asked for, 12 in" \
  $PYTHON scripts/clock_rc_table.py table $CLOCK_CASES/nets_good.csv $CLOCK_CASES/paths_good.csv --paths 20 \
  --layers $CLOCK_CASES/layers_good.csv
run_case clock_rc_table_duplicate fail "paths_duplicate.csv:14: u_core.state_reg\[0\]/D appears twice" \
  $PYTHON scripts/clock_rc_table.py table $CLOCK_CASES/nets_good.csv $CLOCK_CASES/paths_duplicate.csv --paths 12 \
  --layers $CLOCK_CASES/layers_good.csv
run_case clock_rc_table_no_layer fail "layers_no_m4.csv has no value for M4:H" \
  $PYTHON scripts/clock_rc_table.py table $CLOCK_CASES/nets_good.csv $CLOCK_CASES/paths_good.csv --paths 12 \
  --layers $CLOCK_CASES/layers_no_m4.csv

# Unit sizes, on reports that are cut short or do not parse
# Each input is read before the synthesis, so these cases take no Yosys run.
unit_case() {
  $PYTHON scripts/unit_sizes.py --work "$WORK/unit_sizes" --library $LIB --flat "$@"
}
run_case unit_sizes_stat_truncated fail "synth_stat.txt ends before the chip area of block btc_engine" \
  unit_case $CASES/unit_sizes_stat_truncated/synth_stat.txt
run_case unit_sizes_stat_bad_line fail "synth_stat.txt:18: cannot parse the line in block btc_engine" \
  unit_case $CASES/unit_sizes_stat_bad_line/synth_stat.txt
run_case unit_sizes_stat_short_sum fail "the cell lines of block btc_engine add up to 73, not 80" \
  unit_case $CASES/unit_sizes_stat_short_sum/synth_stat.txt
run_case unit_sizes_netlist_truncated fail "unit_sizes_netlist_truncated.v ends inside module btc_engine" \
  unit_case $CASES/unit_sizes_netlist_truncated.v

# Configuration link copies
LINK_CASES=tests/cases/link_copies
link_case() {
  $PYTHON scripts/check_link_copies.py "$@" --tied 'cfg_addr[6]'
}
run_case link_copies_kept pass "check_link_copies: PASS: 4 engines, each with its own 16 flops" \
  link_case $LINK_CASES/kept.v
run_case link_copies_merged fail "u_engine1/cfg_data\[4\] is driven by u_config_link.g_engine\[0\].data\[4\]" \
  link_case $LINK_CASES/merged.v
run_case link_copies_missing_engine fail "u_config_link.g_engine\[3\] has 0 flops, expected 16" \
  link_case $LINK_CASES/missing_engine.v
run_case link_copies_gate fail "u_engine1/cfg_data\[3\] is driven through engine1_data_3_and" \
  link_case $LINK_CASES/gate.v
run_case link_copies_unparsable fail "line 446: cannot parse the statement" \
  link_case $LINK_CASES/unparsable.v
run_case link_copies_truncated fail "truncated.v ends inside a module or a statement" \
  link_case $LINK_CASES/truncated.v
run_case link_copies_missing_netlist fail "netlist .*no_such_netlist.v not found" \
  link_case $LINK_CASES/no_such_netlist.v
run_case link_copies_untied fail "u_engine0/cfg_addr\[6\] is tied \(tie\) but not listed as tied" \
  $PYTHON scripts/check_link_copies.py $LINK_CASES/kept.v

# Port register distance of a small placed design
PINREG_CASES=tests/cases/pinreg
for variant in good far unregistered wrong_clock; do
  echo "== making the port register case, $variant"
  rm -f "$WORK/pinreg_$variant.odb"
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} CASE_NETLIST=$PINREG_CASES/port_registers.v CASE_VARIANT=$variant \
    CASE_DATABASE="$WORK/pinreg_$variant.odb" \
    openroad -no_init -exit $PINREG_CASES/port_registers.tcl > "$WORK/pinreg_$variant.odb.log" 2>&1
done
pinreg_case() {
  openroad -no_init -no_splash -python -exit scripts/check_port_registers.py --odb "$1" \
    --core smp_valid smp_data smp_ready bit_ready bit_valid --fabric 'ahb_*' \
    --exclude "clk=core clock" "hclk=fabric clock" "${@:2}"
}
run_case pinreg_near pass "check_port_registers: PASS: 6 core-clock port bits within 20 um" \
  pinreg_case "$WORK/pinreg_good.odb"
run_case pinreg_far fail "smp_valid: register u_valid_reg 41.65 um from its pin, over 20 um" \
  pinreg_case "$WORK/pinreg_far.odb"
run_case pinreg_unregistered fail "smp_valid: no register found" \
  pinreg_case "$WORK/pinreg_unregistered.odb"
run_case pinreg_wrong_clock fail "smp_data\[0\]: registers clocked from hclk, not clk" \
  pinreg_case "$WORK/pinreg_wrong_clock.odb"
run_case pinreg_unknown_port fail "ahb_hsel: in no port class" \
  pinreg_case "$WORK/pinreg_good.odb" --fabric
run_case pinreg_missing_database fail "database .*no_such_case.odb not found" \
  pinreg_case "$WORK/no_such_case.odb"
run_case pinreg_not_a_database fail "database file is not an OpenDB Database" \
  pinreg_case $PINREG_CASES/port_registers.v
head -c 4000 "$WORK/pinreg_good.odb" > "$WORK/pinreg_cut.odb"
run_case pinreg_cut_database fail "pinreg_cut.odb is invalid" \
  pinreg_case "$WORK/pinreg_cut.odb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
