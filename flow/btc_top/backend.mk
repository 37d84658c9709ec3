# Top back end

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
export LAYER_PARASITICS_FILE = $(BTC_SCRIPTS)/top_rc.tcl

# Clock tree
# The tree is built for the top's own registers. The engines and the frame
# store get a feed of their own from the clock port, and the top's tree is
# delayed at its root so that its registers clock with the engines'
# registers, whose latency the views give. The frame store is clocked
# ahead of the top's registers by the advance (ps).
# The memory clock lands 55 to 70 ps further ahead than the advance at SS,
# because its last delay buffer is upsized after the target is met. At 150 ps
# the reads took 1,368 hold buffers (top-14); at 100 ps the writes still keep
# 15 ps of hold at FF, and at 60 ps they no longer do.
export ENGINE_VIEWS
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(BTC_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(BTC_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BTC_CTS_SDC = $(SDC_FILE)
export FRAME_STORE_CLOCK_ADVANCE = 100

# Timing repair
# The hold margin covers the change from placement to routed parasitics. The
# engine's early views can still differ from its final ones, which reach the
# top in its ECO, so the engine pins keep 15 ps plus the allowance in every
# repair before detailed route (flow/scripts/top_cts_pre.tcl). make passes
# the allowance as ENGINE_PIN_ALLOWANCE_PS.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Global route
# Slew, capacitance, setup and hold are repaired again on the global routes.
# The placement estimate put hold 68 ps and the long scan-enable nets over
# 380 ps of slew away from the routed top, while the global-route estimate
# gives the routed hold within 13 ps (top-12). Its setup estimate is about
# 45 ps pessimistic, so setup repair here errs on the safe side.
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 0

# Repair slew after global route to 70% of the limit
# The routed top-12 had 136 pins over 320 ps, up to 405 ps, where the
# estimate after this repair showed none.
export SLEW_MARGIN = 30
export PRE_GLOBAL_ROUTE_TCL = $(BTC_SCRIPTS)/top_grt_pre.tcl

# Final layout
# The engines' layout comes from their own GDS. A top built before the engine
# is routed names the engine in ENGINE_GDS_EMPTY and streams it as an outline.
ENGINE_GDS ?= $(BTC_BUILD)/btc_engine/results/asap7/btc_engine/eco/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(ENGINE_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(ENGINE_GDS_EMPTY),|btc_engine)

