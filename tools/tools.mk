# synthesis
SYNTH         ?= gatesyn
SYNTH_VERSION  = $(shell $(SYNTH) --version)
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SUMMARY  = grep -h -e FLOW-040 -e FLOW-042

# place and route, on the OpenROAD flow scripts
PNR           ?= laypnr
PNR_EXE       ?= $(shell command -v $(PNR))

# simulation, Verilator-compatible and four-state
SIM           ?= poppy
SIM_VERILATE  ?= $(SIM) verilate
SIM_FOURSTATE ?= $(SIM) sim

# equivalence of a netlist with the RTL
EQUIV         ?= eqcheck
EQUIV_RUN      = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh
SIM_FOURSTATE_RUN = $(abspath tools/sim_fourstate.sh)
