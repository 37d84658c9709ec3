# Hand-off to chip integration

# Both levels are built first through their stage targets. Where the routed
# results are already in place (after make signoff), HANDOFF_PREREQUISITES=
# on the command line collects them as they are.
HANDOFF_PREREQUISITES ?= lib engine-handoff top-eco
HANDOFF_DIR ?= $(BUILD)/handoff

# Keep the stamps beside the hand-off folder
# A trial hand-off into another folder then leaves the build's stamps alone.
HANDOFF_STAMPS ?= $(abspath $(HANDOFF_DIR)/..)/stamps

.PHONY: handoff-top-spef handoff-engine-sdc handoff-top-sdc handoff-check handoff-selftest

# Expected files
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_ENGINE_VIEWS = btc_engine.lef btc_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),btc_engine_$(corner).lib btc_engine_$(corner).spef)
HANDOFF_ENGINE_FILES = btc_engine.gds $(HANDOFF_ENGINE_VIEWS) $(call HANDOFF_SDC_FILES,btc_engine)
HANDOFF_TOP_FILES = btc_top.gds btc_top.v $(call HANDOFF_SDC_FILES,btc_top) \
  $(foreach corner,$(HANDOFF_CORNERS),btc_top_$(corner).spef)
HANDOFF_LIB_FILES = approved_cells.txt withdrawn_cells.txt files.txt
HANDOFF_FILES = $(addprefix engine/,$(HANDOFF_ENGINE_FILES)) $(addprefix top/,$(HANDOFF_TOP_FILES)) \
  $(addprefix lib/,$(HANDOFF_LIB_FILES))

# Top parasitics, one corner a session
# The top's flow has no typical corner, so its typical views are named here.
# HANDOFF_TOP_PARASITICS=placement writes the placement estimate instead of
# the extraction, for a trial on the top's tree database before it is routed.
HANDOFF_TOP_TYPICAL = $(sort $(wildcard $(BUILD)/lib/*_TT_nldm_*.lib.gz)) \
  $(KIT)/lib/NLDM/fakeram7_256x256.lib $(TOP_ENGINE_VIEWS)/btc_engine_typical.lib
HANDOFF_TOP_PARASITICS ?= extracted

handoff-top-spef: $(HANDOFF_PREREQUISITES)
	$(call stage,$(HANDOFF_STAMPS)/handoff-top-spef,$(HANDOFF_DIR)/top/btc_top_fast.spef,\
	  $(TOP_FINAL_RESULTS)/6_final.odb $(KIT)/rcx_patterns.rules flow/scripts/top_handoff.tcl,\
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff-top-spef: $$corner corner"; \
	    start=$$SECONDS; \
	    $(call top_backend,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_handoff.tcl \
	      RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/top \
	      HANDOFF_PARASITICS=$(HANDOFF_TOP_PARASITICS) TYPICAL_LIB_FILES="$(HANDOFF_TOP_TYPICAL)") || exit 1; \
	    echo "handoff-top-spef: $$corner corner took $$((SECONDS - start)) s"; \
	  done)

# Mode constraints, one file a level, mode and corner
# The constraints are read as sign-off reads them, on the routed layout with
# the hand-off parasitics of the corner, and written with every port delay as
# a number (flow/scripts/handoff_sdc.tcl). A second session reads the written
# file alone and fails on any port slack more than 0.001 ps away from the
# first reading.
# $(call handoff_sdc,target,ORFS call,level,folder,SPEF folder,settings)
handoff_sdc = for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    echo "$(1): $$mode mode, $$corner corner"; \
    for step in write check; do \
      $(call $(2),FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
        RUN_LOG_NAME_STEM=handoff_sdc_$${step}_$${mode}_$$corner HANDOFF_STEP=$$step \
        HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(CURDIR)/constraints/$(3)_$$mode.sdc \
        HANDOFF_SPEF=$(5)/$(3)_$$corner.spef HANDOFF_DIR=$(HANDOFF_DIR)/$(4) $(6)) || exit 1; \
    done; \
  done; \
done

handoff-engine-sdc: $(HANDOFF_PREREQUISITES)
	$(call stage,$(HANDOFF_STAMPS)/handoff-engine-sdc,$(HANDOFF_DIR)/engine/btc_engine_shift_fast.sdc,\
	  $(ENGINE_FINAL_RESULTS)/6_final.odb $(addprefix $(ENGINE_HANDOFF)/,$(filter %.spef %.lib,$(HANDOFF_ENGINE_VIEWS))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/btc_engine_$(mode).sdc) /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl,\
	  $(call handoff_sdc,handoff-engine-sdc,backend,btc_engine,engine,$(ENGINE_HANDOFF)))

handoff-top-sdc: handoff-top-spef
	$(call stage,$(HANDOFF_STAMPS)/handoff-top-sdc,$(HANDOFF_DIR)/top/btc_top_shift_fast.sdc,\
	  $(HANDOFF_STAMPS)/handoff-top-spef $(TOP_FINAL_RESULTS)/6_final.odb \
	  $(foreach mode,$(HANDOFF_MODES),constraints/btc_top_$(mode).sdc) /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl,\
	  $(call handoff_sdc,handoff-top-sdc,top_backend,btc_top,top,$(HANDOFF_DIR)/top,TYPICAL_LIB_FILES="$(HANDOFF_TOP_TYPICAL)"))

# Views of both levels and the approved library
HANDOFF_INPUTS = $(addprefix $(HANDOFF_STAMPS)/,handoff-top-spef handoff-engine-sdc handoff-top-sdc) \
  $(addprefix $(ENGINE_HANDOFF)/,$(HANDOFF_ENGINE_VIEWS)) \
  $(ENGINE_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.v \
  $(addprefix $(BUILD)/lib/,$(HANDOFF_LIB_FILES)) $(sort $(wildcard $(BUILD)/lib/*.lib.gz)) flow/handoff.mk

# Copy the views
handoff_copy = mkdir -p $(HANDOFF_DIR)/engine $(HANDOFF_DIR)/top $(HANDOFF_DIR)/lib && \
  cp $(addprefix $(ENGINE_HANDOFF)/,$(HANDOFF_ENGINE_VIEWS)) $(HANDOFF_DIR)/engine && \
  cp $(ENGINE_FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/engine/btc_engine.gds && \
  cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/top/btc_top.gds && \
  cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_DIR)/top/btc_top.v && \
  cp $(addprefix $(BUILD)/lib/,$(HANDOFF_LIB_FILES)) \
    $$(sed -n '/^\#/!s|^|$(BUILD)/lib/|p' $(BUILD)/lib/files.txt) $(HANDOFF_DIR)/lib

# List every file with its size and sha256
# The header names the build folder and the commit of its stage inputs, so
# that a hand-off can be traced to the run that made it.
HANDOFF_BUILD_NAME ?= $(notdir $(realpath $(BUILD)))
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')

handoff_manifest = ( cd $(HANDOFF_DIR) && \
  echo "\# build $(HANDOFF_BUILD_NAME), commit $(HANDOFF_COMMIT)" > manifest.txt && \
  echo "\# file, size in bytes, sha256" >> manifest.txt && \
  find engine top lib -type f | LC_ALL=C sort | while read -r file; do \
    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
  done >> manifest.txt )

handoff: handoff-engine-sdc handoff-top-sdc
	$(call stage,$(HANDOFF_STAMPS)/handoff,$(HANDOFF_DIR)/manifest.txt,$(HANDOFF_INPUTS),\
	  $(handoff_copy) && $(handoff_manifest))
	@$(MAKE) --no-print-directory handoff-check

# Check every expected file against the manifest
# The library views are the ones that the approved library lists. A file that
# is no longer a view (btc_engine.sdc, or the SDC of one mode for every corner
# of earlier hand-offs) stays in the folder until it is removed, so the check
# refuses it.
handoff-check:
	@echo "handoff-check: $(HANDOFF_DIR)"
	@failed=0; \
	expected=" $$(echo $(HANDOFF_FILES) $$(sed -n '/^#/!s|^|lib/|p' $(HANDOFF_DIR)/lib/files.txt 2>/dev/null)) "; \
	for file in $$expected; do \
	  if [ ! -s $(HANDOFF_DIR)/$$file ]; then \
	    echo "  $$file: missing or empty"; failed=$$((failed + 1)); \
	  elif ! grep -q "^$$file " $(HANDOFF_DIR)/manifest.txt 2>/dev/null; then \
	    echo "  $$file: not in the manifest"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for file in $$(cd $(HANDOFF_DIR) 2>/dev/null && find engine top lib -type f 2>/dev/null); do \
	  case "$$expected" in *" $$file "*) ;; *) echo "  $$file: not a hand-off view"; failed=$$((failed + 1));; esac; \
	done; \
	if [ -s $(HANDOFF_DIR)/manifest.txt ]; then \
	  ( cd $(HANDOFF_DIR) && grep -v '^#' manifest.txt | while read -r file size sum; do \
	    echo "$$sum  $$file"; \
	  done | sha256sum --quiet -c --strict - ) || \
	  { echo "  the files differ from the manifest"; failed=$$((failed + 1)); }; \
	else \
	  echo "  manifest.txt: missing or empty"; failed=$$((failed + 1)); \
	fi; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: FAIL ($$failed)"; exit 1; fi; \
	echo "handoff-check: PASS, $$(grep -vc '^#' $(HANDOFF_DIR)/manifest.txt) files"

# Constraint comparison on its own case
# A netlist of three registers is timed at FF without wires. The written file
# must pass, and a copy with one input delay 1 ps later must fail.
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST = $(BUILD)/handoff_selftest
HANDOFF_CASE_VIEWS = $(addprefix $(BUILD)/lib/,asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib.gz)
handoff_case = DESIGN_NAME=handoff_case HANDOFF_NETLIST=$(HANDOFF_CASES)/ports.v \
  HANDOFF_SDC=$(HANDOFF_CASES)/ports.sdc HANDOFF_MODE=func HANDOFF_CORNER=fast \
  HANDOFF_DIR=$(HANDOFF_SELFTEST) LOG_DIR=$(HANDOFF_SELFTEST) FAST_LIB_FILES="$(HANDOFF_CASE_VIEWS)" \
  sta -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl

handoff-selftest: lib
	@mkdir -p $(HANDOFF_SELFTEST)
	@echo "handoff-selftest: write the case's constraints at FF"
	@HANDOFF_STEP=write $(handoff_case) > $(HANDOFF_SELFTEST)/write.log 2>&1 || \
	  { cat $(HANDOFF_SELFTEST)/write.log; echo "handoff-selftest: FAIL, the case was not written"; exit 1; }
	@echo "handoff-selftest: the written file, expected to pass"
	@HANDOFF_STEP=check $(handoff_case) > $(HANDOFF_SELFTEST)/check.log 2>&1 || \
	  { cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-selftest: FAIL, the written file differs"; exit 1; }
	@grep -h "^Compared" $(HANDOFF_SELFTEST)/check.log
	@echo "handoff-selftest: one input delay 1 ps late, expected to fail"
	@if HANDOFF_STEP=check HANDOFF_PLAIN=$(HANDOFF_CASES)/ports_func_fast_late_input.sdc $(handoff_case) \
	  > $(HANDOFF_SELFTEST)/late_input.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the late input delay was not found"; exit 1; fi
	@grep -q "^  in_valid max: " $(HANDOFF_SELFTEST)/late_input.log && \
	  grep -q "1 of 8 slacks differ" $(HANDOFF_SELFTEST)/late_input.log || \
	  { cat $(HANDOFF_SELFTEST)/late_input.log; echo "handoff-selftest: FAIL, not the expected difference"; exit 1; }
	@grep -h "^  in_valid" $(HANDOFF_SELFTEST)/late_input.log
	@echo "handoff-selftest: PASS"
