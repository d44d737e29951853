# Commands of the synthesis, layout, simulation and equivalence tools.
# The Makefile and flow/ name only the variables below.

THREADS ?= 4

# Synthesis: tools/synth.tcl reads the SYNTH_* variables of the Makefile
SYNTH_RUN = gatesyn --run-record $(SYNTH_REPORTS)/synth.run.json tools/synth.tcl

# Layout: OpenROAD's command line and Tcl
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Options of the layout tool's own, which the repair stages read
LAYOUT_TOOL_TCL := tools/layout.tcl
export LAYOUT_TOOL_TCL

# The open OpenROAD, for pictures and for checks that must not depend on the layout tool
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)

# Equivalence of a layout netlist with the RTL: tools/equiv.sh FOLDER NETLIST
EQUIV_RUN = tools/equiv.sh

# Simulation; FOUR_STATE_SIM runs a bench in four states: $(FOUR_STATE_SIM) TOP FILES
SIM_RUN = poppy
FOUR_STATE_SIM = poppy sim --timescale 1ps/1ps --top
