# Own checks

CHECKS_BUILD := build/checks
CHECKS_OPENROAD := openroad -exit -no_init
CHECKS_STA := sta -no_init -exit
CHECKS_PYTHON := $${PYTHON_EXE:-python3}
CHECKS_CORNERS := slow typical fast
CHECKS_MODES := func bist shift

.PHONY: bank-check-scan chip-check-scan check-scan-test \
  bank-check-clock-tree chip-check-clock-tree check-clock-tree-test \
  bank-check-straps chip-check-straps check-straps-test \
  bank-check-tm2-spacing chip-check-tm2-spacing check-tm2-spacing-test \
  four-state chip-four-state four-state-test flat-timing flat-timing-test ground-coupling-test

# Run a test target's check and pass only on the named failure
# $(1) is the command, $(2) the line that the check must print.
define checks_expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@if $(1) > $(CHECKS_BUILD)/$@.log 2>&1; then \
	  cat $(CHECKS_BUILD)/$@.log; echo "$@: the check passed a bad input"; exit 1; \
	elif ! grep -q -- "$(2)" $(CHECKS_BUILD)/$@.log; then \
	  cat $(CHECKS_BUILD)/$@.log; echo "$@: the check failed, but not with '$(2)'"; exit 1; \
	else grep -- "$(2)" $(CHECKS_BUILD)/$@.log | head -3; echo "$@: the check failed on the bad input, as it must"; fi
endef

# Trace the scan chains
CHIP_SCAN_LAYOUT ?= build/noumea/final.odb

bank-check-scan:
	SCAN_LAYOUT=build/model_bank/final.odb $(CHECKS_OPENROAD) scripts/check_scan.tcl

chip-check-scan:
	SCAN_LAYOUT=$(CHIP_SCAN_LAYOUT) BANK_LAYOUT=build/model_bank/final.odb $(CHECKS_OPENROAD) scripts/check_scan.tcl

check-scan-test:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) tests/cases/check_scan_break.tcl
	$(call checks_expect_failure,SCAN_LAYOUT=$(CHECKS_BUILD)/check_scan_bad.odb $(CHECKS_OPENROAD) scripts/check_scan.tcl,FAIL chain from scan_in ends at)

# Final views for the clock-tree, four-state and flat timing checks
# Left empty, each level's views are taken from its build folder. Point them
# at a folder that holds a copy of final.v and final.spef (and, for the bank,
# abstract/) to check that copy while the level is being rebuilt.
CHIP_FINAL ?=
BANK_FINAL ?=
CHIP_FINAL_VIEWS = $(if $(CHIP_FINAL),$(1)_NETLIST=$(CHIP_FINAL)/final.v $(1)_SPEF=$(CHIP_FINAL)/final.spef)
BANK_FINAL_VIEWS = $(if $(BANK_FINAL),$(1)_NETLIST=$(BANK_FINAL)/final.v $(1)_SPEF=$(BANK_FINAL)/final.spef)

# Measure the clock trees at every corner and mode, one session each
# $(1) is the level, $(2) the views that replace its own.
define checks_clock_trees
	@status=0; for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  $(2) CLOCK_LEVEL=$(1) CLOCK_CORNER=$$corner SIGNOFF_MODE=$$mode $(CHECKS_STA) scripts/check_clock_tree.tcl || status=1; \
	done; done; exit $$status
endef

bank-check-clock-tree:
	$(call checks_clock_trees,model_bank,$(call BANK_FINAL_VIEWS,CLOCK))

chip-check-clock-tree:
	$(call checks_clock_trees,noumea,$(call CHIP_FINAL_VIEWS,CLOCK) $(if $(BANK_FINAL),CLOCK_BANK_ABSTRACT=$(BANK_FINAL)/abstract))

check-clock-tree-test:
	$(call checks_expect_failure,$(call BANK_FINAL_VIEWS,CLOCK) CLOCK_SDC=tests/cases/check_clock_tree_tight.sdc CLOCK_LEVEL=model_bank \
	  CLOCK_CORNER=slow SIGNOFF_MODE=func $(CHECKS_STA) scripts/check_clock_tree.tcl,over the SDC's clock-path limit)

# Hold supply currents to the DC limits
# The current files of a finished sign-off run, with the layout that they
# were solved on, stand for the functional workload where they exist. The
# memory test's workload always comes from the bank's own IR run.
bank-check-straps: build/model_bank/ir.done
	@status=0; found=0; \
	for folder in $$(ls -d build/signoff/model_bank*/ 2>/dev/null); do \
	  if [ -f $$folder/report.json ] && ls $$folder/ir/*.current.csv > /dev/null 2>&1; then found=1; \
	    openroad -python -no_init -exit scripts/check_straps.py $$folder/layout/final.odb $$folder/ir/*.current.csv || status=1; \
	  fi; \
	done; \
	if [ $$found = 0 ]; then \
	  openroad -python -no_init -exit scripts/check_straps.py build/model_bank/final.odb \
	    build/model_bank/logs/ir_func_VDD.current.csv build/model_bank/logs/ir_func_VSS.current.csv || status=1; \
	fi; \
	openroad -python -no_init -exit scripts/check_straps.py build/model_bank/final.odb \
	  build/model_bank/logs/ir_bist_VDD.current.csv build/model_bank/logs/ir_bist_VSS.current.csv || status=1; \
	exit $$status

chip-check-straps:
	@status=0; found=0; \
	for folder in $$(ls -d build/signoff/noumea*/ 2>/dev/null); do \
	  if [ -f $$folder/report.json ] && ls $$folder/ir/*.current.csv > /dev/null 2>&1; then found=1; \
	    openroad -python -no_init -exit scripts/check_straps.py $$folder/layout/final.odb $$folder/ir/*.current.csv || status=1; \
	  fi; \
	done; \
	if [ $$found = 0 ]; then echo "FAIL no current files from sign-off's ir check of noumea"; status=1; fi; \
	exit $$status

# The pad ring case runs a segment from a filler's rail into a corner cell,
# whose LEF hides its rail under an obstruction.
check-straps-test:
	$(call checks_expect_failure,openroad -python -no_init -exit scripts/check_straps.py build/model_bank/final.odb \
	  tests/cases/check_straps_bad_VDD.current.csv,FAIL Metal5)
	$(CHECKS_OPENROAD) tests/cases/check_straps_pad_ring.tcl
	$(call checks_expect_failure,openroad -python -no_init -exit scripts/check_straps.py $(CHECKS_BUILD)/check_straps_pad_ring.odb \
	  tests/cases/check_straps_pad_ring_VDD.current.csv,obstruction of corner)

# Derive the IR feed points from the chip's supply pads
# The write target rewrites sources.VDD and sources.VSS in the sign-off file,
# and the check fails where the file and the layout disagree.
CHIP_IR_DEF ?= build/noumea/final.def

.PHONY: chip-ir-sources chip-check-ir-sources check-ir-sources-test

chip-ir-sources:
	$(CHECKS_PYTHON) scripts/ir_sources.py $(CHIP_IR_DEF) signoff/noumea.toml --write

chip-check-ir-sources:
	$(CHECKS_PYTHON) scripts/ir_sources.py $(CHIP_IR_DEF) signoff/noumea.toml --check

check-ir-sources-test:
	$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/ir_sources.py tests/cases/ir_sources_moved_pad.def \
	  tests/cases/ir_sources_moved_pad.toml --check,FAIL sources.VDD)

# Measure TopMetal2 spacing
# The bank's grid ends on TopMetal1, so its GDS must hold no TopMetal2.
bank-check-tm2-spacing:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py build/model_bank/final.gds absent

chip-check-tm2-spacing:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py build/noumea/final.gds present

check-tm2-spacing-test:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PYTHON) tests/cases/check_tm2_spacing_bad.py $(CHECKS_BUILD)/tm2_spacing_bad.gds
	$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(CHECKS_BUILD)/tm2_spacing_bad.gds present,FAIL 4.000 um)

# Run the four-state reset simulation
four-state:
	tests/four_state/run.sh build/four_state/rtl

chip-four-state:
	FOUR_STATE_NETLISTS="$(or $(CHIP_FINAL),build/noumea)/final.v $(or $(BANK_FINAL),build/model_bank)/final.v" \
	  tests/four_state/run.sh build/four_state/netlist

four-state-test:
	$(call checks_expect_failure,tests/four_state/run.sh build/four_state/bad tests/cases/four_state_bist_done_no_reset.patch,unknown control output: .*bist_done=x)

# Time both levels flat at every corner and mode, one session each
flat-timing:
	@status=0; for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  $(call CHIP_FINAL_VIEWS,FLAT_CHIP) $(call BANK_FINAL_VIEWS,FLAT_BANK) \
	  FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode $(CHECKS_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# Time the final views on bad inputs
# The tight SDC runs at the typical corner, where the final views meet setup,
# so that only the SDC can fail them. The cut SPEF lacks every 50th chip net.
CHECKS_FLAT_CHIP = $(or $(CHIP_FINAL),build/noumea)

flat-timing-test:
	@mkdir -p $(CHECKS_BUILD)
	$(call checks_expect_failure,$(call CHIP_FINAL_VIEWS,FLAT_CHIP) $(call BANK_FINAL_VIEWS,FLAT_BANK) \
	  FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_CORNER=typical SIGNOFF_MODE=func $(CHECKS_STA) scripts/flat_timing.tcl,FAIL negative setup slack)
	tests/cases/flat_timing_cut_spef.sh $(CHECKS_FLAT_CHIP)/final.spef $(CHECKS_BUILD)/flat_chip_cut.spef
	$(call checks_expect_failure,FLAT_CHIP_NETLIST=$(CHECKS_FLAT_CHIP)/final.v FLAT_CHIP_SPEF=$(CHECKS_BUILD)/flat_chip_cut.spef \
	  $(call BANK_FINAL_VIEWS,FLAT_BANK) FLAT_CORNER=typical SIGNOFF_MODE=func $(CHECKS_STA) scripts/flat_timing.tcl,without parasitics)

# Ground a block's coupling capacitors for the flat read, then a bad file
ground-coupling-test:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PYTHON) scripts/ground_coupling.py tests/cases/ground_coupling.spef $(CHECKS_BUILD)/ground_coupling.spef
	@for line in '3 out_a 0.003' '4 *1:2 0.001' '3 out_b 0.003' '4 *2:5 0.001'; do \
	  grep -qxF "$$line" $(CHECKS_BUILD)/ground_coupling.spef || { echo "ground-coupling-test: '$$line' is not in the grounded copy"; exit 1; }; \
	done
	$(call checks_expect_failure,$(CHECKS_PYTHON) scripts/ground_coupling.py tests/cases/ground_coupling_bad.spef $(CHECKS_BUILD)/ground_coupling_bad.spef,FAIL ground_coupling: .* has 0 nodes of net)

# Time the bank ports on the bank's abstract and flat, one session each
# Left empty, the abstract is taken from BANK_FINAL or the bank's build.
BANK_ABSTRACT ?=
PORTS_BUILD ?= $(CHECKS_BUILD)/abstract_vs_flat
PORTS_CORNERS := slow fast
PORTS_ABSTRACT = $(or $(BANK_ABSTRACT),$(if $(BANK_FINAL),$(BANK_FINAL)/abstract,build/model_bank/abstract))

# Run the sessions of $(1) modes and $(2) corners into $(3), then the table
define ports_sessions
	@mkdir -p $(3)
	@set -o pipefail; status=0; for mode in $(1); do for corner in $(2); do for view in abstract flat; do \
	  $(call CHIP_FINAL_VIEWS,FLAT_CHIP) $(call BANK_FINAL_VIEWS,FLAT_BANK) PORTS_BANK_ABSTRACT=$(4) \
	  PORTS_VIEW=$$view PORTS_FOLDER=$(3) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	  $(CHECKS_STA) scripts/abstract_vs_flat.tcl | grep -v "^Warning" || status=1; \
	done; done; done; \
	PORTS_MODES="$(1)" PORTS_CORNERS="$(2)" PORTS_FOLDER=$(3) $(CHECKS_STA) scripts/abstract_vs_flat.tcl || status=1; \
	exit $$status
endef

.PHONY: abstract-vs-flat abstract-vs-flat-test

abstract-vs-flat:
	$(call ports_sessions,$(CHECKS_MODES),$(PORTS_CORNERS),$(PORTS_BUILD),$(PORTS_ABSTRACT))

# Compare a view whose hold arcs are 0.2 ns kind, then an empty folder
abstract-vs-flat-test:
	$(CHECKS_PYTHON) tests/cases/abstract_vs_flat_kind_view.py $(PORTS_ABSTRACT) $(CHECKS_BUILD)/abstract_vs_flat_kind
	$(call checks_expect_failure,$(MAKE) --no-print-directory -f Makefile abstract-vs-flat CHECKS_MODES=func PORTS_CORNERS=fast \
	  BANK_ABSTRACT=$(CHECKS_BUILD)/abstract_vs_flat_kind PORTS_BUILD=$(CHECKS_BUILD)/abstract_vs_flat_kind/ports,hold fast: abstract .* kinder than flat)
	$(call checks_expect_failure,PORTS_MODES=func PORTS_CORNERS=fast PORTS_FOLDER=$(CHECKS_BUILD)/abstract_vs_flat_empty \
	  $(CHECKS_STA) scripts/abstract_vs_flat.tcl,FAIL missing)
