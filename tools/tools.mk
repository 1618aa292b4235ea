# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synth_run,FILE_LIST,SDC,NETLIST,REPORT_DIR,LOG)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1

# PLACE AND ROUTE
PNR := laypnr
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.py
EQUIV_WALL := 1200
# $(call equiv_run,RTL_LIST,NETLIST,WORK_DIR,LOG)
equiv_run = python3 $(EQUIV_SCRIPT) --synth $(SYNTH) --checker $(EQUIV) --threads $(THREADS) --wall $(EQUIV_WALL) \
    --rtl-list $(1) --netlist $(2) --work $(3) > $(4) 2>&1
