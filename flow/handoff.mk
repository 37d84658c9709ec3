# Hand-off to chip integration

# Both levels are built first through their stage targets. Where the routed
# results are already in place (after make signoff), HANDOFF_PREREQUISITES=
# on the command line collects them as they are.
HANDOFF_PREREQUISITES ?= lib engine-handoff top-eco
HANDOFF_DIR ?= $(BUILD)/handoff

# Keep the stamps beside the hand-off folder
# A trial hand-off into another folder then leaves the build's stamps alone.
HANDOFF_STAMPS ?= $(abspath $(HANDOFF_DIR)/..)/stamps

.PHONY: handoff-top-spef handoff-engine-sdc handoff-top-sdc handoff-check

# Expected files
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_ENGINE_VIEWS = btc_engine.lef btc_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),btc_engine_$(corner).lib btc_engine_$(corner).spef)
HANDOFF_ENGINE_FILES = btc_engine.gds $(HANDOFF_ENGINE_VIEWS) $(foreach mode,$(HANDOFF_MODES),btc_engine_$(mode).sdc)
HANDOFF_TOP_FILES = btc_top.gds btc_top.v $(foreach mode,$(HANDOFF_MODES),btc_top_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),btc_top_$(corner).spef)
HANDOFF_LIB_FILES = approved_cells.txt withdrawn_cells.txt files.txt
HANDOFF_FILES = $(addprefix engine/,$(HANDOFF_ENGINE_FILES)) $(addprefix top/,$(HANDOFF_TOP_FILES)) \
  $(addprefix lib/,$(HANDOFF_LIB_FILES))

# Top parasitics, one corner a session
# The top's flow has no typical corner, so its typical views are named here.
HANDOFF_TOP_TYPICAL = $(sort $(wildcard $(BUILD)/lib/*_TT_nldm_*.lib.gz)) \
  $(KIT)/lib/NLDM/fakeram7_256x256.lib $(TOP_ENGINE_VIEWS)/btc_engine_typical.lib

handoff-top-spef: $(HANDOFF_PREREQUISITES)
	$(call stage,$(HANDOFF_STAMPS)/handoff-top-spef,$(HANDOFF_DIR)/top/btc_top_fast.spef,\
	  $(TOP_FINAL_RESULTS)/6_final.odb $(KIT)/rcx_patterns.rules flow/scripts/top_handoff.tcl,\
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff-top-spef: $$corner corner"; \
	    start=$$SECONDS; \
	    $(call top_backend,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_handoff.tcl \
	      RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/top \
	      TYPICAL_LIB_FILES="$(HANDOFF_TOP_TYPICAL)") || exit 1; \
	    echo "handoff-top-spef: $$corner corner took $$((SECONDS - start)) s"; \
	  done)

# Mode constraints, one session a level and mode
# The constraints are read as sign-off reads them, on the slow corner of the
# routed layout with the hand-off parasitics, and written with every port
# delay as a number (flow/scripts/handoff_sdc.tcl).
HANDOFF_SDC_SETTINGS = FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
  RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_MODE=$$mode

handoff-engine-sdc: $(HANDOFF_PREREQUISITES)
	$(call stage,$(HANDOFF_STAMPS)/handoff-engine-sdc,$(HANDOFF_DIR)/engine/btc_engine_shift.sdc,\
	  $(ENGINE_FINAL_RESULTS)/6_final.odb $(ENGINE_HANDOFF)/btc_engine_slow.spef \
	  $(foreach mode,$(HANDOFF_MODES),constraints/btc_engine_$(mode).sdc) /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl,\
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff-engine-sdc: $$mode mode"; \
	    $(call backend,$(HANDOFF_SDC_SETTINGS) HANDOFF_SDC=$(CURDIR)/constraints/btc_engine_$$mode.sdc \
	      HANDOFF_SPEF=$(ENGINE_HANDOFF)/btc_engine_slow.spef HANDOFF_DIR=$(HANDOFF_DIR)/engine) || exit 1; \
	  done)

handoff-top-sdc: handoff-top-spef
	$(call stage,$(HANDOFF_STAMPS)/handoff-top-sdc,$(HANDOFF_DIR)/top/btc_top_shift.sdc,\
	  $(HANDOFF_STAMPS)/handoff-top-spef $(TOP_FINAL_RESULTS)/6_final.odb \
	  $(foreach mode,$(HANDOFF_MODES),constraints/btc_top_$(mode).sdc) /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl,\
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff-top-sdc: $$mode mode"; \
	    $(call top_backend,$(HANDOFF_SDC_SETTINGS) HANDOFF_SDC=$(CURDIR)/constraints/btc_top_$$mode.sdc \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/top/btc_top_slow.spef HANDOFF_DIR=$(HANDOFF_DIR)/top) || exit 1; \
	  done)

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
handoff_manifest = ( cd $(HANDOFF_DIR) && \
  echo "\# file, size in bytes, sha256" > manifest.txt && \
  find engine top lib -type f | LC_ALL=C sort | while read -r file; do \
    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
  done >> manifest.txt )

handoff: handoff-engine-sdc handoff-top-sdc
	$(call stage,$(HANDOFF_STAMPS)/handoff,$(HANDOFF_DIR)/manifest.txt,$(HANDOFF_INPUTS),\
	  $(handoff_copy) && $(handoff_manifest))
	@$(MAKE) --no-print-directory handoff-check

# Check every expected file against the manifest
# The library views are the ones that the approved library lists. A file that
# is no longer a view (btc_engine.sdc of earlier hand-offs) stays in the folder
# until it is removed, so the check refuses it.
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
