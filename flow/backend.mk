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

.PHONY: engine-cts engine-grt engine-route engine-final engine-eco engine-handoff engine-view-compare \
        engine-signoff

# ORFS on the back-end configuration: $(call backend,targets[,threads])
backend = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/btc_engine/backend.mk WORK_HOME=$(ENGINE_BACKEND_WORK) \
  BTC_BUILD=$(BUILD) NUM_CORES=$(or $(2),$(NUM_CORES)) $(1)

# Route order of make signoff
# The engine's route, the top's route, then the engine's ECO, so that the
# top's route, the longest step, starts as early as it can. make signoff sets
# ROUTE_ORDER; without it an engine target builds no part of the top.
ROUTE_ORDER ?=

# Clock tree
# The tree aims to bring the port registers' skew within the limit less the
# allowance, so that routing leaves them within the limit. A miss after its
# third pass is written to port_skew_miss.txt and does not stop the build.
engine-cts: $(ENGINE_PLACED)
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-cts,$(ENGINE_BACKEND_RESULTS)/4_cts.odb,\
	  $(ENGINE_BACKEND_RESULTS)/3_5_place_dp.odb $(ENGINE_BACKEND_CONFIG) flow/scripts/engine_rc.tcl \
	  flow/scripts/engine_cts_pre.tcl flow/scripts/engine_cts.tcl flow/scripts/clock_tree_tune.tcl \
	  flow/scripts/scan_reorder.tcl,\
	  $(call backend,ENGINE_TREE_PORT_SKEW_PS=$(ENGINE_TREE_PORT_SKEW_PS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts),\
	  $(NUM_CORES),ENGINE_TREE_PORT_SKEW_PS=$(ENGINE_TREE_PORT_SKEW_PS))

# Compare the protected port paths of a database with the tree's list
# The tree stage protects the clock paths to the port registers and the nets
# between them and the pins, so that only routing moves the engine's pins.
# $(call port_paths,database,output name)
port_paths = RESULTS_DIR=$(ENGINE_BACKEND_RESULTS) BTC_ROOT=$(CURDIR) PORT_PATHS_DATABASE=$(1) \
  PORT_PATHS_REFERENCE=4_cts_port_paths.tsv PORT_PATHS_OUTPUT=$(2) openroad -no_init -exit flow/scripts/check_port_paths.tcl

# Global route with its repair
# Global routing stops the run on any overflow left.
engine-grt: engine-cts
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-grt,$(ENGINE_BACKEND_RESULTS)/5_1_grt.odb,\
	  $(ENGINE_BACKEND_STAMPS)/engine-cts flow/scripts/engine_grt_pre.tcl flow/scripts/check_port_paths.tcl \
	  scripts/check_port_paths.py,\
	  $(call backend,do-5_1_grt) && $(call port_paths,5_1_grt.odb,5_1_grt_port_paths.tsv))

# Detailed route and fill cells
engine-route: engine-grt
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-route,$(ENGINE_BACKEND_RESULTS)/5_route.odb,\
	  $(ENGINE_BACKEND_STAMPS)/engine-grt,\
	  $(call route_locked,engine-route,\
	    $(call backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_CORES))),\
	  $(ROUTE_CORES))

# Final database, netlist and GDS
engine-final: engine-route
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-final,$(ENGINE_BACKEND_RESULTS)/6_final.gds,\
	  $(ENGINE_BACKEND_STAMPS)/engine-route,\
	  $(call backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	$(PYTHON) scripts/check_cells.py $(ENGINE_BACKEND_RESULTS)/6_final.v --allow 'fake*' \
	  --approved $(BUILD)/lib/approved_cells.txt --withdrawn $(BUILD)/lib/withdrawn_cells.txt

# Timing ECO on the routed database, as the flow variant eco
# The ECO first measures the routed base against sign-off's figures, and a
# base that meets them all is the result as it stands (flow/scripts/eco.tcl
# copies its files, and its final report and GDS stand). Otherwise clock
# cells are upsized where a register's clock edge at the slow corner is
# slower than the typical corner's limit, which then holds with margin, and
# port registers are brought within 35 ps of the mean against the 45.45 ps
# limit. The hold margin of the engine is its flow's, for its views at the
# top. Only the nets that the ECO changed are routed again. A pin that the
# router then finds without access points (DRT-1231, as in eco-inc-01) gets
# its cell's neighbours' nets taken up for one more try, and every signal
# wire is routed again only when that fails too.
# ECO_TEST_TIGHTEN_PS is emptied, so that only a test outside make can
# tighten the ECO's setup and hold limits.
ECO_SETTINGS = ECO_CLOCK_SLEW_PS=55 ECO_PORT_SKEW_PS=35 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=10 ECO_TEST_TIGHTEN_PS=
ENGINE_ECO_SETTINGS = $(ECO_SETTINGS) ECO_HOLD_MARGIN=15 ECO_ROUTE=incremental
ENGINE_ECO_REPORT = $(ENGINE_BACKEND_WORK)/reports/asap7/btc_engine/eco/eco.rpt
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_figures.tcl flow/scripts/eco_check.tcl \
  flow/scripts/clock_tree_tune.tcl scripts/check_eco_report.py

# Final report, GDS and figures of a repaired ECO
# $(call eco_finish,ORFS call macro,report[,settings])
eco_finish = if grep -q '^result   routed base' $(2); then \
    echo "ECO: the routed base is the result, with its final report and GDS"; \
  else \
    $(call $(1),FLOW_VARIANT=eco do-6_report do-gds) && \
    $(call $(1),FLOW_VARIANT=eco ECO_TEST_TIGHTEN_PS= $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl \
      RUN_LOG_NAME_STEM=eco_check); \
  fi

# ECO rounds
# A route can break a figure that the repair before it met: a full reroute
# after DRT-1231 routes every wire again, and no repair has seen the new
# wires. When the figures measured on a round's routed result miss one that
# its repair met (scripts/check_eco_report.py), another round repairs and
# routes that result, up to ECO_ROUNDS rounds. Each earlier round's folders
# are kept as the flow variant eco_roundN, which the next round reads as its
# base, and the last round is the variant eco. A last round that still
# breaks a repaired figure is reported and the build goes on; the own check
# of the ECO report then fails.
ECO_ROUNDS = 2
# $(call eco_rounds,round command,ORFS call macro,work folder,design,report[,settings])
# The round command reads the shell variable base, the variant to repair.
eco_rounds = { round=1; base=base; \
  rm -rf $(3)/*/asap7/$(4)/eco_round*; \
  while :; do \
    echo "ECO round $$round of at most $(ECO_ROUNDS), on the $$base variant"; \
    $(call $(1)) && $(call eco_finish,$(2),$(5),$(6)) || exit 1; \
    if grep -q '^result   routed base' $(5); then break; fi; \
    verdict=0; $(PYTHON) scripts/check_eco_report.py $(5) || verdict=$$?; \
    if [ $$verdict -eq 2 ]; then exit 1; fi; \
    if [ $$verdict -eq 0 ]; then break; fi; \
    if [ $$round -ge $(ECO_ROUNDS) ]; then \
      echo "ECO: round $$round still misses a figure that its repair met, and no round is left"; break; \
    fi; \
    for kind in results logs reports objects; do \
      if [ -d $(3)/$$kind/asap7/$(4)/eco ]; then mv $(3)/$$kind/asap7/$(4)/eco $(3)/$$kind/asap7/$(4)/eco_round$$round; fi; \
    done; \
    base=eco_round$$round; round=$$((round + 1)); \
  done; }

engine_eco_round = $(call backend,FLOW_VARIANT=eco ECO_BASE_VARIANT=$$base $(ENGINE_ECO_SETTINGS) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco,$(ROUTE_CORES))

engine-eco: engine-final | $(if $(ROUTE_ORDER),top-route)
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-eco,$(ENGINE_FINAL_RESULTS)/6_final.gds,\
	  $(ENGINE_BACKEND_STAMPS)/engine-final $(ECO_SCRIPTS) flow/backend.mk \
	  flow/scripts/check_port_paths.tcl scripts/check_port_paths.py,\
	  $(call route_locked,engine-eco,\
	    $(call eco_rounds,engine_eco_round,backend,$(ENGINE_BACKEND_WORK),btc_engine,$(ENGINE_ECO_REPORT))) && \
	  $(call port_paths,$(ENGINE_FINAL_RESULTS)/6_final.odb,eco_port_paths.tsv),\
	  $(ROUTE_CORES),ECO_ROUNDS=$(ECO_ROUNDS))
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

# Per-pin comparison of the early and final views
# Every pin's setup and hold requirement and clock-to-output at SS and FF is
# compared with the tree views that the top was routed against. A pin that
# moved by more than the allowance is listed for the top's ECO and the run
# record; it does not stop the build, while a view that cannot be read does.
ENGINE_VIEW_COMPARE = $(ENGINE_BACKEND_WORK)/view_compare

engine-view-compare: engine-handoff engine-tree-views
	$(call stage,$(ENGINE_BACKEND_STAMPS)/engine-view-compare,$(ENGINE_VIEW_COMPARE)/fast.tsv,\
	  $(addprefix $(ENGINE_TREE_VIEWS)/,btc_engine_slow.lib btc_engine_fast.lib) \
	  $(addprefix $(ENGINE_HANDOFF)/,btc_engine_slow.lib btc_engine_fast.lib) scripts/compare_views.py,\
	  mkdir -p $(ENGINE_VIEW_COMPARE) && \
	  for corner in slow fast; do \
	    echo "engine-view-compare: $$corner corner with an allowance of $(ENGINE_PIN_ALLOWANCE_PS) ps"; \
	    $(PYTHON) scripts/compare_views.py --early $(ENGINE_TREE_VIEWS)/btc_engine_$$corner.lib \
	      --final $(ENGINE_HANDOFF)/btc_engine_$$corner.lib --allowance $(ENGINE_PIN_ALLOWANCE_PS) \
	      --table $(ENGINE_VIEW_COMPARE)/$$corner.tsv || exit 1; \
	  done,\
	  1,ENGINE_PIN_ALLOWANCE_PS=$(ENGINE_PIN_ALLOWANCE_PS))

# Sign-off
# A dev build elsewhere is judged by pointing the sign-off files at it.
ENGINE_SIGNOFF_OUT ?= $(BUILD)/signoff/btc_engine
ENGINE_SIGNOFF_VARS = $(if $(filter $(BUILD),$(ENGINE_BACKEND_BUILD)),,-D results=$(ENGINE_FINAL_RESULTS) -D synthesis=$(ENGINE_BACKEND_RESULTS))

ENGINE_SIGNOFF_JOBS ?= $(NUM_CORES)

engine-signoff: engine-eco
	@mkdir -p $(dir $(STAGE_TIMES))
	$(call timed,engine-signoff,$(ENGINE_SIGNOFF_JOBS),\
	  signoff run signoff/btc_engine.toml -j $(ENGINE_SIGNOFF_JOBS) --out $(ENGINE_SIGNOFF_OUT) $(ENGINE_SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS))
