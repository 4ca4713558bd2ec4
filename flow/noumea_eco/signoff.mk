# Release 1.2 steps of make signoff
# The ECO level is built from release 1.1's chip once that is final, then
# judged by its own sign-off configuration and by the own checks, pointed at
# its database and views.

ECO_STEP_MAKE = $(SIGNOFF_MAKE)
# The clock-tree and flat timing checks take the ECO's views as they take
# release 1.1's: the netlist and each corner's extraction of the ECO's
# sign-off run when it was made from the current final database, or else
# the stage's final.spef at every corner. The four-state run takes the
# netlist alone.
ECO_VIEWS = VIEWS_NOUMEA=$(patsubst build/%,%,$(ECO_BUILD))
ECO_NETLIST = CHIP_FINAL=$(ECO_BUILD)

.PHONY: eco-model-check-test eco-cases-check-test eco-frozen-except eco-check-frozen-except eco-check-frozen-except-test eco-check-scan eco-scan-shift eco-check-clock-tree eco-check-tm2-spacing eco-flat-timing eco-four-state \
  eco-check-ir-sources eco-handoff eco-cases-check eco-model-check

eco-check-scan:
	$(ECO_STEP_MAKE) chip-check-scan CHIP_SCAN_LAYOUT=$(ECO_BUILD)/final.odb

eco-scan-shift:
	$(ECO_STEP_MAKE) chip-scan-shift SCAN_SHIFT_BUILD=build/scan_shift_eco SCAN_SHIFT_CHIP_NETLIST=$(ECO_BUILD)/final.v \
	  CHIP_SCAN_LOG=$(ECO_BUILD)/patch.log

eco-check-clock-tree:
	$(ECO_STEP_MAKE) chip-check-clock-tree $(ECO_VIEWS)

eco-check-tm2-spacing:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(ECO_BUILD)/final.gds present

eco-flat-timing:
	$(ECO_STEP_MAKE) flat-timing $(ECO_VIEWS)

eco-four-state:
	$(ECO_STEP_MAKE) chip-four-state $(ECO_NETLIST)

eco-check-ir-sources:
	$(CHECKS_PYTHON) scripts/ir_sources.py $(ECO_BUILD)/final.def signoff/noumea_eco.toml --check

eco-handoff:
	$(ECO_STEP_MAKE) handoff HANDOFF=build/handoff_eco HANDOFF_CHIP_FROM=$(ECO_BUILD)

# Run the patched model's recovery cases, and see it fail with the rule off
eco-model-check: $(ECO_SOURCE)/design.json
	$(PYTHON) $(ECO_SOURCE)/model/check_recovery.py

# Run the recovery cases on a copy of the patched model without the rule
eco-model-check-test: $(ECO_SOURCE)/design.json
	rm -rf $(CHECKS_BUILD)/eco_model_bad && mkdir -p $(CHECKS_BUILD)/eco_model_bad
	cp -r $(ECO_SOURCE)/model $(CHECKS_BUILD)/eco_model_bad/
	patch -p1 -d $(CHECKS_BUILD)/eco_model_bad < tests/cases/check_recovery_rule_off.patch
	$(call checks_expect_failure,$(PYTHON) $(CHECKS_BUILD)/eco_model_bad/model/check_recovery.py,FAIL step -200: recovered in frame none)

# Regenerate the new run's expected stream with the patched model
# The stream is committed in tests/cases, so the patched copy's bench reads
# it from the project's root as every other run's.
eco-cases: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BUILD)/cases
	cd $(ECO_SOURCE) && mkdir -p tests/cases && $(PYTHON) model/generate_cases.py
	cp $(ECO_SOURCE)/tests/cases/drift_recovery.hex tests/cases/drift_recovery.hex

# Every committed stream, release 1.1's runs included, must be what the
# patched model writes.
ECO_CASES ?= tests/cases

eco-cases-check: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && mkdir -p tests/cases && $(PYTHON) model/generate_cases.py
	@status=0; count=0; for stream in $(ECO_SOURCE)/tests/cases/*.hex; do count=$$((count + 1)); \
	  cmp $$stream $(ECO_CASES)/$$(basename $$stream) || status=1; done; \
	  [ $$count -gt 0 ] || { echo "eco-cases-check: the patched model wrote no stream"; status=1; }; \
	  [ $$status = 0 ] && echo "eco-cases-check: $$count streams in tests/cases are what the patched model writes"; exit $$status

# Compare against a copy of the streams with one word of the new run changed
eco-cases-check-test:
	rm -rf $(CHECKS_BUILD)/eco_cases_bad && mkdir -p $(CHECKS_BUILD)/eco_cases_bad
	cp tests/cases/*.hex $(CHECKS_BUILD)/eco_cases_bad/
	sed -i '100s/^./f/' $(CHECKS_BUILD)/eco_cases_bad/drift_recovery.hex
	$(call checks_expect_failure,$(MAKE) --no-print-directory eco-cases-check ECO_CASES=$(CHECKS_BUILD)/eco_cases_bad,drift_recovery.hex differ)

# Name the removed cells in the sign-off file's [frozen] table
eco-frozen-except:
	$(PYTHON) flow/noumea_eco/frozen_except.py $(ECO_BUILD)/patch_removed.txt signoff/noumea_eco.toml --write

eco-check-frozen-except:
	$(PYTHON) flow/noumea_eco/frozen_except.py $(ECO_BUILD)/patch_removed.txt signoff/noumea_eco.toml --check

eco-check-frozen-except-test:
	@mkdir -p $(CHECKS_BUILD)
	sed '/^except = \[/,/^\]/c except = []' signoff/noumea_eco.toml > $(CHECKS_BUILD)/noumea_eco_no_except.toml
	$(call checks_expect_failure,$(PYTHON) flow/noumea_eco/frozen_except.py $(ECO_BUILD)/patch_removed.txt \
	  $(CHECKS_BUILD)/noumea_eco_no_except.toml --check,FAIL except list)

# Judge the ECO level
# It follows the chip's run, whose database is the ECO's start.
$(ECO_BUILD)/signoff.done: $(ECO_BUILD)/final.gds
	@echo "eco: sign-off"
	signoff run signoff/noumea_eco.toml -j 8 --record --out build/signoff/noumea_eco_full > $(ECO_BUILD)/signoff.log 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(ECO_BUILD)/signoff.log); echo "$$verdict"; \
	  echo "$$(date '+%F %T') exit $$status $$verdict" >> $(ECO_BUILD)/signoff.outcome; exit $$status
	touch $@

.PHONY: eco-signoff-run
eco-signoff-run: $(ECO_BUILD)/signoff.done

$(eval $(call signoff_step,eco-source,eco-source,,))
$(eval $(call signoff_step,eco-model-check,eco-model-check,eco-source,))
$(eval $(call signoff_step,eco-model-check-test,eco-model-check-test,eco-source,))
$(eval $(call signoff_step,eco-cases-check,eco-cases-check,eco-source,))
$(eval $(call signoff_step,eco-cases-check-test,eco-cases-check-test,eco-source,))
$(eval $(call signoff_step,eco-synth,eco-synth,eco-source bank-abstract,))
$(eval $(call signoff_step,eco-patch,eco-patch,eco-synth chip-final,))
$(eval $(call signoff_step,eco-final,eco-final,eco-patch,))
$(eval $(call signoff_step,eco-gds,eco-gds,eco-final bank-gds,))
$(eval $(call signoff_step,eco-check-ir-sources,eco-check-ir-sources,eco-final,))
$(eval $(call signoff_step,eco-check-frozen-except,eco-check-frozen-except,eco-patch,))
$(eval $(call signoff_step,eco-check-frozen-except-test,eco-check-frozen-except-test,eco-patch,))
$(eval $(call signoff_step,eco-signoff,eco-signoff-run -o $(BANK_BUILD)/signoff.done -o $(ECO_BUILD)/final.gds,eco-gds,bank-signoff chip-signoff eco-check-ir-sources eco-check-frozen-except))
$(eval $(call signoff_step,eco-check-scan,eco-check-scan,eco-final,))
$(eval $(call signoff_step,eco-scan-shift,eco-scan-shift,eco-final,))
$(eval $(call signoff_step,eco-check-clock-tree,eco-check-clock-tree,eco-final,eco-signoff))
$(eval $(call signoff_step,eco-check-straps,chip-check-straps,eco-final,eco-signoff))
$(eval $(call signoff_step,eco-check-tm2-spacing,eco-check-tm2-spacing,eco-gds,))
$(eval $(call signoff_step,eco-flat-timing,eco-flat-timing,eco-final,bank-signoff eco-signoff))
$(eval $(call signoff_step,eco-four-state,eco-four-state,eco-final,))
$(eval $(call signoff_step,eco-handoff,eco-handoff,eco-gds,))

# Count the ECO steps with the others
# The signoff target's prerequisites were read with handoff.mk, ahead of
# this file, so the new steps are added to them here.
signoff: $(addprefix signoff-step-,eco-source eco-model-check eco-model-check-test eco-cases-check eco-cases-check-test eco-synth eco-patch eco-final eco-gds \
  eco-check-ir-sources eco-check-frozen-except eco-check-frozen-except-test eco-signoff eco-check-scan eco-scan-shift eco-check-clock-tree eco-check-straps \
  eco-check-tm2-spacing eco-flat-timing eco-four-state eco-handoff)
