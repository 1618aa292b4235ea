# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth_run,FILE_LIST,SDC,NETLIST,REPORT_DIR,LOG)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1

# PLACE AND ROUTE
PNR := laypnr
# The tree builder's skew bound, an option of this tool only; without it the registers' spread was
# 196 ps in place of 139 ps and the tree took 6,094 cells in place of 4,431.
export CTS_OPTIONS := -max_skew 0.15
# The routing stage's hook that gives the clock trunks of flow/groute.tcl their length bounds, with
# this tool's own command for them.
export CLOCK_ROUTE_HOOK := $(abspath tools/clock_routes.tcl)
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# SIMULATION
# Runs are four-state. Model files without a time unit take 1ns/1ps.
SIM_THREADS := 4
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS)
# The dump takes unpacked arrays only when asked.
SIM_DUMP_ARRAYS := +vcd_arrays
# $(call sim_run,FILE_LIST,TOP,DEFINES,LOG)
sim_run = $(SIM) sim -f $(1) --top $(2) $(addprefix -D,$(3)) $(SIM_OPTIONS) > $(4) 2>&1
# A netlist runs with the cells' timing off, and the cell files are read as libraries.
# $(call sim_gate_run,FILE_LIST,CELL_LIBRARIES,TOP,DEFINES,LOG)
sim_gate_run = $(SIM) sim -f $(1) $(addprefix -v ,$(2)) --top $(3) $(addprefix -D,$(4)) $(SIM_OPTIONS) -nospecify > $(5) 2>&1

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.py
EQUIV_WALL := 1200
# $(call equiv_run,RTL_LIST,NETLIST,WORK_DIR,LOG)
equiv_run = python3 $(EQUIV_SCRIPT) --synth $(SYNTH) --checker $(EQUIV) --threads $(THREADS) --wall $(EQUIV_WALL) \
    --rtl-list $(1) --netlist $(2) --work $(3) > $(4) 2>&1

# MUTANT EQUIVALENCE
# Each patch of MUTANT_DIR is applied to a copy of the RTL and its unit is proved against the
# released RTL from reset. The target fails unless every mutant that the table lists as proved
# proves again. MUTANTS names others to run (their result is printed and does not fail the target).
MUTANT_SCRIPT := tools/mutant_equiv.py
MUTANT_THREADS := 4
MUTANT_WALL := 300
MUTANT_WORK ?= build/mutant_equiv
MUTANT_DIR ?= tests/mutants
MUTANTS ?=
.PHONY: mutant-equiv
mutant-equiv:
	@mkdir -p $(MUTANT_WORK)
	python3 $(MUTANT_SCRIPT) --synth $(SYNTH) --checker $(EQUIV) --threads $(MUTANT_THREADS) \
	    --wall $(MUTANT_WALL) --work $(MUTANT_WORK) --mutants $(MUTANT_DIR) \
	    $(if $(MUTANTS),--only $(MUTANTS),--proved) \
	    > $(MUTANT_WORK)/mutant_equiv.log 2>&1; status=$$?; cat $(MUTANT_WORK)/mutant_equiv.log; exit $$status
# MEASURE EQUIVALENCE
# Each power measure of tests/measures is a patch on the RTL, proved equal to the RTL from reset with
# the scan test held off. The table also lists a patch that must fail, to show that the proof sees a
# beat one cycle late (make measure-equiv MEASURES=90).
MEASURE_WORK ?= build/measure_equiv
MEASURE_DIR ?= tests/measures
MEASURES ?=
.PHONY: measure-equiv
measure-equiv:
	@mkdir -p $(MEASURE_WORK)
	python3 $(MUTANT_SCRIPT) --synth $(SYNTH) --checker $(EQUIV) --threads $(MUTANT_THREADS) \
	    --wall $(MEASURE_WALL) --work $(MEASURE_WORK) --mutants $(MEASURE_DIR) --hold test_mode \
	    $(if $(MEASURES),--only $(MEASURES),--proved) \
	    > $(MEASURE_WORK)/measure_equiv.log 2>&1; status=$$?; cat $(MEASURE_WORK)/measure_equiv.log; exit $$status
MEASURE_WALL := 1500
# The rules above must not become the Makefile's default goal.
.DEFAULT_GOAL :=
