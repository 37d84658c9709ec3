# Shared flow settings

BTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BTC_BUILD ?= $(BTC_ROOT)/build
BTC_LIB = $(BTC_BUILD)/lib
BTC_SCRIPTS = $(BTC_ROOT)/flow/scripts
KIT = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export BTC_ROOT
export BTC_BUILD

# Cell flavours
# LVT comes first, so flops, ties, taps and clock buffers are LVT. SLVT
# views are kept out of synthesis and serve repair only.
export ASAP7_USE_VT = LVT RVT SLVT

# Approved library
# The platform appends the kit's own Liberty files to LIB_FILES and resets
# DONT_USE_CELLS, so both are overridden with the approved views.
APPROVED_SS = $(sort $(wildcard $(BTC_LIB)/*_SS_nldm_*.lib.gz))
APPROVED_FF = $(sort $(wildcard $(BTC_LIB)/*_FF_nldm_*.lib.gz))
APPROVED_SYNTH = $(foreach view,$(APPROVED_SS),$(if $(findstring _SLVT_,$(view)),,$(view)))

# Macros and blocks come with a slow and a fast view of their own.
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
override export LIB_FILES = $(APPROVED_SYNTH) $(MACRO_SLOW_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(APPROVED_SS) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(APPROVED_FF) $(MACRO_FAST_LIBS)
export DFF_LIB_FILE = $(BTC_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib.gz

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. SDFH flops and clock gates come only from the
# scan script and from clockgate, so repair leaves their sizes alone.
WITHDRAWN_PATTERNS = *xp*_ASAP7_75t_* FAx1_* HAxp5_* AO333* OA333* AOI333* OAI333* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
override export DONT_USE_CELLS = $(WITHDRAWN_PATTERNS) *x1p*_ASAP7* \
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*

# Synthesis
export SYNTH_SCRIPT = $(BTC_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS = 8

# Floorplan
export MAKE_TRACKS = $(KIT)/openRoad/make_tracks.tcl
export TAPCELL_TCL = $(KIT)/openRoad/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export GDS_ALLOW_EMPTY = fake.*

# Scan
# btc_sync2 names its first flop stage1, and no chain may end there.
export SCAN_FLOP_PATTERN = DFFHQNx*
export SCAN_SYNC_FIRST_STAGE = *stage1*

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
