# Hand-off views and full sign-off

HANDOFF ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF)_logs
HANDOFF_BANK_FROM ?= $(BANK_BUILD)
HANDOFF_CHIP_FROM ?= $(NOUMEA_BUILD)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
HANDOFF_OPENROAD = taskset -c $(NOUMEA_CPUS) openroad -no_init -exit

HANDOFF_BANK := $(HANDOFF)/model_bank
HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_BANK)/model_bank,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_CHIP := $(HANDOFF)/noumea
HANDOFF_CHIP_VIEWS := $(addprefix $(HANDOFF_CHIP)/noumea,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_CHIP_ENV = NOUMEA_BUILD=$(HANDOFF_CHIP_FROM) NOUMEA_BANK=$(HANDOFF_BANK_FROM)/abstract

.PHONY: handoff bank-handoff chip-handoff handoff-test chip-signoff signoff signoff-step-start

handoff: $(HANDOFF)/MANIFEST
bank-handoff: $(HANDOFF_BANK)/SHA256SUMS
chip-handoff: $(HANDOFF_CHIP)/SHA256SUMS

# Copy the bank's layout, netlist, parasitics and abstract
# The LEF, netlist and SPEF are written with final.odb.
$(HANDOFF_BANK)/model_bank.gds: $(HANDOFF_BANK_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/model_bank.lef: $(HANDOFF_BANK_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_FROM)/abstract/model_bank.lef $@

$(HANDOFF_BANK)/model_bank.v: $(HANDOFF_BANK_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_FROM)/final.v $@

# Each corner's SPEF is the one its timing view was written on, with the
# corner's spread of capacitance.
$(HANDOFF_BANK)/model_bank_%.spef: $(HANDOFF_BANK_FROM)/abstract/model_bank_%.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_FROM)/abstract/slews/final_$*.spef $@

$(HANDOFF_BANK)/model_bank_%.lib: $(HANDOFF_BANK_FROM)/abstract/model_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Write plain SDC for each mode
# The project's SDC picks its mode from SIGNOFF_MODE and sources the sign-off
# helper for its port budgets, so each mode is read on the routed layout and
# written out again as resolved constraints, one file per mode. A second
# session reads the written file alone and must find the same worst slack for
# every path group and port.
HANDOFF_BANK_SDC_ENV = BANK_BUILD=$(HANDOFF_BANK_FROM) SIGNOFF_MODE=$* HANDOFF_FILE=$@ \
  HANDOFF_FIGURES=$(HANDOFF_LOGS)/model_bank_$*_sdc.figures

$(HANDOFF_BANK)/model_bank_%.sdc: $(HANDOFF_BANK_FROM)/final.odb constraints/model_bank.sdc flow/model_bank/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_BANK_SDC_ENV) HANDOFF_VIEW=sdc \
	  $(HANDOFF_OPENROAD) flow/model_bank/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/model_bank_$*_sdc.log
	set -o pipefail; $(HANDOFF_BANK_SDC_ENV) HANDOFF_VIEW=sdc-check \
	  $(HANDOFF_OPENROAD) flow/model_bank/views.tcl 2>&1 | tee -a $(HANDOFF_LOGS)/model_bank_$*_sdc.log

# Copy the chip's layout, netlist and parasitics
$(HANDOFF_CHIP)/noumea.gds: $(HANDOFF_CHIP_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHIP)/noumea.v: $(HANDOFF_CHIP_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_CHIP_FROM)/final.v $@

# The flow's final stage extracts each corner as sign-off does.
HANDOFF_CHIP_ROLE = $(if $(findstring slow,$*),slow,$(if $(findstring fast,$*),fast,typical))

$(HANDOFF_CHIP)/noumea_%.spef: $(HANDOFF_CHIP_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_CHIP_FROM)/final_$(HANDOFF_CHIP_ROLE).spef $@

# Write the chip's abstract
$(HANDOFF_CHIP)/noumea.lef: $(HANDOFF_CHIP_FROM)/final.odb flow/noumea/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_CHIP_ENV) HANDOFF_VIEW=lef HANDOFF_FILE=$@ \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/noumea_lef.log

# Write one timing model for each corner, each in its own session
# With several corners loaded, the fast model would get the slow corner's
# delays and hide hold misses. The models are of the functional mode.
$(HANDOFF_CHIP)/noumea_%.lib: $(HANDOFF_CHIP_FROM)/final.odb $(HANDOFF_BANK_FROM)/abstract/model_bank_%.lib \
  constraints/noumea.sdc flow/noumea/views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_CHIP_ENV) HANDOFF_VIEW=lib HANDOFF_CORNER=$* SIGNOFF_MODE=func HANDOFF_FILE=$@ \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/noumea_$*_lib.log

# Write and check the chip's plain SDC, as the bank's, at the slow corner
HANDOFF_CHIP_SDC_ENV = $(HANDOFF_CHIP_ENV) SIGNOFF_MODE=$* HANDOFF_FILE=$@ \
  HANDOFF_FIGURES=$(HANDOFF_LOGS)/noumea_$*_sdc.figures

$(HANDOFF_CHIP)/noumea_%.sdc: $(HANDOFF_CHIP_FROM)/final.odb constraints/noumea.sdc flow/noumea/views.tcl \
  $(HANDOFF_BANK_FROM)/abstract/model_bank_slow_1p08V_125C.lib
	@mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_CHIP_SDC_ENV) HANDOFF_VIEW=sdc \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/noumea_$*_sdc.log
	set -o pipefail; $(HANDOFF_CHIP_SDC_ENV) HANDOFF_VIEW=sdc-check \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl 2>&1 | tee -a $(HANDOFF_LOGS)/noumea_$*_sdc.log

# List each level's views with their checksums
$(HANDOFF_BANK)/SHA256SUMS: $(HANDOFF_BANK_VIEWS)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)
	@echo "handoff: $(words $^) views in $(@D)"

$(HANDOFF_CHIP)/SHA256SUMS: $(HANDOFF_CHIP_VIEWS)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)
	@echo "handoff: $(words $^) views in $(@D)"

# Name the commit and every view of both levels
$(HANDOFF)/MANIFEST: $(HANDOFF_BANK)/SHA256SUMS $(HANDOFF_CHIP)/SHA256SUMS
	( echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"; \
	  echo "written $$(date -u '+%F %T') UTC"; \
	  sed 's|  |  model_bank/|' $(HANDOFF_BANK)/SHA256SUMS; sed 's|  |  noumea/|' $(HANDOFF_CHIP)/SHA256SUMS ) > $@
	@echo "handoff: manifest of $$(grep -c '  ' $@) views in $@"

# Show that the view checks fail on broken views
# The bad views are copies of good ones with a port's input delay, a LEF pin
# or a Liberty pin taken out.
HANDOFF_TEST := $(CHECKS_BUILD)/handoff

handoff-test: $(HANDOFF_BANK)/model_bank_func.sdc $(HANDOFF_CHIP)/noumea.lef $(HANDOFF_CHIP)/noumea_slow_1p08V_125C.lib
	@mkdir -p $(HANDOFF_TEST)
	grep -v "bank_row\[3\]" $(HANDOFF_BANK)/model_bank_func.sdc > $(HANDOFF_TEST)/model_bank_func.sdc
	awk '/^  PIN clk$$/ { skip = 1 } !skip { print } /^  END clk$$/ { skip = 0 }' $(HANDOFF_CHIP)/noumea.lef \
	  > $(HANDOFF_TEST)/noumea.lef
	sed 's/pin("alarm")/pin("alarm_out")/' $(HANDOFF_CHIP)/noumea_slow_1p08V_125C.lib > $(HANDOFF_TEST)/noumea.lib
	$(call checks_expect_failure,BANK_BUILD=$(HANDOFF_BANK_FROM) SIGNOFF_MODE=func HANDOFF_VIEW=sdc-check \
	  HANDOFF_FILE=$(HANDOFF_TEST)/model_bank_func.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/model_bank_func_sdc.figures \
	  $(HANDOFF_OPENROAD) flow/model_bank/views.tcl,FAIL .* times differently)
	$(call checks_expect_failure,$(HANDOFF_CHIP_ENV) HANDOFF_VIEW=lef-check HANDOFF_FILE=$(HANDOFF_TEST)/noumea.lef \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl,FAIL .* has no pin clk)
	$(call checks_expect_failure,$(HANDOFF_CHIP_ENV) HANDOFF_VIEW=lib-check HANDOFF_FILE=$(HANDOFF_TEST)/noumea.lib \
	  $(HANDOFF_OPENROAD) flow/noumea/views.tcl,FAIL .* has no pin alarm)

# Run the chip's whole sign-off
# It follows the bank's, whose run the levels check reads. Every verdict is
# appended to signoff.outcome, and the stamp is written only on exit 0.
NOUMEA_SIGNOFF_INPUTS = signoff/noumea.toml signoff/noumea.limits.toml design.json $(wildcard signoff/pending) \
  $(BENCH_RTL) $(BENCH_SOURCES) model/noumea_model.py $(wildcard tests/cases/*.hex) \
  $(NOUMEA_BUILD)/synth.v $(NOUMEA_BUILD)/final.odb $(NOUMEA_BUILD)/final.gds $(BANK_BUILD)/final.gds \
  $(NOUMEA_BANK)/model_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(NOUMEA_BANK)/model_bank_$(corner).lib)

chip-signoff: $(NOUMEA_BUILD)/signoff.done

$(NOUMEA_BUILD)/signoff.sum: $(NOUMEA_BUILD)/final.gds

$(NOUMEA_BUILD)/signoff.done: $(NOUMEA_BUILD)/signoff.sum $(BANK_BUILD)/signoff.done
	@echo "chip: sign-off"
	signoff run signoff/noumea.toml -j 8 --record --out build/signoff/noumea_full > $(NOUMEA_BUILD)/signoff.log 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(NOUMEA_BUILD)/signoff.log); echo "$$verdict"; \
	  echo "$$(date '+%F %T') exit $$status $$verdict" >> $(NOUMEA_BUILD)/signoff.outcome; exit $$status
	touch $@

# Rebuild and judge both levels
# Each step is a make goal run in a make of its own, so that a failure is
# recorded and the run goes on. A step runs once the steps that it needs have
# passed, and is counted as failed without running otherwise. Steps that read
# sign-off's results (its extraction, its IR currents) also wait for that run.
# make is called through SIGNOFF_MAKE, so that make -n lists the steps
# without running them.
SIGNOFF_STEPS := build/signoff_steps
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIGNOFF_STEP_NAMES :=

# $(1) step, $(2) goal and flags, $(3) steps it needs, $(4) steps it only follows
define signoff_step
SIGNOFF_STEP_NAMES += $(1)
.PHONY: signoff-step-$(1)
signoff-step-$(1): signoff-step-start $(addprefix signoff-step-,$(3) $(4))
	$$(call signoff_run,$(1),$(2),$(3))
endef

define signoff_run
@missing=""; for need in $(3); do [ -f $(SIGNOFF_STEPS)/$$need.passed ] || missing="$$missing $$need"; done; \
if [ -n "$$missing" ]; then \
  echo "not run, needs$$missing" > $(SIGNOFF_STEPS)/$(1).failed; echo "signoff: $(1) not run, needs$$missing"; \
else \
  echo "signoff: $(1) started"; start=$$(date +%s); \
  if $(SIGNOFF_MAKE) $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then \
    result=passed; touch $(SIGNOFF_STEPS)/$(1).passed; \
  else \
    result=FAILED; echo "failed, see $(SIGNOFF_STEPS)/$(1).log" > $(SIGNOFF_STEPS)/$(1).failed; \
  fi; \
  elapsed=$$(( $$(date +%s) - start )); \
  echo "signoff: $(1) $$result in $$((elapsed / 60)) min $$((elapsed % 60)) s"; \
  if [ $$result = FAILED ]; then tail -5 $(SIGNOFF_STEPS)/$(1).log | sed 's/^/  /'; fi; \
fi
endef

signoff-step-start:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	@echo "signoff: step logs in $(SIGNOFF_STEPS)"

# Build both levels to GDS
# The chip's stages read the bank's LEF and Liberty, and its GDS merges the
# bank's. chip-place walks the floorplan and power grid, chip-final the scan,
# clock tree, routing and repair stages, whatever noumea.mk chains there. The
# floorplan check skips that chain, which the stage steps alone walk, so that
# it can run beside them.
$(eval $(call signoff_step,bank-final,bank-final,,))
$(eval $(call signoff_step,bank-gds,bank-gds,bank-final,))
$(eval $(call signoff_step,bank-abstract,bank-abstract,bank-final,))
$(eval $(call signoff_step,bank-ir,bank-ir,bank-final,))
$(eval $(call signoff_step,chip-synth,chip-synth,bank-abstract,))
$(eval $(call signoff_step,chip-place,chip-place,chip-synth,))
$(eval $(call signoff_step,chip-final,chip-final,chip-place,))
$(eval $(call signoff_step,chip-gds,chip-gds,chip-final bank-gds,))

# Run sign-off, the bank first
# The chip's run takes the bank's stamp as it stands, because the bank's
# run, pass or fail, is counted in its own step.
$(eval $(call signoff_step,bank-signoff,bank-signoff,bank-gds bank-abstract bank-ir,))
SIGNOFF_CHIP_GOAL := chip-signoff -o $(BANK_BUILD)/signoff.done -o $(NOUMEA_BUILD)/final.gds
$(eval $(call signoff_step,chip-check-ir-sources,chip-check-ir-sources,chip-final,))
$(eval $(call signoff_step,chip-signoff,$(SIGNOFF_CHIP_GOAL),chip-gds,bank-signoff chip-check-ir-sources))

# Run the own checks on the final data
$(eval $(call signoff_step,bank-check-scan,bank-check-scan,bank-final,))
$(eval $(call signoff_step,chip-check-scan,chip-check-scan,chip-final,))
$(eval $(call signoff_step,check-scan-test,check-scan-test,bank-final,))
$(eval $(call signoff_step,bank-scan-shift,bank-scan-shift,bank-final,))
$(eval $(call signoff_step,chip-scan-shift,chip-scan-shift,chip-final,))
$(eval $(call signoff_step,scan-shift-test,scan-shift-test,bank-final,))
$(eval $(call signoff_step,bank-check-clock-tree,bank-check-clock-tree,bank-final,bank-signoff))
$(eval $(call signoff_step,chip-check-clock-tree,chip-check-clock-tree,chip-final,chip-signoff))
$(eval $(call signoff_step,check-clock-tree-test,check-clock-tree-test,bank-final,bank-signoff))
$(eval $(call signoff_step,bank-check-straps,bank-check-straps,bank-ir,bank-signoff))
$(eval $(call signoff_step,chip-check-straps,chip-check-straps,chip-final,chip-signoff))
$(eval $(call signoff_step,check-straps-test,check-straps-test,bank-final,))
$(eval $(call signoff_step,bank-check-tm2-spacing,bank-check-tm2-spacing,bank-gds,))
$(eval $(call signoff_step,chip-check-tm2-spacing,chip-check-tm2-spacing,chip-gds,))
$(eval $(call signoff_step,check-tm2-spacing-test,check-tm2-spacing-test,,))
$(eval $(call signoff_step,flat-timing,flat-timing,chip-final,bank-signoff chip-signoff))
$(eval $(call signoff_step,flat-timing-test,flat-timing-test,chip-final,bank-signoff))
$(eval $(call signoff_step,ground-coupling-test,ground-coupling-test,,))
$(eval $(call signoff_step,chip-four-state,chip-four-state,chip-final,))
$(eval $(call signoff_step,four-state-test,four-state-test,,))
$(eval $(call signoff_step,model-check,model-check,,))
$(eval $(call signoff_step,model-check-test,model-check-test,,))
$(eval $(call signoff_step,cases-check,cases-check,,))
$(eval $(call signoff_step,cases-check-test,cases-check-test,,))
$(eval $(call signoff_step,chip-check-floorplan,chip-check-floorplan -o $(NOUMEA_BUILD)/placed.odb,chip-place,))
$(eval $(call signoff_step,chip-check-floorplan-test,chip-check-floorplan-test,bank-final,))
$(eval $(call signoff_step,check-ir-sources-test,check-ir-sources-test,,))
$(eval $(call signoff_step,chip-correlate,chip-correlate,chip-final,chip-signoff))
$(eval $(call signoff_step,chip-correlate-test,chip-correlate-test,chip-correlate,))
$(eval $(call signoff_step,abstract-vs-flat,abstract-vs-flat,chip-final,bank-signoff chip-signoff))
$(eval $(call signoff_step,abstract-vs-flat-test,abstract-vs-flat-test,chip-final,bank-signoff chip-signoff))
$(eval $(call signoff_step,pinout,pinout,chip-final,))
$(eval $(call signoff_step,pinout-test,pinout-test,chip-final,))
$(eval $(call signoff_step,report-excerpts,report-excerpts,,bank-signoff chip-signoff))

# Write the hand-off views
$(eval $(call signoff_step,handoff,handoff,chip-gds,))
$(eval $(call signoff_step,handoff-test,handoff-test,handoff,))

# Count the steps
signoff: $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))
	@passed=0; failed=""; blocked=""; for step in $(SIGNOFF_STEP_NAMES); do \
	  if [ -f $(SIGNOFF_STEPS)/$$step.passed ]; then passed=$$((passed + 1)); \
	  elif grep -qs "^not run" $(SIGNOFF_STEPS)/$$step.failed; then blocked="$$blocked $$step"; \
	  else failed="$$failed $$step"; fi; \
	done; \
	summary="signoff: $$passed passed, $$(echo $$failed $$blocked | wc -w) failed"; \
	[ -z "$$failed" ] || summary="$$summary. Failed:$$failed"; \
	[ -z "$$blocked" ] || summary="$$summary. Not run:$$blocked"; \
	echo "$$summary" | tee $(SIGNOFF_STEPS)/summary; [ -z "$$failed$$blocked" ]
