# ------------------------------------------------------------------------------
# tools.mk
# Commands for synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

# Synthesis, run as $(SYNTH) $(SYNTH_SCRIPT) TOP NETLIST SDC REPORTS RTL_FILES
SYNTH          ?= gatesyn
SYNTH_SCRIPT   := tools/synth.tcl

# Place and route, which OpenROAD-flow-scripts runs as OPENROAD_EXE
OPENROAD_EXE   ?= $(shell command -v laypnr)

# Simulator and equivalence checker
SIM            ?= poppy
SIM_RUN        := tools/sim_run.sh
EQCHECK        ?= eqcheck

# Equivalence of a placed netlist, run as $(EQUIV) TOP NETLIST WORK RTL_FILES
EQUIV          := tools/equiv.sh

# Routing layers of the changed nets of a metal-only ECO, a hook of the
# layout tool's own
export ECO_LAYERS_TCL := $(abspath tools/eco_layers.tcl)
