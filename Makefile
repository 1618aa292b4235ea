DESIGN := ppmrx
BUILD ?= build/$(DESIGN)
THREADS := 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/ppmrx_func.sdc

include tools/tools.mk

export THREADS
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC))
export PPMRX_SDC_MODE := flow

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk Makefile

.PHONY: all synth floorplan place clean-place FORCE
.DELETE_ON_ERROR:
all: place
synth: $(BUILD)/synth/ppmrx.v
floorplan: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/check_floorplan.ok

# A stage reruns when the hash of its inputs changes, not their dates.
# $(call input_hash,STAMP,FILES,WORDS)
define input_hash
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
$(BUILD)/rtl.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.hash: $(BUILD)/rtl.f FORCE
	$(call input_hash,$@,$(BUILD)/rtl.f $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(THREADS))

$(BUILD)/synth/ppmrx.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/synth
	$(call synth_run,$(BUILD)/rtl.f,$(SDC),$@,$(BUILD)/reports,$(BUILD)/logs/synth.log)

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD)/1_floorplan.hash: $(BUILD)/synth/ppmrx.v FORCE
	$(call input_hash,$@,$(BUILD)/synth/ppmrx.v $(SDC) flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.hash
	$(call pnr_run,flow/floorplan.tcl,$(BUILD)/logs/1_floorplan.log)

$(BUILD)/2_scan.hash: $(BUILD)/1_floorplan.odb FORCE
	$(call input_hash,$@,$(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.hash
	$(call pnr_run,flow/scan_swap.tcl,$(BUILD)/logs/2_scan.log)

$(BUILD)/3_pdn.hash: $(BUILD)/2_scan.odb FORCE
	$(call input_hash,$@,$(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call pnr_run,flow/pdn.tcl,$(BUILD)/logs/3_pdn.log)

# PLACEMENT
$(BUILD)/4_place.hash: $(BUILD)/3_pdn.odb FORCE
	$(call input_hash,$@,$(BUILD)/3_pdn.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/buffer_trees.tcl $(FLOW_COMMON))

$(BUILD)/4_place.odb: $(BUILD)/4_place.hash
	$(call pnr_run,flow/place.tcl,$(BUILD)/logs/4_place.log)

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

# The stamp is written only when every floorplan and scan check passes, so a failure repeats.
$(BUILD)/check_floorplan.ok: $(BUILD)/4_place.odb scripts/check_floorplan.py flow/settings.tcl
	rm -f $@
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --floorplan $(BUILD)/2_scan.def \
	    --settings flow/settings.tcl > $(BUILD)/reports/check_floorplan.txt || { cat $(BUILD)/reports/check_floorplan.txt; exit 1; }
	touch $@

clean-place:
	rm -f $(BUILD)/4_place.* $(BUILD)/check_floorplan.ok

# FLOW TESTS
.PHONY: test-flow
test-flow: $(BUILD)/4_place.def
	FLOW_BUILD=$(BUILD) python3 -m pytest -q tests/flow
