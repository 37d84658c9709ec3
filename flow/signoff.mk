# Sign-off of both levels and own checks on the routed results

.PHONY: signoff pictures own-checks own-cells-engine own-cells-top own-scan-engine own-scan-top \
        own-reset-engine own-reset-top own-hold-engine own-hold-top own-floorplan-engine \
        own-floorplan-top own-ir own-flat-func own-flat-shift own-pinreg-top own-eco-engine own-eco-top \
        own-portset-engine own-portset-top

# Inputs
# Each path can be pointed at a build elsewhere on the command line.
OWN_ENGINE_RESULTS ?= $(or $(ENGINE_BACKEND_RESULTS),$(BUILD)/btc_engine/results/asap7/btc_engine/base)
OWN_TOP_RESULTS ?= $(or $(TOP_BACKEND_RESULTS),$(BUILD)/btc_top/results/asap7/btc_top/base)
OWN_ENGINE_FINAL ?= $(or $(ENGINE_FINAL_RESULTS),$(BUILD)/btc_engine/results/asap7/btc_engine/eco)
OWN_TOP_FINAL ?= $(or $(TOP_FINAL_RESULTS),$(BUILD)/btc_top/results/asap7/btc_top/eco)
OWN_ENGINE_ECO_REPORT ?= $(or $(ENGINE_ECO_REPORT),$(BUILD)/btc_engine/reports/asap7/btc_engine/eco/eco.rpt)
OWN_TOP_ECO_REPORT ?= $(or $(TOP_ECO_REPORT),$(BUILD)/btc_top/reports/asap7/btc_top/eco/eco.rpt)
OWN_ENGINE_HANDOFF ?= $(or $(ENGINE_HANDOFF),$(BUILD)/btc_engine/handoff)
OWN_ENGINE_SIGNOFF ?= $(or $(ENGINE_SIGNOFF_OUT),$(BUILD)/signoff/btc_engine)
OWN_TOP_SIGNOFF ?= $(or $(TOP_SIGNOFF_OUT),$(BUILD)/signoff/btc_top)
OWN_LIB ?= $(BUILD)/lib
OWN_WORK ?= $(BUILD)/ownchecks/routed
OWN_JOBS ?= $(NUM_CORES)

# ECO results are the final netlists of any flow variant beside base.
eco_netlists = $(if $(filter %/base,$(1)),$(filter-out $(1)/%,$(wildcard $(dir $(1))*/6_final.v)))
OWN_ENGINE_ECO ?= $(call eco_netlists,$(OWN_ENGINE_RESULTS))
OWN_TOP_ECO ?= $(call eco_netlists,$(OWN_TOP_RESULTS))

OWN_CHECKS = own-cells-engine own-cells-top own-scan-engine own-scan-top own-reset-engine own-reset-top \
  own-hold-engine own-hold-top own-floorplan-engine own-floorplan-top own-ir own-flat-func own-flat-shift \
  own-pinreg-top own-eco-engine own-eco-top own-portset-engine own-portset-top

# Build both levels to GDS, run sign-off on each, then the own checks
# The engine's stages up to its tree run first on SIGNOFF_TREE_CORES, since
# nothing can run beside them: the top's stages wait for the views that the
# engine's tree gives, and the tree took 2 h 54 min on 8 threads in the
# deciding build (build-15). Both sign-off runs apply the release bars, under
# which an open item fails. Three jobs then let the engine's back end run
# beside the top's front end and
# its tree and global route, which are built against the engine's early
# views. The detailed routes and ECOs take turns under the route lock with
# SIGNOFF_ROUTE_CORES threads, in the order that ROUTE_ORDER sets, and every
# other stage runs beside them on SIGNOFF_STAGE_CORES. The top's sign-off
# starts last, when nothing else runs. A failing sign-off verdict still lets
# the own checks run, so that one pass shows every result; the target fails
# if either part failed. The stage table ends the run.
SIGNOFF_TREE_CORES ?= 8
SIGNOFF_ROUTE_CORES ?= 12
SIGNOFF_STAGE_CORES ?= 3

signoff: lib
	@status=0; \
	$(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_TREE_CORES) engine-cts && \
	$(MAKE) --no-print-directory -k -j3 ROUTE_ORDER=signoff ROUTE_CORES=$(SIGNOFF_ROUTE_CORES) \
	  NUM_CORES=$(SIGNOFF_STAGE_CORES) ENGINE_SIGNOFF_JOBS=$(SIGNOFF_STAGE_CORES) \
	  TOP_SIGNOFF_JOBS=$(SIGNOFF_ROUTE_CORES) SIGNOFF_RUN_FLAGS=--release \
	  engine-signoff engine-view-compare top-signoff || \
	  { echo "signoff: a sign-off run FAILED"; status=1; }; \
	$(call timed,own-checks,$(OWN_JOBS),$(MAKE) --no-print-directory own-checks) || status=1; \
	$(if $(dry_run),,$(PYTHON) scripts/stage_table.py $(STAGE_TIMES) || status=1;) \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: $(if $(dry_run),dry run,PASS)"

# Draw the routed layouts that runs/ and the README show
PICTURES = $(BUILD)/pictures

pictures:
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) -c "in_gds, out_png, width, height = '$(OWN_ENGINE_FINAL)/6_final.gds', \
	  '$(PICTURES)/engine-routed.png', 700, 840; exec(open('flow/scripts/engine_picture.py').read())"
	$(PYTHON_EXE) -c "in_gds, out_png, width, height = '$(OWN_TOP_FINAL)/6_final.gds', \
	  '$(PICTURES)/top-routed.png', 1800, 460; exec(open('flow/scripts/top_picture.py').read())"

# Run every own check, even after one fails, and list the verdicts
# A check with no verdict did not run to its end and counts as failed.
own-checks: lib
	@rm -rf $(OWN_WORK)/verdicts
	@mkdir -p $(OWN_WORK)/verdicts
	@$(MAKE) --no-print-directory -k -j$(OWN_JOBS) $(OWN_CHECKS) || true
	@passed=0; failed=0; \
	echo "own checks, logs in $(OWN_WORK)"; \
	for check in $(OWN_CHECKS); do \
	  verdict=$$(cat $(OWN_WORK)/verdicts/$$check 2>/dev/null || echo "FAIL (no verdict)"); \
	  printf '  %-22s %s\n' $$check "$$verdict"; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one check with its log and record the verdict: $(call own_check,name,command)
define own_check
	@mkdir -p $(OWN_WORK)/verdicts
	@rm -f $(OWN_WORK)/verdicts/$(1)
	@echo "$(1): running, log in $(OWN_WORK)/$(1).log"
	@set -o pipefail; \
	if ( $(2) ) 2>&1 | tee $(OWN_WORK)/$(1).log; then \
	  echo PASS > $(OWN_WORK)/verdicts/$(1); echo "$(1): PASS"; \
	else \
	  echo FAIL > $(OWN_WORK)/verdicts/$(1); echo "$(1): FAIL"; exit 1; \
	fi
endef

# Withdrawn cells and SLVT share
# The clock-tree stage writes no netlist, so its database is read.
# $(call cell_checks,level,results,ECO netlists)
cell_checks = status=0; \
  echo "ECO netlists of $(1): $(or $(3),none beside base)"; \
  for input in $(2)/1_2_yosys.v $(2)/4_cts.odb $(2)/6_final.v $(3); do \
    case $$input in *.odb) kind=--odb ;; *) kind= ;; esac; \
    echo "== $$input"; \
    $(PYTHON) scripts/check_cells.py $$kind $$input --top $(1) --allow 'fake*' \
      $(if $(filter btc_top,$(1)),--allow btc_engine) \
      --approved $(OWN_LIB)/approved_cells.txt --withdrawn $(OWN_LIB)/withdrawn_cells.txt || status=1; \
  done; \
  exit $$status

own-cells-engine:
	$(call own_check,$@,$(call cell_checks,btc_engine,$(OWN_ENGINE_RESULTS),$(OWN_ENGINE_ECO)))

own-cells-top:
	$(call own_check,$@,$(call cell_checks,btc_top,$(OWN_TOP_RESULTS),$(OWN_TOP_ECO)))

# Scan shift through every chain
# At the top the engines' chains are traced in the engine's netlist and
# shifted through a model of them; the engine run shifts the netlist itself.
own-scan-engine:
	$(call own_check,$@,$(PYTHON) scripts/scan_shift_sim.py $(OWN_ENGINE_FINAL)/6_final.v --top btc_engine \
	  --work $(OWN_WORK)/scan_engine)

own-scan-top:
	$(call own_check,$@,$(PYTHON) scripts/scan_shift_sim.py $(OWN_TOP_FINAL)/6_final.v --top btc_top \
	  --engine-netlist $(OWN_ENGINE_HANDOFF)/btc_engine.v --work $(OWN_WORK)/scan_top)

# Four-state reset
own-reset-engine:
	$(call own_check,$@,$(PYTHON) scripts/reset_xsim.py $(OWN_ENGINE_FINAL)/6_final.v --top btc_engine \
	  --work $(OWN_WORK)/reset_engine)

own-reset-top:
	$(call own_check,$@,$(PYTHON) scripts/reset_xsim.py $(OWN_TOP_FINAL)/6_final.v --top btc_top \
	  --engine-netlist $(OWN_ENGINE_HANDOFF)/btc_engine.v --work $(OWN_WORK)/reset_top)

# Hold buffer area
own-hold-engine:
	$(call own_check,$@,$(PYTHON) scripts/check_hold_area.py --odb $(OWN_ENGINE_FINAL)/6_final.odb --require-buffers)

own-hold-top:
	$(call own_check,$@,$(PYTHON) scripts/check_hold_area.py --odb $(OWN_TOP_FINAL)/6_final.odb --require-buffers)

# Utilization, pins, macros, channels and chains of the final database
# The flow's run target supplies the level's settings.
own-floorplan-engine:
	$(call own_check,$@,$(call orfs,btc_engine,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=own_floorplan CHECK_FLOORPLAN_ODB=$(OWN_ENGINE_RESULTS)/2_floorplan.odb \
	  CHECK_LAYOUT_ODB=$(OWN_ENGINE_FINAL)/6_final.odb))

own-floorplan-top:
	$(call own_check,$@,$(call orfs,btc_top,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=own_floorplan CHECK_FLOORPLAN_ODB=$(OWN_TOP_RESULTS)/2_floorplan.odb \
	  CHECK_LAYOUT_ODB=$(OWN_TOP_FINAL)/6_final.odb))

# Shared IR budget from both sign-off reports
own-ir:
	$(call own_check,$@,$(PYTHON) scripts/check_ir_budget.py --engine-report $(OWN_ENGINE_SIGNOFF)/report.json \
	  --top-report $(OWN_TOP_SIGNOFF)/report.json)

# Flat timing with the netlists and parasitics that sign-off extracted
# $(call flat_timing,mode)
flat_timing = $(PYTHON) scripts/flat_timing.py --mode $(1) \
  --top-netlist $(OWN_TOP_SIGNOFF)/layout/final.v --engine-netlist $(OWN_ENGINE_SIGNOFF)/layout/final.v \
  --top-spef $(OWN_TOP_SIGNOFF)/parasitics/SS.spef --top-spef-fast $(OWN_TOP_SIGNOFF)/parasitics/FF.spef \
  --engine-spef $(OWN_ENGINE_SIGNOFF)/parasitics/SS.spef --engine-spef-fast $(OWN_ENGINE_SIGNOFF)/parasitics/FF.spef \
  --lib-dir $(OWN_LIB) --threads $(NUM_CORES) --work $(OWN_WORK)/flat_$(1)

own-flat-func:
	$(call own_check,$@,$(call flat_timing,func))

own-flat-shift:
	$(call own_check,$@,$(call flat_timing,shift))

# Distance from each core-clock port to its register
own-pinreg-top:
	$(call own_check,$@,openroad -no_init -no_splash -python -exit scripts/check_port_registers.py \
	  --odb $(OWN_TOP_FINAL)/6_final.odb)

# The final ECO round's route keeps every figure that its repair met
own-eco-engine:
	$(call own_check,$@,$(PYTHON) scripts/check_eco_report.py $(OWN_ENGINE_ECO_REPORT))

own-eco-top:
	$(call own_check,$@,$(PYTHON) scripts/check_eco_report.py $(OWN_TOP_ECO_REPORT))

# Every register that a sign-off mode times at a port is one that the tree
# and the ECO balance
# $(call portset,level,final results,more arguments)
portset = $(PYTHON) scripts/check_port_register_set.py --design $(2)/6_final.odb \
  --flow-sdc constraints/$(1)_func.sdc --mode func=constraints/$(1)_func.sdc --mode shift=constraints/$(1)_shift.sdc \
  --lib-dir $(OWN_LIB) --threads $(NUM_CORES) --work $(OWN_WORK)/portset_$(1) $(3)

own-portset-engine:
	$(call own_check,$@,$(call portset,btc_engine,$(OWN_ENGINE_FINAL)))

own-portset-top:
	$(call own_check,$@,$(call portset,btc_top,$(OWN_TOP_FINAL),--liberty $(OWN_ENGINE_HANDOFF)/btc_engine_slow.lib))
