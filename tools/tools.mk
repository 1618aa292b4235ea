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
