# Chip flow targets

NOUMEA_BUILD ?= build/noumea
NOUMEA_BANK ?= build/model_bank/abstract
NOUMEA_CPUS ?= 0-7
NOUMEA_OPENROAD = taskset -c $(NOUMEA_CPUS) openroad -no_init -exit
NOUMEA_ORFS = $(abspath $(NOUMEA_BUILD))/orfs
NOUMEA_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/noumea/config.mk) WORK_HOME=$(NOUMEA_ORFS) \
  NOUMEA_BANK=$(abspath $(NOUMEA_BANK)) NUM_CORES=8
NOUMEA_ENV = NOUMEA_BUILD=$(NOUMEA_BUILD) NOUMEA_NETLIST=$(NOUMEA_BUILD)/synth.v \
  NOUMEA_BANK_LEF=$(NOUMEA_BANK)/model_bank.lef \
  NOUMEA_BANK_LIB=$(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib

$(NOUMEA_BUILD)/%: SHELL := /bin/bash

.PHONY: chip-synth chip-floorplan chip-pdn chip-place chip-scan chip-cts chip-route-global chip-route chip-final chip-eco chip-gds \
  chip-picture bank-picture chip-placed-picture chip-clock-picture chip-check-floorplan chip-check-floorplan-test FORCE

chip-synth: $(NOUMEA_BUILD)/synth.v
chip-floorplan: $(NOUMEA_BUILD)/floorplan.odb
chip-pdn: $(NOUMEA_BUILD)/pdn.odb
chip-place: $(NOUMEA_BUILD)/placed.odb
chip-scan: $(NOUMEA_BUILD)/scan.odb
chip-cts: $(NOUMEA_BUILD)/cts.odb
chip-route-global: $(NOUMEA_BUILD)/route_global.odb
chip-route: $(NOUMEA_BUILD)/route.odb
chip-final: $(NOUMEA_BUILD)/final.odb
chip-eco: $(NOUMEA_BUILD)/eco.odb
chip-gds: $(NOUMEA_BUILD)/final.gds
chip-picture: runs/noumea_layout.png

# Stage inputs by content
# A stage reruns when the checksum list of its inputs changes, not when a
# file is only touched.
NOUMEA_SYNTH_INPUTS = flow/noumea/config.mk constraints/noumea.sdc \
  $(filter-out rtl/model_bank.sv rtl/sram_2048x64.sv,$(sort $(wildcard rtl/*.sv))) \
  $(NOUMEA_BANK)/model_bank.lef $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
NOUMEA_FLOORPLAN_INPUTS = flow/noumea/floorplan.tcl $(NOUMEA_BUILD)/synth.v $(NOUMEA_BANK)/model_bank.lef
NOUMEA_PDN_INPUTS = flow/noumea/pdn.tcl $(NOUMEA_BUILD)/floorplan.odb
NOUMEA_PLACE_INPUTS = flow/noumea/place.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/pdn.odb \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
NOUMEA_SCAN_INPUTS = flow/noumea/scan.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/placed.odb \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
NOUMEA_CTS_INPUTS = flow/noumea/cts.tcl flow/noumea/cts_balance.tcl flow/noumea/clock_structure.tcl flow/noumea/clock_taps.tcl flow/noumea/cts_hold.tcl flow/noumea/repair.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/scan.odb \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib $(NOUMEA_BANK)/model_bank_fast_1p32V_m40C.lib
NOUMEA_ROUTE_GLOBAL_INPUTS = flow/noumea/route_global.tcl flow/noumea/repair.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/cts.odb \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
NOUMEA_ROUTE_INPUTS = flow/noumea/route.tcl flow/noumea/repair.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/route_global.odb \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
NOUMEA_FINAL_INPUTS = flow/noumea/final.tcl flow/noumea/parasitics.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/eco.odb
NOUMEA_ECO_INPUTS = flow/noumea/eco.tcl flow/noumea/clock_structure.tcl flow/noumea/clock_taps.tcl flow/noumea/extract.tcl flow/noumea/parasitics.tcl constraints/noumea.sdc $(NOUMEA_BUILD)/route.odb
NOUMEA_GDS_INPUTS = flow/noumea/gds.py $(NOUMEA_BUILD)/final.def build/model_bank/final.gds

$(NOUMEA_BUILD)/floorplan.sum: $(NOUMEA_BUILD)/synth.v
$(NOUMEA_BUILD)/pdn.sum: $(NOUMEA_BUILD)/floorplan.odb
$(NOUMEA_BUILD)/place.sum: $(NOUMEA_BUILD)/pdn.odb
$(NOUMEA_BUILD)/scan.sum: $(NOUMEA_BUILD)/placed.odb
$(NOUMEA_BUILD)/cts.sum: $(NOUMEA_BUILD)/scan.odb
$(NOUMEA_BUILD)/route_global.sum: $(NOUMEA_BUILD)/cts.odb
$(NOUMEA_BUILD)/route.sum: $(NOUMEA_BUILD)/route_global.odb
$(NOUMEA_BUILD)/final.sum: $(NOUMEA_BUILD)/eco.odb
$(NOUMEA_BUILD)/gds.sum: $(NOUMEA_BUILD)/final.odb
$(NOUMEA_BUILD)/eco.sum: $(NOUMEA_BUILD)/route.odb

$(NOUMEA_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(NOUMEA_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Synthesize with ORFS
$(NOUMEA_BUILD)/synth.v: $(NOUMEA_BUILD)/synth.sum
	@echo "chip-synth: ORFS synthesis in $(NOUMEA_ORFS)"
	$(NOUMEA_ORFS_MAKE) clean_synth
	set -o pipefail; $(NOUMEA_ORFS_MAKE) $(NOUMEA_ORFS)/results/ihp-sg13g2/noumea/base/1_2_yosys.v \
	  2>&1 | tee $(NOUMEA_BUILD)/synth.log
	cp $(NOUMEA_ORFS)/results/ihp-sg13g2/noumea/base/1_2_yosys.v $@

# Run the own stages
$(NOUMEA_BUILD)/floorplan.odb: $(NOUMEA_BUILD)/floorplan.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/floorplan.tcl 2>&1 | tee $(NOUMEA_BUILD)/floorplan.log

$(NOUMEA_BUILD)/pdn.odb: $(NOUMEA_BUILD)/pdn.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/pdn.tcl 2>&1 | tee $(NOUMEA_BUILD)/pdn.log

$(NOUMEA_BUILD)/placed.odb: $(NOUMEA_BUILD)/place.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/place.tcl 2>&1 | tee $(NOUMEA_BUILD)/place.log

$(NOUMEA_BUILD)/scan.odb: $(NOUMEA_BUILD)/scan.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/scan.tcl 2>&1 | tee $(NOUMEA_BUILD)/scan.log

# Build the trees, balance them on global routes, then repair hold one
# corner at a time
# Shift hold at slow takes a 0.4 ns margin, because routing took 0.43 ns
# from the 0.15 ns that the first one-corner repair left on host_data.
$(NOUMEA_BUILD)/cts.odb: $(NOUMEA_BUILD)/cts.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/cts.tcl 2>&1 | tee $(NOUMEA_BUILD)/cts.log
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/cts_balance.tcl 2>&1 | tee $(NOUMEA_BUILD)/cts_balance.log
	set -o pipefail; $(NOUMEA_ENV) HOLD_CORNER=fast SIGNOFF_MODE=func HOLD_MARGIN=0.15 HOLD_INPUT=cts_balanced \
	  HOLD_OUTPUT=cts_fast $(NOUMEA_OPENROAD) flow/noumea/cts_hold.tcl 2>&1 | tee $(NOUMEA_BUILD)/cts_fast.log
	set -o pipefail; $(NOUMEA_ENV) HOLD_CORNER=fast SIGNOFF_MODE=shift HOLD_MARGIN=0.2 HOLD_INPUT=cts_fast \
	  HOLD_OUTPUT=cts_fast_shift $(NOUMEA_OPENROAD) flow/noumea/cts_hold.tcl 2>&1 | tee $(NOUMEA_BUILD)/cts_fast_shift.log
	set -o pipefail; $(NOUMEA_ENV) HOLD_CORNER=slow SIGNOFF_MODE=shift HOLD_MARGIN=0.4 HOLD_INPUT=cts_fast_shift \
	  HOLD_OUTPUT=cts $(NOUMEA_OPENROAD) flow/noumea/cts_hold.tcl 2>&1 | tee $(NOUMEA_BUILD)/cts_shift.log

$(NOUMEA_BUILD)/route_global.odb: $(NOUMEA_BUILD)/route_global.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/route_global.tcl 2>&1 | tee $(NOUMEA_BUILD)/route_global.log
$(NOUMEA_BUILD)/route.odb: $(NOUMEA_BUILD)/route.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/route.tcl 2>&1 | tee $(NOUMEA_BUILD)/route.log

# Write the final database, DEF and netlist
$(NOUMEA_BUILD)/final.odb: $(NOUMEA_BUILD)/final.sum
	set -o pipefail; $(NOUMEA_ENV) $(NOUMEA_OPENROAD) flow/noumea/final.tcl 2>&1 | tee $(NOUMEA_BUILD)/final.log

# Repair timing on the extracted parasitics, in three rounds
# A repair is estimated until it is routed, and on the release run the first
# round's hold buffers left bank 8's bank_write 0.152 ns short at fast once
# routed. The second round works on the first round's extracted routes. The
# third repairs shift-mode hold, which func mode does not time.
$(NOUMEA_BUILD)/eco.odb: $(NOUMEA_BUILD)/eco.sum
	set -o pipefail; $(NOUMEA_ENV) EXTRACT_INPUT=route $(NOUMEA_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/extract_route.log
	set -o pipefail; $(NOUMEA_ENV) ECO_ROUND=1 SIGNOFF_MODE=func $(NOUMEA_OPENROAD) flow/noumea/eco.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/eco_1.log
	set -o pipefail; $(NOUMEA_ENV) EXTRACT_INPUT=eco_1 $(NOUMEA_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/extract_eco_1.log
	set -o pipefail; $(NOUMEA_ENV) ECO_ROUND=2 SIGNOFF_MODE=func $(NOUMEA_OPENROAD) flow/noumea/eco.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/eco_2.log
	set -o pipefail; $(NOUMEA_ENV) EXTRACT_INPUT=eco_2 $(NOUMEA_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/extract_eco_2.log
	set -o pipefail; $(NOUMEA_ENV) ECO_ROUND=3 SIGNOFF_MODE=shift $(NOUMEA_OPENROAD) flow/noumea/eco.tcl 2>&1 \
	  | tee $(NOUMEA_BUILD)/eco.log

# Stream, merge and fill the GDS with KLayout
$(NOUMEA_BUILD)/final.gds: $(NOUMEA_BUILD)/gds.sum
	set -o pipefail; NOUMEA_BUILD=$(NOUMEA_BUILD) taskset -c $(NOUMEA_CPUS) $${PYTHON_EXE:-python3} flow/noumea/gds.py 2>&1 \
	  | tee $(NOUMEA_BUILD)/gds.log

# Draw the routed chip and bank
runs/noumea_layout.png: $(NOUMEA_BUILD)/final.gds flow/noumea/picture.py
	NOUMEA_BUILD=$(NOUMEA_BUILD) $${PYTHON_EXE:-python3} flow/noumea/picture.py

bank-picture: runs/model_bank_layout.png
runs/model_bank_layout.png: build/model_bank/final.gds flow/noumea/picture.py
	NOUMEA_PICTURE_GDS=$< NOUMEA_PICTURE=$@ NOUMEA_PICTURE_WIDTH=600 $${PYTHON_EXE:-python3} flow/noumea/picture.py

# Draw the clock structure over the floorplan
chip-clock-picture: runs/noumea_clock_structure.png
runs/noumea_clock_structure.png: $(NOUMEA_BUILD)/cts.odb flow/noumea/clock_picture.tcl flow/noumea/clock_picture.py
	CLOCK_LAYOUT=$< CLOCK_DUMP=$(NOUMEA_BUILD)/clock_structure.txt $(NOUMEA_OPENROAD) flow/noumea/clock_picture.tcl
	CLOCK_DUMP=$(NOUMEA_BUILD)/clock_structure.txt CLOCK_PICTURE=$@ $${PYTHON_EXE:-python3} flow/noumea/clock_picture.py

# Draw the placed chip with its cells
chip-placed-picture: runs/noumea_placed.png
runs/noumea_placed.png: $(NOUMEA_BUILD)/placed.odb scripts/layout_picture.tcl
	LAYOUT=$< PICTURE=$@ RESOLUTION=5 QT_QPA_PLATFORM=offscreen $(NOUMEA_OPENROAD) scripts/layout_picture.tcl

# Check the placed chip against the floorplan targets
chip-check-floorplan: $(NOUMEA_BUILD)/placed.odb
	CHIP_LAYOUT=$(NOUMEA_BUILD)/placed.odb BANK_LAYOUT=build/model_bank/place.odb \
	  $(NOUMEA_OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a broken floorplan
chip-check-floorplan-test:
	@if CHIP_LAYOUT=tests/cases/check_floorplan_bad.def BANK_LAYOUT=build/model_bank/place.odb \
	  $(NOUMEA_OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	else echo "check_floorplan failed the broken floorplan, as it must"; fi

# Compare the flow's final timing with sign-off's
# Each mode and corner is timed in a session of its own on the flow's final
# database and its own extraction, and the worst 20 endpoints of every path
# group must lie within 0.1 ns of sign-off's slack at the same endpoint.
# The logs are named one by one, because the test below leaves its shifted
# log in the same folder.
CORRELATE_SIGNOFF ?= build/signoff/noumea_full
CORRELATE_BUILD := $(NOUMEA_BUILD)/correlate

.PHONY: chip-correlate
chip-correlate:
	@mkdir -p $(CORRELATE_BUILD)
	@set -o pipefail; for mode in func bist shift; do for role in slow fast; do \
	  echo "chip-correlate: $$mode $$role"; \
	  CORRELATE_LAYOUT=$(NOUMEA_BUILD)/final.odb CORRELATE_SPEF=$(NOUMEA_BUILD)/final_$$role.spef \
	    NOUMEA_BANK=$(NOUMEA_BANK) SIGNOFF_MODE=$$mode SIGNOFF_ROLE=$$role \
	    $(NOUMEA_OPENROAD) scripts/correlate.tcl > $(CORRELATE_BUILD)/$${mode}_$$role.log 2>&1 || exit 1; \
	done; done
	$${PYTHON_EXE:-python3} scripts/correlate.py $(CORRELATE_SIGNOFF) \
	  $(foreach mode,func bist shift,$(CORRELATE_BUILD)/$(mode)_slow.log $(CORRELATE_BUILD)/$(mode)_fast.log)

# Show that the comparison fails on a flow log 0.2 ns off
.PHONY: chip-correlate-test
chip-correlate-test:
	awk '/^ENDPOINT/ { $$3 = sprintf("%.4f", $$3 + 0.2) } { print }' $(CORRELATE_BUILD)/func_slow.log \
	  > $(CORRELATE_BUILD)/shifted_func_slow.log
	@if $${PYTHON_EXE:-python3} scripts/correlate.py $(CORRELATE_SIGNOFF) $(CORRELATE_BUILD)/shifted_func_slow.log; then \
	  echo "correlate passed a flow log 0.2 ns off"; exit 1; \
	else echo "correlate failed the shifted flow log, as it must"; fi
