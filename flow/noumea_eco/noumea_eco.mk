# Release 1.2 functional ECO targets
#
# The frozen release 1.1 sources stay as they are. eco/*.patch is applied to
# a copy in build/eco, which is synthesized on its own, and the difference
# is patched into release 1.1's routed database. The existing timing ECO,
# final and GDS stages then run on the patched database in build/noumea_eco.

ECO_SOURCE ?= build/eco
ECO_BUILD ?= build/noumea_eco
ECO_START := $(NOUMEA_BUILD)/final.odb
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO_OPENROAD = taskset -c $(NOUMEA_CPUS) openroad -no_init -exit
ECO_ENV = NOUMEA_BUILD=$(ECO_BUILD) NOUMEA_BANK_LEF=$(NOUMEA_BANK)/model_bank.lef \
  NOUMEA_BANK_LIB=$(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
ECO_ORFS = $(abspath $(ECO_BUILD))/orfs
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/noumea_eco/config.mk) WORK_HOME=$(ECO_ORFS) \
  NOUMEA_BANK=$(abspath $(NOUMEA_BANK)) NOUMEA_ECO_RTL=$(abspath $(ECO_SOURCE))/rtl NUM_CORES=8
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib

.PHONY: eco-source eco-synth eco-patch eco-final eco-gds eco-signoff eco-cases eco-cases-check eco-model-check

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/eco_1.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Stage inputs by content
ECO_SOURCE_INPUTS = $(ECO_PATCHES) design.json flow/noumea_eco/source.py $(wildcard rtl/*.sv) \
  $(wildcard tb/*.sv tb/*.mk) $(wildcard model/*.py)
ECO_SYNTH_INPUTS = flow/noumea/config.mk flow/noumea_eco/config.mk constraints/noumea.sdc $(wildcard $(ECO_SOURCE)/rtl/*.sv) \
  $(NOUMEA_BANK)/model_bank.lef $(NOUMEA_BANK)/model_bank_slow_1p08V_125C.lib
ECO_PATCH_INPUTS = flow/noumea_eco/changed_registers.py flow/noumea_eco/cone_diff.py flow/noumea_eco/instances.tcl \
  flow/noumea_eco/patch.tcl flow/noumea_eco/patch_route.tcl $(NOUMEA_BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_START)
ECO_CHIP_RTL = $(filter-out %/noumea_pkg.sv %/model_bank.sv %/sram_2048x64.sv,$(sort $(wildcard $(1)/*.sv)))
ECO_FINAL_INPUTS = flow/noumea_eco/repair.tcl flow/noumea_eco/clock_wires.tcl flow/noumea/eco.tcl \
  flow/noumea/extract.tcl flow/noumea/parasitics.tcl flow/noumea/final.tcl constraints/noumea.sdc $(ECO_BUILD)/eco_1.odb
ECO_GDS_INPUTS = flow/noumea/gds.py $(ECO_BUILD)/final.def build/model_bank/final.gds

$(ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $*: inputs changed"; fi

$(ECO_BUILD)/synth.sum: $(ECO_SOURCE)/design.json
$(ECO_BUILD)/patch.sum: $(ECO_BUILD)/synth.v $(NOUMEA_BUILD)/synth.v $(ECO_START)
$(ECO_BUILD)/final.sum: $(ECO_BUILD)/eco_1.odb
$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.odb

# Copy the frozen sources and apply the patches
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sum
	$(PYTHON) flow/noumea_eco/source.py $(ECO_SOURCE) $(ECO_PATCHES)

# Synthesize the patched RTL as the frozen RTL was
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@echo "eco-synth: ORFS synthesis in $(ECO_ORFS)"
	$(ECO_ORFS_MAKE) clean_synth
	set -o pipefail; $(ECO_ORFS_MAKE) $(ECO_ORFS)/results/ihp-sg13g2/noumea/base/1_2_yosys.v \
	  2>&1 | tee $(ECO_BUILD)/synth.log
	cp $(ECO_ORFS)/results/ihp-sg13g2/noumea/base/1_2_yosys.v $@

# Patch the changed logic into release 1.1's routed database
$(ECO_BUILD)/eco_1.odb: $(ECO_BUILD)/patch.sum
	set -o pipefail; ECO_DATABASE=$(ECO_START) ECO_INSTANCES=$(ECO_BUILD)/start_instances.txt \
	  $(ECO_OPENROAD) flow/noumea_eco/instances.tcl 2>&1 | tee $(ECO_BUILD)/instances.log
	set -o pipefail; $(PYTHON) flow/noumea_eco/changed_registers.py \
	  --frozen rtl/noumea_pkg.sv $(call ECO_CHIP_RTL,rtl) \
	  --patched $(ECO_SOURCE)/rtl/noumea_pkg.sv $(call ECO_CHIP_RTL,$(ECO_SOURCE)/rtl) \
	  --liberty $(ECO_LIBERTY) --work $(ECO_BUILD)/equiv --output $(ECO_BUILD)/changed_signals.txt 2>&1 \
	  | tee $(ECO_BUILD)/changed_registers.log
	set -o pipefail; $(PYTHON) flow/noumea_eco/cone_diff.py --frozen $(NOUMEA_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
	  --database $(ECO_BUILD)/start_instances.txt --changed $(ECO_BUILD)/changed_signals.txt \
	  --liberty $(ECO_LIBERTY) --output $(ECO_BUILD)/patch_cones.tcl \
	  2>&1 | tee $(ECO_BUILD)/cone_diff.log
	set -o pipefail; $(ECO_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/patch_cones.tcl \
	  $(ECO_OPENROAD) flow/noumea_eco/patch.tcl 2>&1 | tee $(ECO_BUILD)/patch.log
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) flow/noumea_eco/patch_route.tcl 2>&1 | tee $(ECO_BUILD)/patch_route.log

# Repair timing and hold, then write the final views
# The patch is extracted and repaired in func mode by repair.tcl, which is
# release 1.1's func round without its clock moves, in three rounds: each
# after the first on the one before's extracted routes. Release 1.1's timing ECO
# stage then runs its shift round on the result, and its final stage writes
# the database, DEF, netlist and parasitics.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	set -o pipefail; $(ECO_ENV) EXTRACT_INPUT=eco_1 $(ECO_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(ECO_BUILD)/extract_eco_1.log
	set -o pipefail; $(ECO_ENV) ECO_REPAIR_ROUND=func ECO_REPAIR_INPUT=eco_1 ECO_REPAIR_OUTPUT=eco_1r \
	  $(ECO_OPENROAD) flow/noumea_eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/eco_1r.log
	set -o pipefail; $(ECO_ENV) EXTRACT_INPUT=eco_1r $(ECO_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(ECO_BUILD)/extract_eco_1r.log
	set -o pipefail; $(ECO_ENV) ECO_REPAIR_ROUND=func2 ECO_REPAIR_INPUT=eco_1r ECO_REPAIR_OUTPUT=eco_1s \
	  $(ECO_OPENROAD) flow/noumea_eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/eco_1s.log
	set -o pipefail; $(ECO_ENV) EXTRACT_INPUT=eco_1s $(ECO_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(ECO_BUILD)/extract_eco_1s.log
	set -o pipefail; $(ECO_ENV) ECO_REPAIR_ROUND=func3 ECO_REPAIR_INPUT=eco_1s ECO_REPAIR_OUTPUT=eco_2 \
	  $(ECO_OPENROAD) flow/noumea_eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/eco_2.log
	set -o pipefail; $(ECO_ENV) EXTRACT_INPUT=eco_2 $(ECO_OPENROAD) flow/noumea/extract.tcl 2>&1 \
	  | tee $(ECO_BUILD)/extract_eco_2.log
	set -o pipefail; $(ECO_ENV) ECO_ROUND=3 SIGNOFF_MODE=shift $(ECO_OPENROAD) flow/noumea/eco.tcl 2>&1 \
	  | tee $(ECO_BUILD)/eco.log
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) flow/noumea/final.tcl 2>&1 | tee $(ECO_BUILD)/final.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# Stream, merge, fill and seal the GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	set -o pipefail; NOUMEA_BUILD=$(ECO_BUILD) taskset -c $(NOUMEA_CPUS) $${PYTHON_EXE:-python3} flow/noumea/gds.py 2>&1 \
	  | tee $(ECO_BUILD)/gds.log

# Judge the ECO level
eco-signoff: $(ECO_BUILD)/final.gds
	signoff run signoff/noumea_eco.toml -j 8 --out build/signoff/noumea_eco_full
