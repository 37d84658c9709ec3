# Engine back end

# The back end runs in the project's build folder unless ENGINE_BACKEND_BUILD
# names another one that holds a placed engine.
ENGINE_BACKEND_BUILD ?= $(BUILD)
ENGINE_BACKEND_WORK = $(ENGINE_BACKEND_BUILD)/btc_engine
ENGINE_BACKEND_RESULTS = $(ENGINE_BACKEND_WORK)/results/asap7/btc_engine/base
ENGINE_FINAL_RESULTS = $(ENGINE_BACKEND_WORK)/results/asap7/btc_engine/eco
ENGINE_BACKEND_STAMPS = $(ENGINE_BACKEND_BUILD)/stamps
ENGINE_BACKEND_CONFIG = flow/common.mk flow/btc_engine/config.mk flow/btc_engine/backend.mk
ENGINE_HANDOFF = $(ENGINE_BACKEND_WORK)/handoff

# The placed engine comes from engine-place in the project's own build folder.
ENGINE_PLACED ?= $(if $(filter $(BUILD),$(ENGINE_BACKEND_BUILD)),engine-place)

.PHONY: engine-cts engine-route engine-final engine-eco engine-handoff engine-signoff

# ORFS on the back-end configuration: $(call backend,targets)
backend = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/btc_engine/backend.mk WORK_HOME=$(ENGINE_BACKEND_WORK) \
  BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(1)

# Clock tree
engine-cts: $(ENGINE_PLACED)
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-cts,$(ENGINE_BACKEND_RESULTS)/4_cts.odb,\
	  $(ENGINE_BACKEND_RESULTS)/3_5_place_dp.odb $(ENGINE_BACKEND_CONFIG) flow/scripts/engine_rc.tcl \
	  flow/scripts/engine_cts_pre.tcl flow/scripts/engine_cts.tcl flow/scripts/clock_tree_tune.tcl \
	  flow/scripts/scan_reorder.tcl,\
	  $(call backend,do-3_place do-3_place.sdc do-4_1_cts do-4_cts))

# Global and detailed route, fill cells
# Global routing stops the run on any overflow left.
engine-route: engine-cts
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-route,$(ENGINE_BACKEND_RESULTS)/5_route.odb,\
	  $(ENGINE_BACKEND_STAMPS)/engine-cts flow/scripts/engine_grt_pre.tcl,\
	  $(call backend,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# Final database, netlist and GDS
engine-final: engine-route
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-final,$(ENGINE_BACKEND_RESULTS)/6_final.gds,\
	  $(ENGINE_BACKEND_STAMPS)/engine-route,\
	  $(call backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(ENGINE_BACKEND_RESULTS)/6_final.v --allow 'fake*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Timing ECO on the routed database, as the flow variant eco
# Clock cells are upsized where a register's clock edge at the slow corner is
# slower than the typical corner's limit, which then holds with margin, and
# port registers are brought within 35 ps of the mean against the 45.45 ps
# limit. The hold margin of the engine is its flow's, for its views at the
# top. The engine takes up every signal wire, as in engine-11, whose
# incremental route stopped on two pins without access points.
ECO_SETTINGS = ECO_CLOCK_SLEW_PS=55 ECO_PORT_SKEW_PS=35 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=10
ENGINE_ECO_SETTINGS = $(ECO_SETTINGS) ECO_HOLD_MARGIN=15 ECO_ROUTE=full

engine-eco: engine-final
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-eco,$(ENGINE_FINAL_RESULTS)/6_final.gds,\
	  $(ENGINE_BACKEND_STAMPS)/engine-final flow/scripts/eco.tcl flow/scripts/clock_tree_tune.tcl flow/backend.mk,\
	  $(call backend,FLOW_VARIANT=eco $(ENGINE_ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=eco) && \
	  $(call backend,FLOW_VARIANT=eco do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(ENGINE_FINAL_RESULTS)/6_final.v --allow 'fake*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Views for the top, one corner a session
engine-handoff: engine-eco
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-handoff,$(ENGINE_HANDOFF)/btc_engine_fast.lib,\
	  $(ENGINE_BACKEND_STAMPS)/engine-eco flow/scripts/engine_handoff.tcl flow/scripts/view_model.tcl \
	  flow/scripts/view_margins.py flow/scripts/abstract_pins.py scripts/check_abstract.py flow/backend.mk,\
	  for corner in slow typical fast; do \
	    echo "engine-handoff: $$corner corner"; \
	    $(call backend,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_DIR=$(ENGINE_HANDOFF)) || exit 1; \
	  done && \
	  cp $(ENGINE_FINAL_RESULTS)/6_final.v $(ENGINE_HANDOFF)/btc_engine.v && \
	  cp $(ENGINE_FINAL_RESULTS)/6_final.sdc $(ENGINE_HANDOFF)/btc_engine.sdc)

# Sign-off
# A dev build elsewhere is judged by pointing the sign-off files at it.
ENGINE_SIGNOFF_OUT ?= $(BUILD)/signoff/btc_engine
ENGINE_SIGNOFF_VARS = $(if $(filter $(BUILD),$(ENGINE_BACKEND_BUILD)),,-D results=$(ENGINE_FINAL_RESULTS) -D synthesis=$(ENGINE_BACKEND_RESULTS))

ENGINE_SIGNOFF_JOBS ?= $(NUM_CORES)

engine-signoff: engine-eco
	signoff run signoff/btc_engine.toml -j $(ENGINE_SIGNOFF_JOBS) --out $(ENGINE_SIGNOFF_OUT) $(ENGINE_SIGNOFF_VARS)
