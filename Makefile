DESIGN := ppmrx
BUILD ?= build/$(DESIGN)
THREADS := 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/ppmrx_func.sdc
# KLayout's Python: the machine names it in PYTHON_EXE, and python3 has the klayout module too.
PYTHON_EXE ?= python3

include tools/tools.mk

export THREADS
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC))
export PPMRX_SDC_MODE := flow

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/reports.tcl flow/parasitics.tcl tools/tools.mk $(CLOCK_ROUTE_HOOK) Makefile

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

# OUTLINE OF RELEASE 1.2
# The die, core and pins that 2.0 keeps, written once from 1.2's final DEF (built at commit 02dcae4)
# and committed as signoff/ppmrx_1v2_outline.def. OUTLINE_SOURCE names that DEF.
OUTLINE_SOURCE ?=
.PHONY: outline-start
outline-start:
	@test -f "$(OUTLINE_SOURCE)" || { echo "OUTLINE_SOURCE must name release 1.2's final DEF"; exit 1; }
	python3 scripts/outline_start.py $(OUTLINE_SOURCE) signoff/ppmrx_1v2_outline.def --release 1.2 \
	    --source build/eco1/final/ppmrx.def

# The final layout's outline, rows, SRAMs and every pin, supply taps included, written the same way as
# 1.2's and compared with it. The sign-off's frozen check holds the signal pins and the outline, but it
# passed a layout without supply pins, so this holds the taps. The die, each row's first and last site
# and every pin must be equal. The SRAMs and the cuts of the rows around them follow the units' areas
# (plan, Outline and pins), so a new base may move them, and they are listed. OUTLINE_LAYOUT names
# another DEF to show the check failing.
OUTLINE_LAYOUT ?= $(BUILD)/final/ppmrx.def
.PHONY: outline-check
outline-check:
	$(call placed_layout,$(OUTLINE_LAYOUT))
	@mkdir -p $(BUILD)/reports
	python3 scripts/outline_start.py $(OUTLINE_LAYOUT) $(BUILD)/reports/outline.def --release 3.0
	python3 scripts/check_outline.py signoff/ppmrx_1v2_outline.def $(BUILD)/reports/outline.def

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(BUILD)/1_floorplan.hash: $(BUILD)/synth/ppmrx.v FORCE
	$(call input_hash,$@,$(BUILD)/synth/ppmrx.v $(SDC) flow/floorplan.tcl flow/outline.tcl signoff/ppmrx_1v2_outline.def $(FLOW_COMMON))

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

# SPARE CELLS
$(BUILD)/3_spares.hash: $(BUILD)/3_pdn.odb FORCE
	$(call input_hash,$@,$(BUILD)/3_pdn.odb flow/spares.tcl $(FLOW_COMMON))

$(BUILD)/3_spares.odb: $(BUILD)/3_spares.hash
	$(call pnr_run,flow/spares.tcl,$(BUILD)/logs/3_spares.log)

# PLACEMENT
$(BUILD)/4_place.hash: $(BUILD)/3_spares.odb FORCE
	$(call input_hash,$@,$(BUILD)/3_spares.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/buffer_trees.tcl $(FLOW_COMMON))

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

# CLOCK TREE, ROUTING AND FINAL LAYOUT
# Each stage starts from the database of the one before it.
.PHONY: cts groute droute clock-eco eco route final gds
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_grt.odb
droute: $(BUILD)/7_route.odb
clock-eco: $(BUILD)/7_clock3.odb
eco: $(BUILD)/8_eco2.odb
route: droute
final: $(BUILD)/final/ppmrx.def $(BUILD)/final/ppmrx.v
gds: $(BUILD)/final/ppmrx.gds

# The tree against the plan's skew, insertion delay and SRAM clock lead, first on the tree stage's
# estimates, then on the final layout's extraction. Both are judged, and a miss in either fails.
.PHONY: check-clocks
check-clocks:
	$(call placed_layout,$(BUILD)/5_cts.odb)
	$(call placed_layout,$(BUILD)/final/ppmrx.def)
	$(MAKE) --no-print-directory final-clocks
	@status=0; \
	python3 scripts/check_clocks.py --reports $(BUILD)/reports --pending signoff/pending || status=1; \
	python3 scripts/check_clocks.py --reports $(BUILD)/reports/final_clocks --pending signoff/pending \
	    --name check-clocks-final || status=1; \
	exit $$status

# The tree stage's clock tables, taken from the final layout's extraction.
.PHONY: final-clocks
final-clocks: $(BUILD)/reports/final_clocks/cts_clocks.txt
$(BUILD)/reports/final_clocks/cts_clocks.txt: $(BUILD)/final/ppmrx.def $(SDC) flow/final_clocks.tcl $(FLOW_COMMON)
	$(call pnr_run,flow/final_clocks.tcl,$(BUILD)/logs/final_clocks.log)

# The spare islands of the final layout against the plan's table and the spare stage's places.
.PHONY: spare-report
spare-report:
	$(call placed_layout,$(BUILD)/final/ppmrx.def)
	@mkdir -p $(BUILD)/reports
	python3 scripts/spare_report.py --def $(BUILD)/final/ppmrx.def --placed $(BUILD)/3_spares.def \
	    --cell-lef $(DENSITY_LEF_DIR)/sg13g2_stdcell.lef --macro-lef $(wordlist 2,3,$(DENSITY_CELL_LEFS)) \
	    > $(BUILD)/reports/spare_report.txt; status=$$?; cat $(BUILD)/reports/spare_report.txt; exit $$status

# The routed layout's own reports: no router violation, no antenna net and no negative slack on
# extracted routes that signoff/pending does not list.
.PHONY: check-route
check-route:
	$(call placed_layout,$(BUILD)/8_eco2.odb)
	python3 scripts/check_route.py --reports $(BUILD)/reports --stage eco --pending signoff/pending

$(BUILD)/5_cts.hash: $(BUILD)/4_place.odb FORCE
	$(call input_hash,$@,$(BUILD)/4_place.odb $(SDC) flow/cts.tcl $(FLOW_COMMON))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.hash
	$(call pnr_run,flow/cts.tcl,$(BUILD)/logs/5_cts.log)

$(BUILD)/5_cts.def: $(BUILD)/5_cts.odb

$(BUILD)/6_grt.hash: $(BUILD)/5_cts.odb FORCE
	$(call input_hash,$@,$(BUILD)/5_cts.odb $(SDC) flow/groute.tcl flow/route_bounds.tcl $(FLOW_COMMON))

$(BUILD)/6_grt.odb: $(BUILD)/6_grt.hash
	$(call pnr_run,flow/groute.tcl,$(BUILD)/logs/6_grt.log)

$(BUILD)/6_grt.def: $(BUILD)/6_grt.odb

$(BUILD)/7_route.hash: $(BUILD)/6_grt.odb FORCE
	$(call input_hash,$@,$(BUILD)/6_grt.odb $(SDC) flow/droute.tcl $(FLOW_COMMON),$(THREADS) $(DROUTE_END_ITER))

$(BUILD)/7_route.odb: $(BUILD)/7_route.hash
	$(call pnr_run,flow/droute.tcl,$(BUILD)/logs/7_route.log)

$(BUILD)/7_route.def: $(BUILD)/7_route.odb

# The routed tree is balanced on its own extraction, three times, because each round's new routes
# move the arrivals again.
CLOCK_ECO_INPUTS := $(SDC) flow/clock_eco.tcl flow/route_bounds.tcl $(FLOW_COMMON)
$(BUILD)/7_clock.hash: $(BUILD)/7_route.odb FORCE
	$(call input_hash,$@,$(BUILD)/7_route.odb $(CLOCK_ECO_INPUTS),$(THREADS))

$(BUILD)/7_clock.odb: $(BUILD)/7_clock.hash
	$(call pnr_run,flow/clock_eco.tcl,$(BUILD)/logs/7_clock.log)

$(BUILD)/7_clock2.hash: $(BUILD)/7_clock.odb FORCE
	$(call input_hash,$@,$(BUILD)/7_clock.odb $(CLOCK_ECO_INPUTS),$(THREADS))

$(BUILD)/7_clock2.odb: $(BUILD)/7_clock2.hash
	CLOCK_ECO_FROM=7_clock CLOCK_ECO_TO=7_clock2 $(call pnr_run,flow/clock_eco.tcl,$(BUILD)/logs/7_clock2.log)

$(BUILD)/7_clock3.hash: $(BUILD)/7_clock2.odb FORCE
	$(call input_hash,$@,$(BUILD)/7_clock2.odb $(CLOCK_ECO_INPUTS),$(THREADS))

$(BUILD)/7_clock3.odb: $(BUILD)/7_clock3.hash
	CLOCK_ECO_FROM=7_clock2 CLOCK_ECO_TO=7_clock3 $(call pnr_run,flow/clock_eco.tcl,$(BUILD)/logs/7_clock3.log)

# The last violations are repaired on the routed layout, with the changed nets routed again.
$(BUILD)/8_eco.hash: $(BUILD)/7_clock3.odb FORCE
	$(call input_hash,$@,$(BUILD)/7_clock3.odb $(SDC) flow/eco.tcl flow/route_bounds.tcl $(FLOW_COMMON),$(THREADS))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.hash
	ECO_FROM=7_clock3 $(call pnr_run,flow/eco.tcl,$(BUILD)/logs/8_eco.log)

$(BUILD)/8_eco.def: $(BUILD)/8_eco.odb

# A second round on the first one's routes: a net that the first round buffered and rerouted can take
# a long way round an SRAM row, which only its extraction shows (trial W7, reg_rdata[5]).
$(BUILD)/8_eco2.hash: $(BUILD)/8_eco.odb FORCE
	$(call input_hash,$@,$(BUILD)/8_eco.odb $(SDC) flow/eco.tcl flow/route_bounds.tcl $(FLOW_COMMON),$(THREADS))

$(BUILD)/8_eco2.odb: $(BUILD)/8_eco2.hash
	ECO_FROM=8_eco ECO_TO=8_eco2 $(call pnr_run,flow/eco.tcl,$(BUILD)/logs/8_eco2.log)

$(BUILD)/final.hash: $(BUILD)/8_eco2.odb FORCE
	$(call input_hash,$@,$(BUILD)/8_eco2.odb flow/final.tcl $(FLOW_COMMON))

$(BUILD)/final/ppmrx.def: $(BUILD)/final.hash
	@mkdir -p $(BUILD)/final
	$(call pnr_run,flow/final.tcl,$(BUILD)/logs/final.log)

$(BUILD)/final/ppmrx.v: $(BUILD)/final/ppmrx.def

# The GDS is merged from the final DEF and the kit's cell and SRAM layouts.
$(BUILD)/gds.hash: $(BUILD)/final/ppmrx.def FORCE
	$(call input_hash,$@,$(BUILD)/final/ppmrx.def scripts/gds_merge.py)

$(BUILD)/final/ppmrx.gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final/ppmrx.def --out $@ \
	    > $(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -n 3 $(BUILD)/logs/gds.log

# FLOW TESTS
.PHONY: test-flow
test-flow: $(BUILD)/4_place.def
	FLOW_BUILD=$(BUILD) python3 -m pytest -q tests/flow

# CHECKS ON THE PLACED LAYOUT
# These read the placed layout as it stands and never rebuild it, so that the RTL they judge is the
# one that 'make place' was given. A missing layout fails.
placed_layout = @test -f $(1) || { echo "$(1) is missing: build it first (make place or make final)"; exit 1; }

# The placed database under the flow's constraints and under each sign-off mode's.
.PHONY: check-constraints
CHECK_MODES := flow:constraints/ppmrx_func.sdc func:constraints/ppmrx_func.sdc shift:constraints/ppmrx_shift.sdc
check-constraints:
	$(call placed_layout,$(BUILD)/4_place.odb)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@set -e; for entry in $(CHECK_MODES); do \
	    mode=$${entry%%:*}; sdc=$${entry#*:}; \
	    echo "check-constraints: $$mode mode, $$sdc"; \
	    report=$(BUILD_DIR)/reports/check_constraints_$$mode.txt; \
	    PPMRX_SDC_MODE=$$mode SDC_FILE=$$PWD/$$sdc CHECK_REPORT=$$report \
	        $(call pnr_run,flow/check_constraints.tcl,$(BUILD)/logs/check_constraints_$$mode.log) \
	        || { cat $$report; exit 1; }; \
	    cat $$report; \
	done

# EQUIVALENCE OF THE ROUTED NETLIST
# The final netlist is compared with the RTL, scan held off. The checker refuses a path through a
# symbolic link, so it is given the real build folder.
EQUIV_NETLIST ?= $(BUILD)/final/ppmrx.v
.PHONY: equiv
equiv: $(BUILD)/rtl.f
	$(call placed_layout,$(EQUIV_NETLIST))
	@mkdir -p $(BUILD)/logs
	$(call equiv_run,$(BUILD)/rtl.f,$(EQUIV_NETLIST),$(BUILD_DIR)/equiv,$(BUILD)/logs/equiv.log) \
	    || { tail -n 3 $(BUILD)/logs/equiv.log; exit 1; }
	@tail -n 2 $(BUILD)/logs/equiv.log

# SCAN SHIFT ON THE NETLIST
# Every chain shifts a walking one and a random pattern, which must come out after exactly the
# length that the netlist's scan flops give the chain. SCAN_MUTANT rewires a copy of the netlist
# (open, short, move or cross) to show the check failing.
SCAN_NETLIST ?= $(BUILD)/final/ppmrx.v
SCAN_MUTANT ?=
SCAN_LENGTHS ?=
SCAN_DIR := $(BUILD)/scan_sim
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
.PHONY: scan-sim
scan-sim:
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_sim.py prepare --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) --bench tests/scan/ppmrx_scan_tb.sv \
	    --models $(SRAM_MODELS) --libraries $(CELL_MODELS) $(if $(SCAN_MUTANT),--mutate $(SCAN_MUTANT)) \
	    $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))
	@$(call sim_gate_run,$(SCAN_DIR)/files.f,$(CELL_MODELS),ppmrx_scan_tb,FUNCTIONAL,$(SCAN_DIR)/sim.log); \
	    python3 scripts/scan_sim.py verdict --work $(SCAN_DIR) --log $(SCAN_DIR)/sim.log --status $$?

# UNKNOWN VALUES AFTER RESET
# The RTL runs from X through the shortest legal resets, idle inputs and a few register accesses,
# and no control output may be unknown at a clock edge. XPROP_MUTANT takes one register's reset
# out of a copy of the RTL (skid_count or reg_ack) to show the check failing.
XPROP_MUTANT ?=
XPROP_DIR := $(BUILD)/xprop_sim
.PHONY: xprop-sim
xprop-sim:
	@mkdir -p $(XPROP_DIR)
	@python3 scripts/xprop_sim.py prepare --work $(XPROP_DIR) --bench tests/xprop/ppmrx_xprop_tb.sv \
	    --models $(SRAM_MODELS) $(CELL_MODELS) --rtl $(RTL_FILES) $(if $(XPROP_MUTANT),--mutate $(XPROP_MUTANT))
	@$(call sim_run,$(XPROP_DIR)/files.f,ppmrx_xprop_tb,FUNCTIONAL,$(XPROP_DIR)/sim.log); \
	    python3 scripts/xprop_sim.py verdict --work $(XPROP_DIR) --log $(XPROP_DIR)/sim.log --status $$?

# SIGN-OFF
# The sign-off reads the constraints in their own modes, so it must not inherit the flow's mode.
SIGNOFF := env -u PPMRX_SDC_MODE signoff
SIGNOFF_CONFIG := signoff/ppmrx.toml

# An early run must end in SIGNOFF PARTIAL, since it leaves the later checks out.
.PHONY: signoff-early
signoff-early:
	$(call placed_layout,$(BUILD)/4_place.def)
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out build/signoff_early > $(BUILD)/logs/signoff_early.log 2>&1 \
	    || { cat $(BUILD)/logs/signoff_early.log; exit 1; }
	@cat $(BUILD)/logs/signoff_early.log
	@grep -q '^SIGNOFF PARTIAL' $(BUILD)/logs/signoff_early.log

# CURRENT DENSITY
# Supply currents of the sign-off's IR-drop run, at 1.25 times, against 70% of the technology LEF's DC limits.
# Widths and cuts come from the layout that the run solved, its layout/final.def beside IR_DIR. Rows from
# inside a cell's pin tab into its rail are judged on the rail, and every such joint is listed in
# DENSITY_JOINTS (doc/power.rst, Metal1 rows beside the south taps).
IR_DIR ?= build/signoff/$(DESIGN)/ir
DENSITY_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
DENSITY_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
DENSITY_CELL_LEFS := $(DENSITY_LEF_DIR)/sg13g2_stdcell.lef $(DENSITY_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(DENSITY_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
DENSITY_JOINTS ?= $(BUILD)/reports/tab_joints.csv
.PHONY: current-density
current-density:
	@mkdir -p $(dir $(DENSITY_JOINTS))
	python3 scripts/current_density.py $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv \
	    --lef $(DENSITY_LEF_DIR)/sg13g2_tech.lef $(addprefix --cell-lef ,$(DENSITY_CELL_LEFS)) \
	    --top 10 --joints $(DENSITY_JOINTS)

# SPACE BESIDE WIDE LINES
# The kit's rule TM2.bR: 5 um beside a TopMetal2 line over 5 um wide along a run of over 50 um. The
# kit's deck, as installed, reports no marker of it on a layout that breaks it, and the sign-off's drc
# passed such a layout, so scripts/check_wide_space.py checks it on the final GDS. WIDE_SPACE_GDS names
# another GDS to show the check failing.
WIDE_SPACE_GDS ?= $(BUILD)/final/ppmrx.gds
.PHONY: wide-space
wide-space:
	$(call placed_layout,$(WIDE_SPACE_GDS))
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/check_wide_space.py --gds $(WIDE_SPACE_GDS) --top $(DESIGN) --report $(BUILD)/reports/wide_space.txt

# RESET BYPASS SLACK
# Each reset port's worst ends in shift mode, where test_mode takes the resets past their
# synchronizers, read from the sign-off's layout and parasitics one corner a session.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
BYPASS_REPORT_DIR := $(BUILD)/reports
.PHONY: bypass-report
bypass-report:
	$(call placed_layout,$(SIGNOFF_DIR)/layout/final.def)
	@mkdir -p $(BYPASS_REPORT_DIR) $(BUILD)/logs
	@set -e; for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    name=$${corner%%:*}; \
	    BYPASS_CORNER=$$name BYPASS_DEF=$(abspath $(SIGNOFF_DIR))/layout/final.def \
	    BYPASS_SPEF=$(abspath $(SIGNOFF_DIR))/parasitics/$${corner#*:}.spef \
	    BYPASS_REPORT=$(abspath $(BYPASS_REPORT_DIR))/bypass_$$name.txt SDC_FILE=$$PWD/constraints/ppmrx_shift.sdc \
	        env -u PPMRX_SDC_MODE $(call pnr_run,flow/bypass_report.tcl,$(BUILD)/logs/bypass_$$name.log); \
	done
	@cat $(BYPASS_REPORT_DIR)/bypass_slow.txt; tail -n +2 $(BYPASS_REPORT_DIR)/bypass_typ.txt; tail -n +2 $(BYPASS_REPORT_DIR)/bypass_fast.txt

# FULL SIGN-OFF
# Rebuilds the base layout of 3.0 from RTL to the GDS, runs the whole sign-off and then our own checks
# on the layout. A trial runs without the release bars, and the release run sets SIGNOFF_BARS to
# --release. It runs outside CI, and every check runs even after one fails, so that one run shows
# them all. The supply results in doc/ are written last.
SIGNOFF_CHECKS := check-clocks check-route outline-check spare-report wide-space current-density bypass-report equiv scan-sim xprop-sim
SIGNOFF_BARS ?=
.PHONY: signoff
signoff:
	$(MAKE) gds
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) > $(BUILD)/logs/signoff.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/logs/signoff.log; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) supply-report || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# LAYOUT PICTURE
OPENROAD := openroad
PICTURE_WIDTH := 800
PICTURE_SOURCE ?= $(BUILD)/final/ppmrx.def
PICTURE_MARKS ?=
.PHONY: picture
picture:
	$(call placed_layout,$(PICTURE_SOURCE))
	@mkdir -p $(BUILD)/logs
	PICTURE_DEF=$(abspath $(PICTURE_SOURCE)) PICTURE_FILE=$(abspath doc/layout.png) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 scripts/mark_islands.py --png doc/layout.png --def $(PICTURE_SOURCE) $(if $(PICTURE_MARKS),--used $(PICTURE_MARKS))

# CONTINUOUS INTEGRATION
# Steps run in this order and stop at the first failure.
.PHONY: ci
ci:
	@echo "ci: sign-off of lock, design, bench, coverage and mutants at $$(date +%T)"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	@echo "ci: layout through detailed routing at $$(date +%T)"
	$(MAKE) final
	@echo "ci: clock, route, outline and spare checks at $$(date +%T)"
	$(MAKE) check-clocks
	$(MAKE) check-route
	$(MAKE) outline-check
	$(MAKE) spare-report
	@echo "ci: GDS and the space beside wide lines at $$(date +%T)"
	$(MAKE) gds
	$(MAKE) wide-space
	@echo "ci: equivalence of the routed netlist, the proved mutants and the power measures at $$(date +%T)"
	$(MAKE) equiv
	$(MAKE) mutant-equiv
	$(MAKE) measure-equiv
	@echo "ci: scan shift and four-state simulations at $$(date +%T)"
	$(MAKE) scan-sim
	$(MAKE) xprop-sim
	@echo "ci: flow tests at $$(date +%T)"
	$(MAKE) test-flow
	@echo "ci: constraint checks at $$(date +%T)"
	$(MAKE) check-constraints
	@echo "ci: early sign-off at $$(date +%T)"
	$(MAKE) signoff-early
	@echo "ci: register-file, template and reset-start unit benches at $$(date +%T)"
	BUILD_DIR=$(BUILD_DIR)/unit bash tests/unit/periphery/run.sh tb_reg_port tb_template_reset tb_reset_start
	@echo "ci: model and script tests at $$(date +%T)"
	python3 -m pytest -q model/tests tests/power
	@echo "ci: done at $$(date +%T)"

# HAND-OFF VIEWS
# The views are written from the final layout, one corner and one mode a session. They name the
# layout by its absolute path, which has no rule while BUILD is relative, so a newer layout
# rebuilds them but a view never starts the flow, and a missing layout stops make.
VIEW_BUILD := $(BUILD_DIR)
VIEWS := $(BUILD)/views
VIEW_LAYOUT := $(VIEW_BUILD)/8_eco2.odb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/views_corners.tcl flow/parasitics.tcl flow/settings.tcl
VIEW_FILES := $(VIEWS)/ppmrx.gds $(VIEWS)/ppmrx.v $(VIEWS)/ppmrx.lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppmrx_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/ppmrx_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppmrx_$(mode)_$(corner).lib))
# The sign-off's reading of the constraints, so not the flow's mode.
# $(call view_session,KIND,CORNER,MODE,SDC,LOG)
view_session = BUILD_DIR=$(VIEW_BUILD) VIEW_DB=$(VIEW_LAYOUT) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=$(4) \
    env -u PPMRX_SDC_MODE \
    $(call pnr_run,flow/views.tcl,$(5))

.PHONY: views views-check
views: $(VIEW_FILES)

# The copies must be newer than the layout, or they would hand off an older one than the rest.
view_current = @test $(1) -nt $(VIEW_LAYOUT) || { echo "$(1) is older than $(VIEW_LAYOUT): run make gds first"; exit 1; }

$(VIEWS)/ppmrx.gds: $(VIEW_BUILD)/final/ppmrx.gds $(VIEW_LAYOUT)
	$(call view_current,$<)
	@mkdir -p $(@D)
	cp $< $@

# The flow's final netlist as it stands, antenna diodes and tie cells in, fill cells out.
$(VIEWS)/ppmrx.v: $(VIEW_BUILD)/final/ppmrx.v $(VIEW_LAYOUT)
	$(call view_current,$<)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ppmrx.lef: $(VIEW_LAYOUT) $(VIEW_SCRIPTS)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call view_session,lef,,,,$(BUILD)/logs/views_lef.log)

$(VIEWS)/ppmrx_%.spef: $(VIEW_LAYOUT) $(VIEW_SCRIPTS)
	@mkdir -p $(@D) $(BUILD)/logs
	$(call view_session,spef,$*,,,$(BUILD)/logs/views_spef_$*.log)

# The timing models would count the clock port's driving cell into every arc, so they are written
# from a copy of each SDC without set_driving_cell.
$(VIEWS)/work/ppmrx_%_model.sdc: constraints/ppmrx_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/ppmrx_func_%.lib: $(VIEWS)/ppmrx_%.spef $(VIEWS)/work/ppmrx_func_model.sdc $(VIEW_LAYOUT) $(VIEW_SCRIPTS)
	$(call view_session,liberty,$*,func,$(VIEW_BUILD)/views/work/ppmrx_func_model.sdc,$(BUILD)/logs/views_func_$*.log)

$(VIEWS)/ppmrx_shift_%.lib: $(VIEWS)/ppmrx_%.spef $(VIEWS)/work/ppmrx_shift_model.sdc $(VIEW_LAYOUT) $(VIEW_SCRIPTS)
	$(call view_session,liberty,$*,shift,$(VIEW_BUILD)/views/work/ppmrx_shift_model.sdc,$(BUILD)/logs/views_shift_$*.log)

$(VIEWS)/ppmrx_%.sdc: constraints/ppmrx_%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppmrx_$(corner).spef) \
    $(VIEW_LAYOUT) $(VIEW_SCRIPTS)
	$(call view_session,sdc,,$*,$(abspath $<),$(BUILD)/logs/views_sdc_$*.log)

# The LEF view against release 1.2's hand-off LEF, which is built at commit 02dcae4 and is named by
# REFERENCE_LEF. This comparison does not rest on the generated outline that the floorplan reads.
REFERENCE_LEF ?=
.PHONY: pins-check
pins-check: $(VIEWS)/ppmrx.lef
	@test -f "$(REFERENCE_LEF)" || { echo "REFERENCE_LEF must name release 1.2's LEF view"; exit 1; }
	python3 scripts/check_pins.py $(REFERENCE_LEF) $(VIEWS)/ppmrx.lef

# READ-BACK OF THE VIEWS
# Each view is read once as an integrator reads it, and the verdict compares the results. The port
# timing of the models must stay within VIEWS_TOLERANCE of the flat netlist with its SPEF. 20 ps is
# under half the hold uncertainty, so a model error within it stays inside the margin that the
# top keeps for hold. VIEWS_MUTANT puts one bad view in (lef-pin, lef-size, sdc-period, spef-net,
# swap or scale) to show the check failing.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_TOLERANCE := 0.020
VIEWS_MUTANT ?=
# $(call check_session,KIND,LOG) with the session's other variables set before it
check_session = BUILD_DIR=$(VIEW_BUILD) VIEW_DB=$(VIEW_LAYOUT) CHECK_KIND=$(1) env -u PPMRX_SDC_MODE \
    $(call pnr_run,flow/views_check.tcl,$(2))

views-check: views
	@mkdir -p $(VIEWS_CHECK) $(BUILD)/logs
	@rm -f $(VIEWS_CHECK)/*.txt
	python3 scripts/check_views.py wrapper --netlist $(VIEWS)/ppmrx.v --out $(VIEWS_CHECK)/ppmrx_top.v
	python3 scripts/check_views.py mutant --views $(VIEWS) --check $(VIEWS_CHECK) --kind "$(VIEWS_MUTANT)"
	@set -e; check=$(VIEW_BUILD)/views/check; \
	lef=$$check/mutant_ppmrx.lef; test -f $$lef || lef=$(VIEW_BUILD)/views/ppmrx.lef; \
	for kind in lef place; do \
	    echo "views-check: $$kind with $$lef"; \
	    CHECK_RESULT=$$check/$$kind.txt CHECK_LEF=$$lef CHECK_WRAPPER=$$check/ppmrx_top.v \
	        $(call check_session,$$kind,$(BUILD)/logs/views_check_$$kind.log); \
	done; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        lib=$$check/mutant_$${mode}_$$corner.lib; test -f $$lib || lib=$(VIEW_BUILD)/views/ppmrx_$${mode}_$$corner.lib; \
	        spef=$$check/mutant_$$corner.spef; test -f $$spef || spef=$(VIEW_BUILD)/views/ppmrx_$$corner.spef; \
	        for kind in model flat; do \
	            echo "views-check: $$kind timing, $$mode mode, $$corner"; \
	            CHECK_RESULT=$$check/$${kind}_$${mode}_$$corner.txt CHECK_MODE=$$mode VIEW_CORNER=$$corner \
	            CHECK_LIBERTY=$$lib CHECK_SPEF=$$spef CHECK_WRAPPER=$$check/ppmrx_top.v \
	            CHECK_SDC=$(VIEW_BUILD)/views/work/ppmrx_$${mode}_model.sdc \
	                $(call check_session,$$kind,$(BUILD)/logs/views_check_$${kind}_$${mode}_$$corner.log); \
	        done; \
	    done; \
	    for source in committed written; do \
	        sdc=$$check/mutant_ppmrx_$$mode.sdc; test -f $$sdc || sdc=$(VIEW_BUILD)/views/ppmrx_$$mode.sdc; \
	        test $$source = written || sdc=$$PWD/constraints/ppmrx_$$mode.sdc; \
	        echo "views-check: $$source SDC, $$mode mode"; \
	        CHECK_RESULT=$$check/sdc_$${source}_$$mode.txt CHECK_SDC=$$sdc \
	            $(call check_session,sdc,$(BUILD)/logs/views_check_sdc_$${source}_$$mode.log); \
	    done; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py gds --gds $(VIEWS)/ppmrx.gds --lef $$lef --out $(VIEWS_CHECK)/gds.txt
	@python3 scripts/check_views.py verdict --check $(VIEWS_CHECK) --modes $(VIEW_MODES) --tolerance $(VIEWS_TOLERANCE) \
	    > $(VIEWS_CHECK)/verdict.txt; status=$$?; cat $(VIEWS_CHECK)/verdict.txt; exit $$status

# ACTIVITY OF THE PEAK WORKLOAD
# The workload runs twice on the RTL. The first run gives the power window, and the second dumps the
# receiver over that window, where the toggles and the SRAM accesses are counted. ACTIVITY_WINDOW
# (from and to, in ns) takes the place of the run's window.
# The dump leaves unpacked arrays out unless the simulator is told, with SIM_DUMP_ARRAYS.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_RUN := test=workload period_ns=6.666
ACTIVITY_SOURCES := $(RTL_FILES) tb/ppm_tb_pkg.sv tb/ppm_tb_sink.sv tb/ppm_tb_frame_bus.sv tb/ppmrx_tb.sv \
    tests/power/ppm_activity_top.sv
ACTIVITY_WINDOW ?=
.PHONY: activity
activity:
	@python3 scripts/activity.py prepare --work $(ACTIVITY_DIR) --models $(SRAM_MODELS) $(CELL_MODELS) \
	    --sources $(ACTIVITY_SOURCES) --run $(ACTIVITY_RUN)
	@$(call sim_run,$(ACTIVITY_DIR)/run.f,ppm_activity_top,FUNCTIONAL,$(ACTIVITY_DIR)/run.log); \
	    python3 scripts/activity.py window --work $(ACTIVITY_DIR) --log $(ACTIVITY_DIR)/run.log --status $$? \
	    $(if $(ACTIVITY_WINDOW),--window $(ACTIVITY_WINDOW)) --dump-words $(SIM_DUMP_ARRAYS)
	@$(call sim_run,$(ACTIVITY_DIR)/dump.f,ppm_activity_top,FUNCTIONAL,$(ACTIVITY_DIR)/dump.log); \
	    python3 scripts/activity.py count --work $(ACTIVITY_DIR) --log $(ACTIVITY_DIR)/dump.log --status $$? \
	    --run $(ACTIVITY_RUN)

# Peak power taken apart by unit, class, flop, SRAM and clock tree, from the sign-off's power run and
# the RTL dump of the workload window (doc/power.rst, Peak power by cause).
POWER_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_RUN ?=
.PHONY: power-breakdown
power-breakdown: activity
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) --out $(BUILD)/power_breakdown \
	    --dump $(ACTIVITY_DIR)/activity.vcd --openroad $(OPENROAD) --threads 4 $(if $(POWER_RUN),--run $(POWER_RUN))

# Supply results at 1.25 times the peak, written into doc/ from the sign-off run in IR_DIR.
# SUPPLY_RUN names that run in the text and the picture.
SUPPLY_RUN ?=
.PHONY: supply-report
supply-report:
	$(PYTHON_EXE) scripts/supply_report.py --ir-dir $(IR_DIR) --lef $(DENSITY_LEF_DIR)/sg13g2_tech.lef \
	    $(addprefix --cell-lef ,$(DENSITY_CELL_LEFS)) $(if $(SUPPLY_RUN),--run $(SUPPLY_RUN)) \
	    --out doc/supply_results.rst --picture doc/ir_map.png
