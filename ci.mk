# Continuous integration checks

.PHONY: ci ci-tests ci-function ci-flow model-test siso-test ownchecks-selftest rtl-structure \
        signoff-function-engine signoff-function-top signoff-early-engine signoff-early-top shift-selftest \
        port-paths-selftest load-pause-test link-checks eco-selftest

SIGNOFF_CORES ?= 4

# Run every part side by side
# Each part has a pinned thread count, and together they stay within the
# 15 cores: the flow at CI_FLOW_CORES and each sign-off run at
# SIGNOFF_CORES. The tool's equivalence proofs for mutants run under a fixed
# CPU-time limit, which one engine survivor's proof missed when the machine
# was oversubscribed by a detailed route beside CI.
CI_FLOW_CORES ?= 4

ci:
	@echo "ci: quick tests, function checks and flow side by side"
	@$(MAKE) --no-print-directory -j8 --output-sync=target NUM_CORES=$(CI_FLOW_CORES) \
	  ci-tests signoff-function-engine signoff-function-top ci-flow
	@echo "ci: PASS"

ci-tests: model-test siso-test ownchecks-selftest check-cells-selftest rtl-structure schedule-test port-paths-selftest \
  load-pause-test link-checks eco-selftest

ci-function: signoff-function-engine signoff-function-top

ci-flow: engine-ci signoff-early-engine signoff-early-top shift-selftest

# Port skew and port path checks on their bad cases
port-paths-selftest:
	PORT_PATHS_WORK=$(BUILD)/port_paths/selftests bash tests/port_paths/run_selftests.sh

# ECO figures on their bad cases
eco-selftest:
	ECO_WORK=$(BUILD)/eco/selftests bash tests/eco/run_selftests.sh

# Shift constraints on their bad cases
shift-selftest: engine-place
	WORK_HOME=$(BUILD)/btc_engine BTC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) bash tests/cases/shift/run_selftests.sh

# Engine load pauses at every beat position
# The sign-off bench cannot pause a load from the pins, so this bench forces
# the pauses at the engine ports.
load-pause-test:
	BENCH_BUILD=$(BUILD)/load_pause BENCH_THREADS=2 bash tests/top/run_load_pause.sh

# Load link proof and ready fan-out, with their planted faults
link-checks:
	LINK_PROOF_WORK=$(BUILD)/link_proof bash tests/link/run_proof.sh
	LINK_CONE_WORK=$(BUILD)/link_cone bash tests/link/run_ready_cone.sh

# Model and vectors
model-test:
	$(PYTHON) -m unittest discover -s model/tests -v
	$(PYTHON) -m model.btc.vectors --check
	$(PYTHON) tests/engine/no_candidate_cases.py --check
	$(PYTHON) tests/top/extra_vectors.py --check

# Idle gate enable and port depth at the top
rtl-structure:
	$(PYTHON) scripts/check_gate_enable.py
	$(PYTHON) scripts/port_depth.py

# SISO unit bench at the design's P
siso-test:
	BUILD_DIR=$(BUILD)/siso JOBS=$(SIGNOFF_CORES) bash tests/siso/run.sh 4

# Own checks on their bad cases
ownchecks-selftest: lib handoff-selftest
	OWNCHECKS_WORK=$(BUILD)/ownchecks/selftests bash tests/ownchecks/run_selftests.sh
	VIEWS_WORK=$(BUILD)/ownchecks/views PYTHON=$(PYTHON) bash tests/cases/views/run.sh

# Lock, design, bench, coverage and mutants of each level
signoff-function-engine:
	signoff run signoff/btc_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci_function_engine

signoff-function-top:
	signoff run signoff/btc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci_function_top

# Constraints and taps before routing
signoff-early-engine: engine-place
	signoff run signoff/btc_engine.toml --early $(ENGINE_RESULTS)/3_5_place_dp.odb -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci_early_engine

signoff-early-top: top-synth
	signoff run signoff/btc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci_early_top
