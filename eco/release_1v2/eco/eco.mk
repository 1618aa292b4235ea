# RELEASE 1.2: LOCK-LOSS COUNTER AS A FUNCTIONAL ECO ON THE ROUTED LAYOUT OF 1.1
# The patched sources are copied and patched here, synthesized, and taken into 1.1's final layout.
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_TREES := rtl tb model tests
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_START := $(BUILD)/final/ppmrx.def

# PATCHED SOURCES
# The copy is made again whenever a patch or a patched tree changes, never edited in place.
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
.PHONY: eco1-src eco1-synth eco1 eco1-gds
eco1-src: $(ECO_SRC)/.done

$(ECO_DIR)/src.hash: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCHES) $(ECO_TREE_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.done: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	set -e; for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO_DIR)/synth/ppmrx.v

$(ECO_DIR)/rtl.f: $(ECO_SRC)/.done
	@printf '%s\n' $(ECO_RTL_FILES) > $@

$(ECO_DIR)/synth.hash: $(ECO_DIR)/rtl.f FORCE
	$(call input_hash,$@,$(ECO_DIR)/rtl.f $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(THREADS))

$(ECO_DIR)/synth/ppmrx.v: $(ECO_DIR)/synth.hash
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(call synth_run,$(ECO_DIR)/rtl.f,$(SDC),$@,$(ECO_DIR)/reports,$(ECO_DIR)/logs/synth.log)

# The scan chains of 1.1 are written into the new netlist, so that the update keeps them. The new
# flops go into the clk chain of the register file after its read register's bit 0, and the
# correlator's after the flop that delays RX_EN.
ECO_SCAN_INSERTS := 'u_regs.read_register_q[0]$$_DFFE_PN0P_=u_regs\.(lock_losses_q|read_losses_q).*' \
    'u_corr.run_d1$$_DFF_PN0_=u_corr\.lock_lost.*'
$(ECO_DIR)/synth/ppmrx_scan.v: $(ECO_DIR)/synth/ppmrx.v $(BUILD)/final/ppmrx.v scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py --routed $(BUILD)/final/ppmrx.v --synth $< \
	    $(addprefix --insert ,$(ECO_SCAN_INSERTS)) --out $@ --report $(ECO_DIR)/reports/eco1_scan.txt \
	    --lengths $(ECO_DIR)/reports/eco1_chains.txt

# THE ECO ON THE ROUTED LAYOUT
eco1: $(ECO_DIR)/final/ppmrx.def
eco1-gds: $(ECO_DIR)/final/ppmrx.gds

$(ECO_DIR)/eco1.hash: $(ECO_DIR)/synth/ppmrx_scan.v $(ECO_START) FORCE
	$(call input_hash,$@,$(ECO_DIR)/synth/ppmrx_scan.v $(ECO_START) $(SDC) flow/eco1.tcl flow/eco1_clocks.tcl \
	    $(ECO_NETLIST_HOOK) $(FLOW_COMMON),$(THREADS))

$(ECO_DIR)/final/ppmrx.def: $(ECO_DIR)/eco1.hash
	@mkdir -p $(ECO_DIR)/final $(ECO_DIR)/logs
	BUILD_DIR=$(abspath $(ECO_DIR)) ECO_START_DEF=$(abspath $(ECO_START)) \
	ECO_NETLIST=$(abspath $(ECO_DIR)/synth/ppmrx_scan.v) ECO_NETLIST_HOOK=$(abspath $(ECO_NETLIST_HOOK)) \
	    $(call pnr_run,flow/eco1.tcl,$(ECO_DIR)/logs/eco1.log)
	@cat $(ECO_DIR)/reports/eco1_summary.txt

$(ECO_DIR)/final/ppmrx.v: $(ECO_DIR)/final/ppmrx.def

$(ECO_DIR)/gds.hash: $(ECO_DIR)/final/ppmrx.def FORCE
	$(call input_hash,$@,$(ECO_DIR)/final/ppmrx.def scripts/gds_merge.py)

$(ECO_DIR)/final/ppmrx.gds: $(ECO_DIR)/gds.hash
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_DIR)/final/ppmrx.def --out $@ \
	    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_DIR)/logs/gds.log

FORCE:

# FROZEN TABLE OF THE ECO'S SIGN-OFF
# Written from the ECO's cell report; a stale table fails the sign-off's frozen check.
ECO_RUN ?=
.PHONY: eco1-frozen
eco1-frozen: $(ECO_DIR)/final/ppmrx.def
	python3 scripts/eco_frozen.py --cells $(ECO_DIR)/reports/eco1_cells.txt --start $(ECO_START) \
	    $(if $(ECO_RUN),--run "$(ECO_RUN)") --out signoff/ppmrx_eco1.frozen.toml

# OWN CHECKS ON THE ECO'S LAYOUT
# The same checks as for 1.1, on the ECO's reports, netlist and sign-off folder.
ECO_SIGNOFF_DIR := build/signoff/ppmrx_eco1
.PHONY: eco1-check-route eco1-check-clocks eco1-equiv eco1-scan-sim eco1-xprop-sim eco1-current-density \
    eco1-bypass-report eco1-supply-report eco1-checks
eco1-check-route:
	$(call placed_layout,$(ECO_DIR)/eco1.odb)
	python3 scripts/check_route.py --reports $(ECO_DIR)/reports --stage eco1 --pending signoff/pending

# The tables are those of the tree stage, taken on placement estimates from the ECO's layout.
eco1-check-clocks:
	$(call placed_layout,$(ECO_DIR)/eco1.odb)
	python3 scripts/check_clocks.py --reports $(ECO_DIR)/reports/clocks --pending signoff/pending --name eco1-check-clocks

eco1-equiv: $(ECO_DIR)/rtl.f
	$(call placed_layout,$(ECO_DIR)/final/ppmrx.v)
	$(call equiv_run,$(ECO_DIR)/rtl.f,$(ECO_DIR)/final/ppmrx.v,$(abspath $(ECO_DIR))/equiv,$(ECO_DIR)/logs/equiv.log) \
	    || { tail -n 3 $(ECO_DIR)/logs/equiv.log; exit 1; }
	@tail -n 2 $(ECO_DIR)/logs/equiv.log

eco1-scan-sim:
	$(call placed_layout,$(ECO_DIR)/final/ppmrx.v)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DIR)/final/ppmrx.v SCAN_DIR=$(ECO_DIR)/scan_sim \
	    SCAN_LENGTHS=$(ECO_DIR)/reports/eco1_chains.txt

eco1-xprop-sim: $(ECO_SRC)/.done
	$(MAKE) --no-print-directory xprop-sim RTL_FILES="$(ECO_RTL_FILES)" XPROP_DIR=$(ECO_DIR)/xprop_sim

eco1-current-density:
	$(MAKE) --no-print-directory current-density IR_DIR=$(ECO_SIGNOFF_DIR)/ir DENSITY_JOINTS=$(ECO_DIR)/reports/tab_joints.csv

eco1-bypass-report:
	$(MAKE) --no-print-directory bypass-report SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) BYPASS_REPORT_DIR=$(ECO_DIR)/reports

# The supply results in doc/ are those of the layout that is handed off, 1.2's.
eco1-supply-report:
	$(MAKE) --no-print-directory supply-report IR_DIR=$(ECO_SIGNOFF_DIR)/ir

eco1-checks:
	@status=0; \
	for check in eco1-check-clocks eco1-check-route eco1-current-density eco1-supply-report eco1-bypass-report \
	    eco1-equiv eco1-scan-sim eco1-xprop-sim; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
