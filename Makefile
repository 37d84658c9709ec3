# Block turbo decoder build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := $(abspath build)
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: all lib check-cells-selftest \
        engine-synth engine-floorplan engine-place engine-views engine-ci \
        top-synth top-floorplan top-place top-ci handoff

all: lib check-cells-selftest engine-ci top-ci handoff

# A stage runs only when the hash of its inputs differs from its stamp,
# because the checkout is laid out anew while build/ may survive.
# $(call stage,stamp,key output,inputs,command)
# A failed command leaves no stamp, also inside an && list, which set -e
# lets through.
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	if [ -e $(2) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  $(4) || { echo "$(notdir $(1)): FAILED"; exit 1; }; \
	  echo "$$hash" > $(1); \
	fi
endef

# ORFS for one level: $(call orfs,level,targets)
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Approved library
KIT_VIEWS := $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_[STF][STF]_nldm_*.lib*))

lib:
	$(call stage,$(BUILD)/stamps/lib,$(BUILD)/lib/approved_cells.txt,\
	  scripts/approved_library.py $(KIT_VIEWS),\
	  $(PYTHON) scripts/approved_library.py --out $(BUILD)/lib --jobs 2)

# Cell check on its own cases
check-cells-selftest: lib
	@echo "Cell check on a netlist with a withdrawn cell, expected to fail"
	@if $(PYTHON) scripts/check_cells.py tests/cases/cells/withdrawn_cell.v \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt; then \
	  echo "FAIL: the withdrawn cell was not found"; exit 1; fi
	@echo "Cell check on a netlist with too many SLVT cells, expected to fail"
	@if $(PYTHON) scripts/check_cells.py tests/cases/cells/slvt_share.v \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt; then \
	  echo "FAIL: the SLVT share was not found"; exit 1; fi
	@echo "Cell check on a netlist of approved cells, expected to pass"
	$(PYTHON) scripts/check_cells.py tests/cases/cells/approved_cells.v --allow 'fakeram7_*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt
	@echo "check-cells-selftest: PASS"

# Engine
ENGINE_RTL = $(sort $(wildcard rtl/engine/*.v rtl/common/*.v))
ENGINE_RESULTS = $(call results,btc_engine)
ENGINE_FLOW = flow/common.mk flow/btc_engine/config.mk

engine-synth: lib
	@test -n "$(wildcard rtl/engine/btc_engine.v)" || { echo "FAIL: no engine RTL in rtl/engine"; exit 1; }
	$(call stage,$(BUILD)/stamps/engine-synth,$(ENGINE_RESULTS)/1_synth.odb,\
	  $(BUILD)/stamps/lib $(ENGINE_RTL) constraints/btc_engine_func.sdc $(ENGINE_FLOW) flow/scripts/synth.tcl,\
	  $(call orfs,btc_engine,do-yosys-canonicalize do-yosys do-1_synth))
	$(PYTHON) scripts/check_cells.py $(ENGINE_RESULTS)/1_2_yosys.v --allow 'fake*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

engine-floorplan: engine-synth
	$(call stage,$(BUILD)/stamps/engine-floorplan,$(ENGINE_RESULTS)/2_floorplan.odb,\
	  $(BUILD)/stamps/engine-synth $(ENGINE_FLOW) flow/scripts/engine_size.tcl flow/scripts/scan_replace.tcl \
	  flow/scripts/engine_macros.tcl flow/scripts/engine_pdn.tcl,\
	  $(call orfs,btc_engine,do-floorplan))

engine-place: engine-floorplan
	$(call stage,$(BUILD)/stamps/engine-place,$(ENGINE_RESULTS)/3_5_place_dp.odb,\
	  $(BUILD)/stamps/engine-floorplan $(ENGINE_FLOW) flow/scripts/engine_pins.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/connect_supplies.tcl,\
	  $(call orfs,btc_engine,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp))

engine-ci: engine-place
	$(call orfs,btc_engine,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_DATABASE=3_5_place_dp.odb CI_SDC=$(CURDIR)/constraints/btc_engine_func.sdc)
	$(call orfs,btc_engine,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan)
	$(PYTHON) scripts/check_cells.py $(ENGINE_RESULTS)/3_5_place_dp.v --allow 'fake*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Engine views for the top, written from the placed engine one corner at a time
ENGINE_VIEWS = $(BUILD)/btc_engine/views

engine-views: engine-place
	$(call stage,$(BUILD)/stamps/engine-views,$(ENGINE_VIEWS)/btc_engine_fast.lib,\
	  $(BUILD)/stamps/engine-place flow/scripts/write_views.tcl flow/scripts/abstract_pins.py scripts/check_abstract.py,\
	  for corner in slow fast; do \
	    $(call orfs,btc_engine,run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      VIEW_CORNER=$$corner VIEW_DATABASE=3_5_place_dp.odb VIEW_DIR=$(ENGINE_VIEWS)) || exit 1; \
	  done)

# Top
TOP_RTL = $(sort $(wildcard rtl/top/*.v rtl/common/*.v))
TOP_RESULTS = $(call results,btc_top)
TOP_FLOW = flow/common.mk flow/btc_top/config.mk

top-synth: engine-views
	@test -n "$(wildcard rtl/top/btc_top.v)" || { echo "FAIL: no top RTL in rtl/top"; exit 1; }
	$(call stage,$(BUILD)/stamps/top-synth,$(TOP_RESULTS)/1_synth.odb,\
	  $(BUILD)/stamps/engine-views $(TOP_RTL) constraints/btc_top_func.sdc $(TOP_FLOW) flow/scripts/synth.tcl,\
	  $(call orfs,btc_top,do-yosys-canonicalize do-yosys do-1_synth))
	$(PYTHON) scripts/check_cells.py $(TOP_RESULTS)/1_2_yosys.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

top-floorplan: top-synth
	$(call stage,$(BUILD)/stamps/top-floorplan,$(TOP_RESULTS)/2_floorplan.odb,\
	  $(BUILD)/stamps/top-synth $(TOP_FLOW) flow/scripts/top_size.tcl flow/scripts/scan_replace.tcl \
	  flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl,\
	  $(call orfs,btc_top,do-floorplan))

# Place against engine views with the engine's clock tree built
# Views of the placed engine have no clock latency, so the placer would time
# the load links 150 ps too short (top-04).
top-place: top-floorplan engine-tree-views
	$(call stage,$(BUILD)/stamps/top-place,$(TOP_RESULTS)/3_5_place_dp.odb,\
	  $(BUILD)/stamps/top-floorplan $(TOP_BACKEND_STAMPS)/engine-tree-views $(TOP_FLOW) \
	  flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/connect_supplies.tcl,\
	  $(call orfs,btc_top,ENGINE_VIEWS=$(ENGINE_TREE_VIEWS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp))

top-ci: top-place
	$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_DATABASE=3_5_place_dp.odb CI_SDC=$(CURDIR)/constraints/btc_top_func.sdc)
	$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan)
	$(PYTHON) scripts/check_cells.py $(TOP_RESULTS)/3_5_place_dp.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Clock tree, routing, hand-off views and sign-off of the engine
include flow/backend.mk

# Clock tree, routing and sign-off of the top
include flow/top_backend.mk

# Own checks on the routed levels, and make signoff
include flow/signoff.mk
include flow/handoff.mk

# Continuous integration
include ci.mk
