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
        top-synth top-floorplan top-place top-ci handoff stage-table schedule-test route-lock-hold

all: lib check-cells-selftest engine-ci top-ci handoff

# Engine pin allowance (ps)
# Routing may still move an engine pin's timing by this much after the
# engine's tree. The engine's tree aims to close its port skew this much
# inside the 45.45 ps limit (a miss is reported and the build goes on), the
# top's repair before detailed route keeps it as extra hold margin at the
# engine pins, and the comparison of early and final engine views reports
# every pin that moved by more. Views written from the
# engine's global routes moved by up to 14.0 ps toward hold risk at FF and
# 26.2 ps at SS against the routed engine-14, most of them scan and status
# outputs.
ENGINE_PIN_ALLOWANCE_PS ?= 15
ENGINE_TREE_PORT_SKEW_PS = $(shell awk 'BEGIN { print 45.45 - $(ENGINE_PIN_ALLOWANCE_PS) }')

# Detailed routes
# Two detailed routes do not fit in memory together, so every detailed route
# and every ECO runs under one lock for the whole machine. The lock belongs to
# the open file, which the route's processes inherit, so it is released when
# the last of them ends, also when they are killed.
ROUTE_LOCK ?= /tmp/cocos-btc-detail-route.lock
ROUTE_CORES ?= $(NUM_CORES)

# Flags of both sign-off runs
# make signoff sets --release, under which an open item fails.
SIGNOFF_RUN_FLAGS ?=

# Stage times
# Each stage appends its name, start and end (s since the epoch), threads,
# peak memory of its largest process (kB) and result.
STAGE_TIMES ?= $(BUILD)/stage_times.tsv

# Run a command and record its times: $(call timed,name,threads,command)
# A dry run records nothing.
timed = $(if $(dry_run),$(3),$(timed_run))
timed_run = ( start=$$(date +%s); status=0; \
  /usr/bin/time -o $(STAGE_TIMES).$(1) -f %M bash -eo pipefail -c '$(subst ','\'',$(3))' || status=$$?; \
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(1) $$start $$(date +%s) $(strip $(2)) "$$(tail -n 1 $(STAGE_TIMES).$(1))" \
    $$([ $$status -eq 0 ] && echo ok || echo failed) >> $(STAGE_TIMES); \
  rm -f $(STAGE_TIMES).$(1); \
  [ $$status -eq 0 ] )

# Run a command under the route lock: $(call route_locked,name,command)
# The wait is recorded as a stage of its own.
route_locked = waited=$$(date +%s); echo "$(1): waiting for the route lock $(ROUTE_LOCK)"; \
  ( flock 9 && echo "$(1): route lock taken after $$(( $$(date +%s) - waited )) s" && \
    printf '%s\t%s\t%s\t0\t0\tok\n' $(1)-lock $$waited $$(date +%s) >> $(STAGE_TIMES) && \
    $(2) ) 9>>$(ROUTE_LOCK)

# A stage runs only when the hash of its inputs differs from its stamp,
# because the checkout is laid out anew while build/ may survive.
# $(call stage,stamp,key output,inputs,command[,threads[,settings]])
# Settings are hashed with the inputs. A failed command leaves no stamp, also
# inside an && list, which set -e lets through. A dry run (make -n) names the
# stage only, since a line that calls make would otherwise run.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

define stage
	@mkdir -p $(dir $(1)) $(dir $(STAGE_TIMES))
	$(if $(dry_run),$(stage_dry),$(stage_run))
endef

stage_dry = @echo "$(notdir $(1)): would run on $(strip $(or $(5),$(NUM_CORES))) threads"

define stage_run
@hash=$$({ sha256sum $(3); $(if $(6),echo '$(6)';) } | sha256sum | cut -d' ' -f1); \
	if [ -e $(2) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  $(call timed,$(notdir $(1)),$(or $(5),$(NUM_CORES)),$(4)) || { echo "$(notdir $(1)): FAILED"; exit 1; }; \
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
	  $(PYTHON) scripts/approved_library.py --out $(BUILD)/lib --jobs 2,2)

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
	$(call orfs,btc_engine,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift \
	  CI_DATABASE=3_5_place_dp.odb CI_SDC=$(CURDIR)/constraints/btc_engine_shift.sdc CI_MODE=shift)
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

# Each engine must keep its own copy of the configuration link's registers.
# The table controller never sets the top address bit, so synthesis ties
# cfg_addr[6] at every engine.
top-synth: engine-views
	@test -n "$(wildcard rtl/top/btc_top.v)" || { echo "FAIL: no top RTL in rtl/top"; exit 1; }
	$(call stage,$(BUILD)/stamps/top-synth,$(TOP_RESULTS)/1_synth.odb,\
	  $(BUILD)/stamps/engine-views $(TOP_RTL) constraints/btc_top_func.sdc $(TOP_FLOW) flow/scripts/synth.tcl,\
	  $(call orfs,btc_top,do-yosys-canonicalize do-yosys do-1_synth))
	$(PYTHON) scripts/check_cells.py $(TOP_RESULTS)/1_2_yosys.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt
	$(PYTHON) scripts/check_link_copies.py $(TOP_RESULTS)/1_2_yosys.v --tied 'cfg_addr[6]'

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
	  flow/scripts/top_pins.tcl flow/scripts/top_port_registers.tcl flow/scripts/scan_stitch.tcl flow/scripts/connect_supplies.tcl,\
	  $(call orfs,btc_top,ENGINE_VIEWS=$(ENGINE_TREE_VIEWS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp))

top-ci: top-place
	$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_DATABASE=3_5_place_dp.odb CI_SDC=$(CURDIR)/constraints/btc_top_func.sdc)
	$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift \
	  CI_DATABASE=3_5_place_dp.odb CI_SDC=$(CURDIR)/constraints/btc_top_shift.sdc CI_MODE=shift CI_ASYNC_PORTS=rst_n)
	$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan)
	$(PYTHON) scripts/check_cells.py $(TOP_RESULTS)/3_5_place_dp.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Stage table of the build
stage-table:
	$(PYTHON) scripts/stage_table.py $(STAGE_TIMES)

# Stage table and route lock on their cases
# Two holders of one lock must take turns, and a holder killed with kill -9
# must leave the lock free.
LOCK_TEST = $(BUILD)/schedule_test

schedule-test:
	@echo "Stage table of well-formed records, expected to pass"
	$(PYTHON) scripts/stage_table.py tests/cases/schedule/stage_times.tsv
	@echo "Stage table with a record that does not parse, expected to fail"
	@if $(PYTHON) scripts/stage_table.py tests/cases/schedule/bad_stage_times.tsv; then \
	  echo "FAIL: the bad record was taken"; exit 1; fi
	@rm -rf $(LOCK_TEST) && mkdir -p $(LOCK_TEST)
	@echo "Two holders of the route lock for 3 s each, expected to take 6 s or more"
	@hold="$(MAKE) --no-print-directory route-lock-hold ROUTE_LOCK=$(LOCK_TEST)/route.lock \
	  STAGE_TIMES=$(LOCK_TEST)/stage_times.tsv"; \
	start=$$(date +%s); \
	$$hold HOLD_NAME=first HOLD_SECONDS=3 & first=$$!; \
	$$hold HOLD_NAME=second HOLD_SECONDS=3; wait $$first; \
	took=$$(( $$(date +%s) - start )); \
	echo "schedule-test: both holders done after $$took s"; \
	if [ $$took -lt 6 ]; then echo "FAIL: the holders overlapped"; exit 1; fi
	@echo "A holder killed with kill -9, expected to free the lock"
	@setsid $(MAKE) --no-print-directory route-lock-hold ROUTE_LOCK=$(LOCK_TEST)/route.lock \
	  STAGE_TIMES=$(LOCK_TEST)/stage_times.tsv HOLD_NAME=killed HOLD_SECONDS=300 & holder=$$!; \
	sleep 2; \
	if flock -n $(LOCK_TEST)/route.lock true; then echo "FAIL: the holder had no lock"; kill -9 -- -$$holder; exit 1; fi; \
	kill -9 -- -$$holder; \
	if ! flock -w 10 $(LOCK_TEST)/route.lock true; then echo "FAIL: the lock stayed taken"; exit 1; fi; \
	echo "schedule-test: lock free after kill -9"
	$(PYTHON) scripts/stage_table.py $(LOCK_TEST)/stage_times.tsv
	@echo "schedule-test: PASS"

route-lock-hold:
	@$(call route_locked,$(HOLD_NAME),sleep $(HOLD_SECONDS))

# Clock tree, routing, hand-off views and sign-off of the engine
include flow/backend.mk

# Clock tree, routing and sign-off of the top
include flow/top_backend.mk

# Own checks on the routed levels, and make signoff
include flow/signoff.mk
include flow/handoff.mk

# Continuous integration
include ci.mk
