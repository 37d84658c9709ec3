# Engine back end

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's blend of 51 ohm/um.
export LAYER_PARASITICS_FILE = $(BTC_SCRIPTS)/engine_rc.tcl

# Clock tree
# The memories leave the tree before it is built and join its leaves after,
# so that they are clocked with the registers and not ahead of them.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(BTC_SCRIPTS)/engine_cts_pre.tcl
export POST_CTS_TCL = $(BTC_SCRIPTS)/engine_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BTC_CTS_SDC = $(SDC_FILE)

# Port registers
# The tree stage aims to bring them within this much of the mean clock
# arrival at the slow corner: the 45.45 ps limit less the 15 ps allowance for
# routing (ENGINE_PIN_ALLOWANCE_PS in the Makefile, which passes the same
# figure on the command line), because the top's views come from the tree.
# A tree that still misses it after its third balancing pass is reported in
# port_skew_miss.txt and the build goes on; sign-off judges the routed skew.
export ENGINE_TREE_PORT_SKEW_PS = 30.45

# Timing repair
# The hold margin covers the block's views at the top and flat timing there.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# Global route
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(BTC_SCRIPTS)/engine_grt_pre.tcl

# Hand-off
# The typical views serve the top's power and IR figures.
APPROVED_TT = $(sort $(wildcard $(BTC_LIB)/*_TT_nldm_*.lib.gz))
export TYPICAL_LIB_FILES = $(APPROVED_TT) $(MACRO_SLOW_LIBS)
