# RELEASE 2.1: METAL-ONLY ECO ON THE FINAL LAYOUT OF 2.0
# The patched sources are a copy of the tree, and the ECO is made on 2.0's final DEF in its own folder.
METAL_DIR ?= build/metal_eco
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
METAL_TREES := rtl tb model tests
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
METAL_START := $(BUILD)/final/ppmrx.def
METAL_REVISION := 1
METAL_SIGNOFF_CONFIG := signoff/ppmrx_2v1.toml
METAL_SIGNOFF_DIR := build/signoff/ppmrx_2v1

# A check of the Makefile run on the ECO's folder (BUILD=$(METAL_DIR)) reads none of the rules below,
# which would clash with the Makefile's own rules for that folder.
ifneq ($(abspath $(METAL_DIR)),$(abspath $(BUILD)))

# PATCHED SOURCES
# The copy is made again whenever a patch or a patched tree changes, never edited in place. The patched
# generator writes the copy's cases, so the patch carries no generated files.
METAL_TREE_FILES = $(shell find $(METAL_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
.PHONY: metal-eco-src metal-eco-synth metal-eco metal-eco-gds
metal-eco-src: $(METAL_SRC)/.done

$(METAL_DIR)/src.hash: FORCE
	@mkdir -p $(METAL_DIR)
	@{ sha256sum $(METAL_PATCHES) $(METAL_TREE_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/.done: $(METAL_DIR)/src.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(METAL_TREES) $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	set -e; for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	python3 $(METAL_SRC)/model/gen_cases.py > $(METAL_DIR)/gen_cases.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The equivalence checks compare the ECO's netlist with this one; the layout never uses it.
metal-eco-synth: $(METAL_DIR)/synth/ppmrx.v

$(METAL_DIR)/rtl.f: $(METAL_SRC)/.done
	@printf '%s\n' $(METAL_RTL_FILES) > $@

$(METAL_DIR)/synth.hash: $(METAL_DIR)/rtl.f FORCE
	$(call input_hash,$@,$(METAL_DIR)/rtl.f $(METAL_RTL_FILES) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(THREADS))

$(METAL_DIR)/synth/ppmrx.v: $(METAL_DIR)/synth.hash
	@mkdir -p $(METAL_DIR)/synth $(METAL_DIR)/reports $(METAL_DIR)/logs
	$(call synth_run,$(METAL_DIR)/rtl.f,$(SDC),$@,$(METAL_DIR)/reports,$(METAL_DIR)/logs/synth.log)

# THE ECO ON 2.0'S FINAL LAYOUT
# A first session from the final DEF takes the spares and moves the pins. The trim then removes the
# old wires that served leaving pins alone and picks where each joining pin lands, and a scratch
# session routes those branches and the nets without old wires, with every other wire held. The
# splice puts the kept and new wiring into a copy of the DEF, which a last session reads for the
# route checks, the database of the views and the netlist.
metal-eco: $(METAL_DIR)/final/ppmrx.v
metal-eco-gds: $(METAL_DIR)/final/ppmrx.gds

$(METAL_DIR)/route.hash: $(METAL_START) FORCE
	@mkdir -p $(METAL_DIR)
	$(call input_hash,$@,$(METAL_START) flow/metal_eco.tcl flow/metal_eco_route.tcl scripts/eco_trim.py scripts/eco_splice.py $(FLOW_COMMON),$(THREADS))

$(METAL_DIR)/work/scratch.def: $(METAL_DIR)/route.hash
	@mkdir -p $(METAL_DIR)/work $(METAL_DIR)/logs
	BUILD_DIR=$(abspath $(METAL_DIR)) ECO_START_DEF=$(abspath $(METAL_START)) \
	    $(call pnr_run,flow/metal_eco.tcl,$(METAL_DIR)/logs/metal_eco.log)
	@cat $(METAL_DIR)/reports/metal_eco_spares.txt
	python3 scripts/eco_trim.py --start $(METAL_START) --moves $(METAL_DIR)/reports/metal_eco_moves.txt \
	    --pins $(METAL_DIR)/reports/metal_eco_pins.txt --plan $(METAL_DIR)/reports/metal_eco_trim_plan.txt \
	    --kept $(METAL_DIR)/work/kept.txt --report $(METAL_DIR)/reports/metal_eco_trim.txt
	BUILD_DIR=$(abspath $(METAL_DIR)) $(call pnr_run,flow/metal_eco_route.tcl,$(METAL_DIR)/logs/metal_eco_route.log)
	@cat $(METAL_DIR)/reports/metal_eco_route.txt

$(METAL_DIR)/final/ppmrx.def: $(METAL_DIR)/work/scratch.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --start $(METAL_START) --connected $(METAL_DIR)/work/connected.def --scratch $< \
	    --nets $(METAL_DIR)/reports/metal_eco_nets.txt --kept $(METAL_DIR)/work/kept.txt --out $@ \
	    --wires $(METAL_DIR)/reports/metal_eco_wires.txt

$(METAL_DIR)/final.hash: $(METAL_DIR)/final/ppmrx.def FORCE
	$(call input_hash,$@,$(METAL_DIR)/final/ppmrx.def $(SDC) flow/metal_eco_final.tcl $(FLOW_COMMON))

$(METAL_DIR)/final/ppmrx.v: $(METAL_DIR)/final.hash
	BUILD_DIR=$(abspath $(METAL_DIR)) $(call pnr_run,flow/metal_eco_final.tcl,$(METAL_DIR)/logs/metal_eco_final.log)

$(METAL_DIR)/gds.hash: $(METAL_DIR)/final/ppmrx.def FORCE
	$(call input_hash,$@,$(METAL_DIR)/final/ppmrx.def scripts/gds_merge.py)

# Made after the database of the last session, so that the views' copy of it is the newer.
$(METAL_DIR)/final/ppmrx.gds: $(METAL_DIR)/gds.hash $(METAL_DIR)/final/ppmrx.v
	$(PYTHON_EXE) scripts/gds_merge.py --def $(METAL_DIR)/final/ppmrx.def --out $@ \
	    > $(METAL_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(METAL_DIR)/logs/gds.log

# PATHS OF THE CHANGE
# Before the route, on 2.0's database with the connections made and every wire estimated from pin
# places (slow and fast), beside 2.0's paths on its sign-off parasitics; after the sign-off of 2.1, on
# its parasitics at every corner. One corner a session.
METAL_PATHS := $(METAL_DIR)/reports/paths
metal_paths = PATHS_CORNER=$(1) PATHS_DEF=$(abspath $(2)) PATHS_SPEF=$(if $(3),$(abspath $(3))) \
    PATHS_REPORT=$(abspath $(METAL_PATHS))/$(4).txt SDC_FILE=$(abspath constraints/ppmrx_$(if $(5),$(5),func).sdc) env -u PPMRX_SDC_MODE \
    $(call pnr_run,flow/metal_eco_paths.tcl,$(METAL_DIR)/logs/paths_$(4).log)
.PHONY: metal-eco-estimate metal-eco-paths
metal-eco-estimate: $(METAL_DIR)/work/scratch.def
	$(call placed_layout,build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(METAL_PATHS)
	$(call metal_paths,slow,$(METAL_DIR)/work/connected.def,,estimate_slow)
	$(call metal_paths,fast,$(METAL_DIR)/work/connected.def,,estimate_fast)
	$(call metal_paths,slow,$(METAL_START),,base_estimate_slow)
	$(call metal_paths,fast,$(METAL_START),,base_estimate_fast)
	$(call metal_paths,slow,$(METAL_START),build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef,base_slow)
	$(call metal_paths,fast,$(METAL_START),build/signoff/$(DESIGN)/parasitics/fast_1p32V_m40C.spef,base_fast)
	@for name in estimate_slow base_estimate_slow estimate_fast base_estimate_fast base_slow base_fast; do \
	    sed -n '1,19p' $(METAL_PATHS)/$$name.txt; \
	done

metal-eco-paths:
	$(call placed_layout,$(METAL_SIGNOFF_DIR)/layout/final.def)
	@mkdir -p $(METAL_PATHS)
	@set -e; for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    name=$${corner%%:*}; \
	    $(call metal_paths,$$name,$(METAL_SIGNOFF_DIR)/layout/final.def,$(METAL_SIGNOFF_DIR)/parasitics/$${corner#*:}.spef,signoff_$$name); \
	    sed -n '1,19p' $(METAL_PATHS)/signoff_$$name.txt; \
	    $(call metal_paths,$$name,$(METAL_SIGNOFF_DIR)/layout/final.def,$(METAL_SIGNOFF_DIR)/parasitics/$${corner#*:}.spef,signoff_shift_$$name,shift); \
	    sed -n '1,19p' $(METAL_PATHS)/signoff_shift_$$name.txt; \
	done

# OWN CHECKS ON THE ECO'S LAYOUT
.PHONY: metal-eco-check-route metal-eco-spare-report metal-eco-equiv metal-eco-scan-sim metal-eco-xprop-sim \
    metal-eco-outline-check metal-eco-check-clocks metal-eco-current-density metal-eco-bypass-report \
    metal-eco-supply-report metal-eco-checks
metal-eco-check-route:
	$(call placed_layout,$(METAL_DIR)/final/ppmrx.v)
	python3 scripts/check_route.py --reports $(METAL_DIR)/reports --stage metal_eco --pending signoff/pending

# The islands against the plan with the ECO's list of used spares and its metal field, places held to
# 2.0's spare stage.
metal-eco-spare-report:
	$(call placed_layout,$(METAL_DIR)/final/ppmrx.def)
	$(call placed_layout,$(BUILD)/3_spares.def)
	python3 scripts/spare_report.py --def $(METAL_DIR)/final/ppmrx.def --placed $(BUILD)/3_spares.def \
	    --cell-lef $(DENSITY_LEF_DIR)/sg13g2_stdcell.lef --macro-lef $(wordlist 2,3,$(DENSITY_CELL_LEFS)) \
	    --used $(METAL_DIR)/reports/metal_eco_spares.txt --metal-revision $(METAL_REVISION) \
	    > $(METAL_DIR)/reports/spare_report.txt; status=$$?; cat $(METAL_DIR)/reports/spare_report.txt; exit $$status

metal-eco-equiv: $(METAL_SRC)/.done
	$(MAKE) --no-print-directory equiv BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	    EQUIV_NETLIST=$(METAL_DIR)/final/ppmrx.v

# The chains' lengths are those of 2.0, since no flop was added or moved in a chain.
metal-eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_DIR)/final/ppmrx.v SCAN_DIR=$(METAL_DIR)/scan_sim

metal-eco-xprop-sim: $(METAL_SRC)/.done
	$(MAKE) --no-print-directory xprop-sim RTL_FILES="$(METAL_RTL_FILES)" XPROP_DIR=$(METAL_DIR)/xprop_sim

metal-eco-outline-check:
	$(MAKE) --no-print-directory outline-check BUILD=$(METAL_DIR) OUTLINE_LAYOUT=$(METAL_DIR)/final/ppmrx.def

# The tree is 2.0's, so the tree stage's tables are 2.0's; the final-layout tables are taken again on
# 2.1's extraction.
metal-eco-check-clocks:
	$(call placed_layout,$(METAL_DIR)/final/ppmrx.def)
	$(call placed_layout,$(BUILD)/reports/cts_clocks.txt)
	@mkdir -p $(METAL_DIR)/reports/final_clocks
	BUILD_DIR=$(abspath $(METAL_DIR)) $(call pnr_run,flow/final_clocks.tcl,$(METAL_DIR)/logs/final_clocks.log)
	@status=0; \
	python3 scripts/check_clocks.py --reports $(BUILD)/reports --pending signoff/pending || status=1; \
	python3 scripts/check_clocks.py --reports $(METAL_DIR)/reports/final_clocks --pending signoff/pending \
	    --name check-clocks-final || status=1; \
	exit $$status

metal-eco-current-density:
	$(MAKE) --no-print-directory current-density IR_DIR=$(METAL_SIGNOFF_DIR)/ir DENSITY_JOINTS=$(METAL_DIR)/reports/tab_joints.csv

metal-eco-bypass-report:
	$(MAKE) --no-print-directory bypass-report SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) BYPASS_REPORT_DIR=$(METAL_DIR)/reports

# The supply results in doc/ are those of the layout that is handed off, 2.1's.
metal-eco-supply-report:
	$(MAKE) --no-print-directory supply-report IR_DIR=$(METAL_SIGNOFF_DIR)/ir

METAL_CHECKS := metal-eco-check-route metal-eco-spare-report metal-eco-outline-check metal-eco-check-clocks \
    metal-eco-current-density metal-eco-bypass-report metal-eco-paths metal-eco-equiv metal-eco-scan-sim \
    metal-eco-xprop-sim metal-eco-views-check metal-eco-pins-check
metal-eco-checks:
	@status=0; \
	for check in $(METAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS OF 2.1
# Made from the ECO's database in its own folder; the LEF is compared with 2.0's LEF view of this build.
METAL_VIEWS := VIEW_BUILD=$(abspath $(METAL_DIR)) VIEWS=$(METAL_DIR)/views VIEW_LAYOUT=$(abspath $(METAL_DIR))/metal_eco.odb
.PHONY: metal-eco-views metal-eco-views-check metal-eco-pins-check
metal-eco-views:
	$(MAKE) --no-print-directory views $(METAL_VIEWS) BUILD=$(METAL_DIR)

metal-eco-views-check:
	$(MAKE) --no-print-directory views-check $(METAL_VIEWS) BUILD=$(METAL_DIR)

metal-eco-pins-check:
	$(MAKE) --no-print-directory $(BUILD)/views/ppmrx.lef
	$(MAKE) --no-print-directory pins-check $(METAL_VIEWS) BUILD=$(METAL_DIR) REFERENCE_LEF=$(BUILD)/views/ppmrx.lef

# LAYOUT PICTURE OF 2.1
# The islands are framed and the used spares marked.
.PHONY: metal-eco-picture
metal-eco-picture:
	$(MAKE) --no-print-directory picture PICTURE_SOURCE=$(METAL_DIR)/final/ppmrx.def \
	    PICTURE_MARKS=$(METAL_DIR)/reports/metal_eco_spares.txt

# SIGN-OFF OF 2.1
.PHONY: metal-eco-signoff
metal-eco-signoff:
	$(MAKE) --no-print-directory metal-eco metal-eco-gds metal-eco-synth metal-eco-src
	@mkdir -p $(METAL_DIR)/logs
	@status=0; \
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --release > $(METAL_DIR)/logs/signoff.log 2>&1 || status=1; \
	tail -n 1 $(METAL_DIR)/logs/signoff.log; \
	$(MAKE) --no-print-directory metal-eco-checks || status=1; \
	$(MAKE) --no-print-directory metal-eco-supply-report || status=1; \
	$(MAKE) --no-print-directory metal-eco-picture || status=1; \
	exit $$status

endif
