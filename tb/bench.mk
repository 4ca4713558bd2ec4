# Top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DIR := build/tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT_MODELS := \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -O3 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ASSIGNIN \
	+define+FUNCTIONAL --top-module noumea_tb -o noumea_tb

BENCH_BINARY := $(BENCH_DIR)/obj/noumea_tb

.PHONY: bench bench-build bench-cell-faults cases drift-check model-check model-check-test cases-check cases-check-test

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_BINARY)"
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_KIT_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Run every entry of the bench's plusargs; each log must end in BENCH PASS before
# the simulator's own closing lines, which begin with a dash.
bench: $(BENCH_BINARY)
	@$(PYTHON) -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > $(BENCH_DIR)/runs.txt
	@echo "bench: $$(wc -l < $(BENCH_DIR)/runs.txt) runs, $(BENCH_JOBS) at a time"
	@rm -f $(BENCH_DIR)/test=*.log $(BENCH_DIR)/test=*.log.result
	@tr -d '\r' < $(BENCH_DIR)/runs.txt | xargs -d '\n' -P $(BENCH_JOBS) -I{} sh -c '\
		name=$$(echo "{}" | sed "s/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_+.-]/_/g"); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) {} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "bench: PASS $$name ($$seconds s)"; echo pass > $$log.result; \
		else \
			echo "bench: FAIL $$name ($$seconds s), see $$log"; grep -m 5 "^ERROR" $$log; echo fail > $$log.result; \
		fi'
	@grep -h "^FIGURE" $(BENCH_DIR)/*.log || true
	@failed=$$(grep -l fail $(BENCH_DIR)/*.log.result | wc -l); total=$$(ls $(BENCH_DIR)/*.log.result | wc -l); \
		echo "$$((total - failed)) passed, $$failed failed"; test $$failed -eq 0

# Memory test with a stuck cell planted in one bank's and then one tile macro's SRAM
# model. The run reaches into the design, so it has a bench binary of its own, built
# with BENCH_CELL_FAULTS, and is not one of design.json's bench runs.
CELL_FAULTS_DIR := build/bench_cell_faults
CELL_FAULTS_BINARY := $(CELL_FAULTS_DIR)/obj/noumea_tb
CELL_FAULTS_RUN := +test=bist_cell_faults +seed=12 +verilator+rand+reset+2 +verilator+seed+12
CELL_FAULTS_LOG := $(CELL_FAULTS_DIR)/bist_cell_faults.log

$(CELL_FAULTS_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(CELL_FAULTS_DIR)
	@echo "bench-cell-faults: building $(CELL_FAULTS_BINARY)"
	$(VERILATOR) $(BENCH_FLAGS) +define+BENCH_CELL_FAULTS -Mdir $(CELL_FAULTS_DIR)/obj \
		$(BENCH_KIT_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(CELL_FAULTS_DIR)/build.log 2>&1 \
		|| { tail -40 $(CELL_FAULTS_DIR)/build.log; exit 1; }

bench-cell-faults: $(CELL_FAULTS_BINARY)
	@$(CELL_FAULTS_BINARY) $(CELL_FAULTS_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(CELL_FAULTS_LOG) 2>&1 || true
	@grep "BIST_RESULT" $(CELL_FAULTS_LOG) || true
	@last=$$(grep -v "^- " $(CELL_FAULTS_LOG) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(CELL_FAULTS_LOG); then \
		echo "bench-cell-faults: PASS, log $(CELL_FAULTS_LOG)"; \
	else \
		echo "bench-cell-faults: FAIL, see $(CELL_FAULTS_LOG)"; grep -m 5 "^ERROR" $(CELL_FAULTS_LOG); exit 1; \
	fi

cases:
	$(PYTHON) model/generate_cases.py

# Run the model's drift recovery cases, and see them fail with the rule off
model-check:
	$(PYTHON) model/check_recovery.py

model-check-test:
	rm -rf $(CHECKS_BUILD)/model_bad && mkdir -p $(CHECKS_BUILD)/model_bad
	cp -r model $(CHECKS_BUILD)/model_bad/
	patch -p1 -d $(CHECKS_BUILD)/model_bad < tests/cases/check_recovery_rule_off.patch
	$(call checks_expect_failure,$(PYTHON) $(CHECKS_BUILD)/model_bad/model/check_recovery.py,FAIL step -200: recovered in frame none)

# Check that every committed stream is what the model writes
CASES ?= tests/cases
CASES_FRESH := build/cases_fresh

cases-check:
	rm -rf $(CASES_FRESH) && mkdir -p $(CASES_FRESH)
	$(PYTHON) model/generate_cases.py --out $(CASES_FRESH)
	@status=0; count=0; for stream in $(CASES_FRESH)/*.hex; do count=$$((count + 1)); \
	  cmp $$stream $(CASES)/$$(basename $$stream) || status=1; done; \
	  [ $$count -gt 0 ] || { echo "cases-check: the model wrote no stream"; status=1; }; \
	  [ $$status = 0 ] && echo "cases-check: $$count streams in tests/cases are what the model writes"; exit $$status

# Compare against a copy of the streams with one word changed
cases-check-test:
	rm -rf $(CHECKS_BUILD)/cases_bad && mkdir -p $(CHECKS_BUILD)/cases_bad
	cp tests/cases/*.hex $(CHECKS_BUILD)/cases_bad/
	sed -i '100s/^./f/' $(CHECKS_BUILD)/cases_bad/drift_recovery.hex
	$(call checks_expect_failure,$(MAKE) --no-print-directory cases-check CASES=$(CHECKS_BUILD)/cases_bad,drift_recovery.hex differ)

drift-check:
	$(PYTHON) model/check_drift.py
