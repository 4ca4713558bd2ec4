# Noumea-TBE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
PYTHON ?= python3

help:
	@echo "make lint           lint every RTL file"
	@echo "make bench          run the top-level testbench"
	@echo "make cases          regenerate the expected results in tests/cases"
	@echo "make bank-place     model_bank from synthesis through placement"
	@echo "make bank-abstract  model_bank LEF and Liberty for the chip"
	@echo "make chip-place     noumea from synthesis through placement"
	@echo "make chip-signoff   noumea's whole sign-off run, after the bank's"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make bank-handoff   the model bank's views alone (chip-handoff for the chip's)"
	@echo "make handoff-test   show the hand-off checks failing on broken views"
	@echo "make signoff        both levels to GDS, their sign-off and the own checks, with a count"
	@echo "make pinout         doc/pinout.rst and doc/pinout.svg from the chip's final DEF and doc/balls.txt"
	@echo "make report-excerpts  timing, port budgets and IR by mode and corner from the sign-off runs"
	@echo "make ci             what CI runs"

-include tb/bench.mk
-include flow/model_bank/model_bank.mk
-include flow/noumea/noumea.mk
-include scripts/checks.mk
-include scripts/scan_shift.mk
-include flow/handoff.mk
-include scripts/pinout.mk
-include scripts/report.mk

.PHONY: help lint ci

# Lint the RTL with the kit's models
LINT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_MODELS := $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(LINT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(LINT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(LINT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LINT_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	@echo "lint: verilator on $(words $(LINT_RTL)) RTL files"
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module noumea \
	  lint/waivers.vlt $(LINT_MODELS) $(LINT_RTL)
	@echo "lint: clean"

# What CI runs on every landing
# Make stops at the first step that fails, so reaching the last line means
# that all fifteen commands passed.
SIGNOFF_OUT := $(BUILD)/signoff

ci:
	@echo "ci: lock"
	signoff lock
	@echo "ci: lint and the drift loop"
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory drift-check
	@echo "ci: design, bench and coverage at both levels"
	signoff run signoff/noumea.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci_noumea_bench
	signoff run signoff/model_bank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_model_bank_bench
	@echo "ci: the model's drift recovery cases and the expected streams"
	$(MAKE) --no-print-directory model-check model-check-test
	$(MAKE) --no-print-directory cases-check cases-check-test
	@echo "ci: model bank through its abstract"
	$(MAKE) --no-print-directory bank-abstract
	signoff run signoff/model_bank.toml --early $(BUILD)/model_bank/place.odb
	@echo "ci: chip through placement"
	$(MAKE) --no-print-directory chip-place
	signoff run signoff/noumea.toml --early $(BUILD)/noumea/placed.odb
	$(MAKE) --no-print-directory chip-check-floorplan chip-check-floorplan-test
	@echo "ci: chip scan chains"
	$(MAKE) --no-print-directory chip-scan
	$(MAKE) --no-print-directory chip-check-scan CHIP_SCAN_LAYOUT=$(BUILD)/noumea/scan.odb
	$(MAKE) --no-print-directory check-scan-test
	@echo "ci: 15 passed, 0 failed"

.PHONY: ci
