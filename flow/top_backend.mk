# Top back end

# The back end runs in the project's build folder unless TOP_BACKEND_BUILD
# names another one that holds a placed top.
TOP_BACKEND_BUILD ?= $(BUILD)
TOP_BACKEND_WORK = $(TOP_BACKEND_BUILD)/btc_top
TOP_BACKEND_RESULTS = $(TOP_BACKEND_WORK)/results/asap7/btc_top/base
TOP_FINAL_RESULTS = $(TOP_BACKEND_WORK)/results/asap7/btc_top/eco
TOP_BACKEND_STAMPS = $(TOP_BACKEND_BUILD)/stamps
TOP_BACKEND_CONFIG = flow/common.mk flow/btc_top/config.mk flow/btc_top/backend.mk

# The placed top comes from top-place in the project's own build folder.
TOP_PLACED ?= $(if $(filter $(BUILD),$(TOP_BACKEND_BUILD)),top-place)

# Engine views and layout
# The top's tree is balanced to the clock latency in the engine's views, so
# they must be written with the engine's tree built. The tree, global route
# and detailed route run against the early views from the engine's tree
# database (engine-tree-views), so that they need not wait for the engine's
# route and ECO. The final layout, the ECO and sign-off read the hand-off
# views. Views of the placed engine are refused by top-cts.
TOP_EARLY_VIEWS ?= $(ENGINE_TREE_VIEWS)
TOP_ENGINE_VIEWS ?= $(ENGINE_HANDOFF)
TOP_ENGINE_GDS ?= $(ENGINE_FINAL_RESULTS)/6_final.gds
TOP_ENGINE_READY ?= $(if $(filter $(ENGINE_HANDOFF),$(TOP_ENGINE_VIEWS)),engine-handoff)
TOP_EARLY_READY ?= $(if $(filter $(ENGINE_TREE_VIEWS),$(TOP_EARLY_VIEWS)),engine-tree-views)
view_files = $(addprefix $(1)/,btc_engine.lef btc_engine_slow.lib btc_engine_fast.lib)

.PHONY: engine-tree-views top-cts top-grt top-route top-final top-eco top-signoff

# ORFS on the top's back-end configuration
# $(call top_backend,targets[,engine views[,threads]]), the hand-off views
# unless others are named
top_backend = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/btc_top/backend.mk WORK_HOME=$(TOP_BACKEND_WORK) \
  BTC_BUILD=$(BUILD) NUM_CORES=$(or $(3),$(NUM_CORES)) ENGINE_VIEWS=$(or $(2),$(TOP_ENGINE_VIEWS)) \
  ENGINE_GDS=$(TOP_ENGINE_GDS) ENGINE_PIN_ALLOWANCE_PS=$(ENGINE_PIN_ALLOWANCE_PS) $(1)

# Early engine views from the engine's clock tree, one corner a session
# The three sessions run side by side, since each routes the engine
# globally for its signal-net estimate.
ENGINE_TREE_DATABASE ?= $(ENGINE_BACKEND_RESULTS)/4_cts.odb
ENGINE_TREE_VIEWS = $(TOP_BACKEND_BUILD)/btc_engine/tree_views

# The engine's tree comes from engine-cts when it is this build's own.
# Without that order, a clean parallel build asked for the tree views
# before the engine had a tree.
ENGINE_TREE_READY ?= $(if $(filter $(ENGINE_BACKEND_RESULTS)/4_cts.odb,$(ENGINE_TREE_DATABASE)),engine-cts)

engine-tree-views: $(ENGINE_TREE_READY)
	$(call stage,$(TOP_BACKEND_STAMPS)/engine-tree-views,$(ENGINE_TREE_VIEWS)/btc_engine_fast.lib,\
	  $(ENGINE_TREE_DATABASE) $(ENGINE_BACKEND_CONFIG) flow/scripts/top_engine_views.tcl \
	  flow/scripts/view_model.tcl flow/scripts/view_margins.py flow/scripts/abstract_pins.py \
	  scripts/check_abstract.py flow/scripts/engine_grt_pre.tcl flow/scripts/engine_rc.tcl,\
	  pids=""; \
	  for corner in slow typical fast; do \
	    echo "engine-tree-views: $$corner corner"; \
	    $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	      DESIGN_CONFIG=$(CURDIR)/flow/btc_engine/backend.mk WORK_HOME=$(TOP_BACKEND_BUILD)/btc_engine \
	      BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_engine_views.tcl \
	      RUN_LOG_NAME_STEM=tree_views_$$corner VIEW_CORNER=$$corner \
	      VIEW_DATABASE=$(ENGINE_TREE_DATABASE) VIEW_DIR=$(ENGINE_TREE_VIEWS) > $(TOP_BACKEND_BUILD)/btc_engine/tree_views_$$corner.out 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  cat $(TOP_BACKEND_BUILD)/btc_engine/tree_views_*.out; exit $$status)

# Clock tree
# The repairs of the tree and of the global route keep 15 ps plus the
# allowance of hold margin at the engine pins (flow/scripts/top_cts_pre.tcl).
top-cts: $(TOP_PLACED) $(TOP_EARLY_READY)
	$(call stage,$(TOP_BACKEND_STAMPS)/top-cts,$(TOP_BACKEND_RESULTS)/4_cts.odb,\
	  $(TOP_BACKEND_RESULTS)/3_5_place_dp.odb $(TOP_BACKEND_CONFIG) $(call view_files,$(TOP_EARLY_VIEWS)) \
	  flow/scripts/top_rc.tcl flow/scripts/top_cts_pre.tcl flow/scripts/engine_pin_margin.tcl flow/scripts/top_cts.tcl \
	  flow/scripts/clock_tree_tune.tcl flow/scripts/top_port_clock.tcl flow/scripts/scan_reorder.tcl,\
	  $(call top_backend,do-3_place do-3_place.sdc do-4_1_cts do-4_cts,$(TOP_EARLY_VIEWS)),\
	  $(NUM_CORES),ENGINE_PIN_ALLOWANCE_PS=$(ENGINE_PIN_ALLOWANCE_PS))

# Global route
# Global routing stops the run on any overflow left.
top-grt: top-cts
	$(call stage,$(TOP_BACKEND_STAMPS)/top-grt,$(TOP_BACKEND_RESULTS)/5_1_grt.odb,\
	  $(TOP_BACKEND_STAMPS)/top-cts flow/scripts/top_grt_pre.tcl flow/scripts/engine_pin_margin.tcl \
	  flow/scripts/top_clock_rc.tcl flow/scripts/clock_estimate.tcl,\
	  $(call top_backend,do-5_1_grt,$(TOP_EARLY_VIEWS)),\
	  $(NUM_CORES),ENGINE_PIN_ALLOWANCE_PS=$(ENGINE_PIN_ALLOWANCE_PS))

# Detailed route and fill cells
top-route: top-grt | $(if $(ROUTE_ORDER),engine-route)
	$(call stage,$(TOP_BACKEND_STAMPS)/top-route,$(TOP_BACKEND_RESULTS)/5_route.odb,\
	  $(TOP_BACKEND_STAMPS)/top-grt,\
	  $(call route_locked,top-route,\
	    $(call top_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_EARLY_VIEWS),$(ROUTE_CORES))),\
	  $(ROUTE_CORES))

# Final database, netlist and GDS
# The engines' final layout is merged here, so the stage waits for the
# engine's hand-off.
top-final: top-route $(TOP_ENGINE_READY)
	$(call stage,$(TOP_BACKEND_STAMPS)/top-final,$(TOP_BACKEND_RESULTS)/6_final.gds,\
	  $(TOP_BACKEND_STAMPS)/top-route $(wildcard $(TOP_ENGINE_GDS)) $(call view_files,$(TOP_ENGINE_VIEWS)),\
	  $(call top_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(TOP_BACKEND_RESULTS)/6_final.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Timing ECO on the routed database, as the flow variant eco
# The top routes only the changed nets again too, with the same retry, last
# resort and further rounds as the engine. top-11's incremental route took up 39% of the
# nets and stopped in its third pass on a pin without access points.
# The typical views serve the clock slew, which sign-off judges at the
# typical corner. The memory has one view for every corner.
TOP_TYPICAL_LIBS = $(sort $(wildcard $(BUILD)/lib/*_TT_nldm_*.lib.gz)) $(KIT)/lib/NLDM/fakeram7_256x256.lib \
  $(TOP_ENGINE_VIEWS)/btc_engine_typical.lib
TOP_TYPICAL = "TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS)"
TOP_ECO_SETTINGS = $(ECO_SETTINGS) ECO_HOLD_MARGIN=10 ECO_ROUTE=incremental $(TOP_TYPICAL)
TOP_ECO_REPORT = $(TOP_BACKEND_WORK)/reports/asap7/btc_top/eco/eco.rpt

top_eco_round = $(call top_backend,FLOW_VARIANT=eco ECO_BASE_VARIANT=$$base $(TOP_ECO_SETTINGS) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco,,$(ROUTE_CORES))

# The ECO closes the pins that the comparison of the views lists.
TOP_ENGINE_COMPARED ?= $(if $(filter $(ENGINE_HANDOFF),$(TOP_ENGINE_VIEWS)),engine-view-compare)

top-eco: top-final $(TOP_ENGINE_READY) $(TOP_ENGINE_COMPARED)
	$(call stage,$(TOP_BACKEND_STAMPS)/top-eco,$(TOP_FINAL_RESULTS)/6_final.gds,\
	  $(TOP_BACKEND_STAMPS)/top-final $(call view_files,$(TOP_ENGINE_VIEWS)) $(TOP_ENGINE_VIEWS)/btc_engine_typical.lib \
	  $(ECO_SCRIPTS) flow/top_backend.mk,\
	  $(call route_locked,top-eco,\
	    $(call eco_rounds,top_eco_round,top_backend,$(TOP_BACKEND_WORK),btc_top,$(TOP_ECO_REPORT),$(TOP_TYPICAL))),\
	  $(ROUTE_CORES),ECO_ROUNDS=$(ECO_ROUNDS))
	$(PYTHON) scripts/check_cells.py $(TOP_FINAL_RESULTS)/6_final.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Sign-off
# A dev build elsewhere is judged by pointing the sign-off files at it.
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/btc_top
TOP_SIGNOFF_VARS = $(if $(filter $(BUILD),$(TOP_BACKEND_BUILD)),,-D results=$(TOP_FINAL_RESULTS) -D synthesis=$(TOP_BACKEND_RESULTS)) \
  $(if $(filter $(ENGINE_HANDOFF),$(TOP_ENGINE_VIEWS)),,-D engine_views=$(TOP_ENGINE_VIEWS)) \
  $(if $(filter $(BUILD),$(ENGINE_BACKEND_BUILD)),,-D engine_results=$(ENGINE_FINAL_RESULTS))

TOP_SIGNOFF_JOBS ?= $(NUM_CORES)

top-signoff: top-eco
	@mkdir -p $(dir $(STAGE_TIMES))
	$(call timed,top-signoff,$(TOP_SIGNOFF_JOBS),\
	  signoff run signoff/btc_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) $(TOP_SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS))

# Clock estimate against extraction
# Times a routed base with the global-route estimate before and after the
# top's clock estimate, and extracted, endpoint by endpoint. The engine's
# base serves until a routed top exists. With CLOCK_RC_FIT set, the clock
# values are fitted to this base first and written to that file.
CLOCK_RC_LEVEL ?= btc_top
CLOCK_RC_BUILD ?= $(BUILD)
CLOCK_RC_RESULTS = $(CLOCK_RC_BUILD)/$(CLOCK_RC_LEVEL)/results/asap7/$(CLOCK_RC_LEVEL)/base
CLOCK_RC_VIEWS ?= $(TOP_EARLY_VIEWS)
CLOCK_RC_PATHS ?= 60
CLOCK_RC_OUT ?= $(BUILD)/clock_rc/$(CLOCK_RC_LEVEL)
CLOCK_RC_FIT ?=

.PHONY: clock-rc-table

clock-rc-table:
	@test -f $(CLOCK_RC_RESULTS)/6_final.spef || { echo "FAIL: no routed base in $(CLOCK_RC_RESULTS)"; exit 1; }
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(CLOCK_RC_LEVEL)/backend.mk WORK_HOME=$(CLOCK_RC_BUILD)/$(CLOCK_RC_LEVEL) \
	  BTC_BUILD=$(CLOCK_RC_BUILD) NUM_CORES=$(NUM_CORES) ENGINE_VIEWS=$(CLOCK_RC_VIEWS) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/clock_rc_table.tcl RUN_LOG_NAME_STEM=clock_rc_table \
	  CLOCK_RC_DATABASE=6_final.odb CLOCK_RC_SPEF=$(CLOCK_RC_RESULTS)/6_final.spef \
	  CLOCK_RC_OUT=$(CLOCK_RC_OUT) CLOCK_RC_PATHS=$(CLOCK_RC_PATHS) CLOCK_RC_MIN_NETS=20 \
	  CLOCK_RC_SETTINGS=$(CURDIR)/flow/scripts/top_clock_rc.tcl \
	  CLOCK_RC_FIT=$(if $(CLOCK_RC_FIT),$(abspath $(CLOCK_RC_FIT))) CLOCK_RC_SOURCE="$(CLOCK_RC_LEVEL) base/6_final.odb" PYTHON=$(PYTHON)
