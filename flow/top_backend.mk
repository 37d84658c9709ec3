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
# they must be written with the engine's tree built: the hand-off views, or
# early ones from the engine's tree database (engine-tree-views). Views of
# the placed engine are refused by top-cts.
TOP_ENGINE_VIEWS ?= $(ENGINE_HANDOFF)
TOP_ENGINE_GDS ?= $(ENGINE_FINAL_RESULTS)/6_final.gds
TOP_ENGINE_READY ?= $(if $(filter $(ENGINE_HANDOFF),$(TOP_ENGINE_VIEWS)),engine-handoff)
TOP_ENGINE_FILES = $(addprefix $(TOP_ENGINE_VIEWS)/,btc_engine.lef btc_engine_slow.lib btc_engine_fast.lib)

.PHONY: engine-tree-views top-cts top-grt top-route top-final top-eco top-signoff

# ORFS on the top's back-end configuration: $(call top_backend,targets)
top_backend = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/btc_top/backend.mk WORK_HOME=$(TOP_BACKEND_WORK) \
  BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
  ENGINE_GDS=$(TOP_ENGINE_GDS) $(1)

# Early engine views from the engine's clock tree, one corner a session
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
	  scripts/check_abstract.py,\
	  for corner in slow typical fast; do \
	    echo "engine-tree-views: $$corner corner"; \
	    $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	      DESIGN_CONFIG=$(CURDIR)/flow/btc_engine/backend.mk WORK_HOME=$(TOP_BACKEND_BUILD)/btc_engine \
	      BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_engine_views.tcl \
	      RUN_LOG_NAME_STEM=tree_views_$$corner VIEW_CORNER=$$corner \
	      VIEW_DATABASE=$(ENGINE_TREE_DATABASE) VIEW_DIR=$(ENGINE_TREE_VIEWS) || exit 1; \
	  done)

# Clock tree
top-cts: $(TOP_PLACED) $(TOP_ENGINE_READY)
	$(call stage,$(TOP_BACKEND_STAMPS)/top-cts,$(TOP_BACKEND_RESULTS)/4_cts.odb,\
	  $(TOP_BACKEND_RESULTS)/3_5_place_dp.odb $(TOP_BACKEND_CONFIG) $(TOP_ENGINE_FILES) \
	  flow/scripts/top_rc.tcl flow/scripts/top_cts_pre.tcl flow/scripts/top_cts.tcl \
	  flow/scripts/clock_tree_tune.tcl flow/scripts/scan_reorder.tcl,\
	  $(call top_backend,do-3_place do-3_place.sdc do-4_1_cts do-4_cts))

# Global route
# Global routing stops the run on any overflow left.
top-grt: top-cts
	$(call stage,$(TOP_BACKEND_STAMPS)/top-grt,$(TOP_BACKEND_RESULTS)/5_1_grt.odb,\
	  $(TOP_BACKEND_STAMPS)/top-cts flow/scripts/top_grt_pre.tcl,\
	  $(call top_backend,do-5_1_grt))

# Detailed route and fill cells
top-route: top-grt
	$(call stage,$(TOP_BACKEND_STAMPS)/top-route,$(TOP_BACKEND_RESULTS)/5_route.odb,\
	  $(TOP_BACKEND_STAMPS)/top-grt,\
	  $(call top_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# Final database, netlist and GDS
top-final: top-route
	$(call stage,$(TOP_BACKEND_STAMPS)/top-final,$(TOP_BACKEND_RESULTS)/6_final.gds,\
	  $(TOP_BACKEND_STAMPS)/top-route $(wildcard $(TOP_ENGINE_GDS)),\
	  $(call top_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(TOP_BACKEND_RESULTS)/6_final.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Timing ECO on the routed database, as the flow variant eco
# The top takes up every signal wire too. Its incremental route took up 39%
# of the nets, needed as long for its first pass as the full route and
# stopped in its third on a pin without access points (top-11).
TOP_ECO_SETTINGS = $(ECO_SETTINGS) ECO_HOLD_MARGIN=10 ECO_ROUTE=full

top-eco: top-final
	$(call stage,$(TOP_BACKEND_STAMPS)/top-eco,$(TOP_FINAL_RESULTS)/6_final.gds,\
	  $(TOP_BACKEND_STAMPS)/top-final flow/scripts/eco.tcl flow/scripts/clock_tree_tune.tcl flow/top_backend.mk,\
	  $(call top_backend,FLOW_VARIANT=eco $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=eco) && \
	  $(call top_backend,FLOW_VARIANT=eco do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(TOP_FINAL_RESULTS)/6_final.v --allow 'fake*' --allow btc_engine \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Sign-off
# A dev build elsewhere is judged by pointing the sign-off files at it.
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/btc_top
TOP_SIGNOFF_VARS = $(if $(filter $(BUILD),$(TOP_BACKEND_BUILD)),,-D results=$(TOP_FINAL_RESULTS) -D synthesis=$(TOP_BACKEND_RESULTS)) \
  $(if $(filter $(ENGINE_HANDOFF),$(TOP_ENGINE_VIEWS)),,-D engine_views=$(TOP_ENGINE_VIEWS)) \
  $(if $(filter $(BUILD),$(ENGINE_BACKEND_BUILD)),,-D engine_results=$(ENGINE_FINAL_RESULTS))

top-signoff: top-eco
	signoff run signoff/btc_top.toml -j $(NUM_CORES) --out $(TOP_SIGNOFF_OUT) $(TOP_SIGNOFF_VARS)
