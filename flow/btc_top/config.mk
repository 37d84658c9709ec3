# Top level

export DESIGN_NAME = btc_top
export DESIGN_NICKNAME = btc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Sources
# The engine is a placed block here, read from its LEF and timing views.
export VERILOG_FILES = $(sort $(wildcard $(BTC_ROOT)/rtl/top/*.v)) \
  $(sort $(wildcard $(BTC_ROOT)/rtl/common/*.v))
export SDC_FILE = $(BTC_ROOT)/constraints/btc_top_func.sdc

# Frame store and engines
ENGINE_VIEWS ?= $(BTC_BUILD)/btc_engine/views
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_256x256.lef $(ENGINE_VIEWS)/btc_engine.lef
MACRO_SLOW_LIBS = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(ENGINE_VIEWS)/btc_engine_slow.lib
MACRO_FAST_LIBS = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(ENGINE_VIEWS)/btc_engine_fast.lib
export ENGINES = u_engine0 u_engine1 u_engine2 u_engine3
export FRAME_STORE = u_frame_store.*

# Floorplan
# End columns and channels come from the specification's floorplan; the
# engines' size comes from their own LEF.
export TOP_WEST_COLUMN = 10
export TOP_EAST_COLUMN = 15
export TOP_CHANNEL = 12
export TOP_PIN_CHANNEL = 20
export TOP_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BTC_SCRIPTS)/top_size.tcl
export POST_FLOORPLAN_TCL = $(BTC_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BTC_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BTC_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(BTC_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan
# Chains 0 to 15 run inside the engines.
export SCAN_CHAINS = clk {16 17} hclk {18}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BTC_SCRIPTS)/scan_stitch.tcl

# Placement
# The registers of the core-clock ports are fixed beside their pins once the
# pins are placed, before global placement.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(BTC_SCRIPTS)/top_port_registers.tcl
export POST_DETAIL_PLACE_TCL = $(BTC_SCRIPTS)/connect_supplies.tcl

# Synthesis
# The port gates are kept whole next to their flops; slang flattens every
# module unless it is told to keep the hierarchy.
export SYNTH_SLANG_ARGS = --best-effort-hierarchy
