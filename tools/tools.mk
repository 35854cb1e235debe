# Tempest-RDO tool commands

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
EQUIV_TOOL := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(ROUTER_TOOL) --version; $(EQUIV_TOOL) --version)

# Synthesis: MODE OUT_DIR TOP SDC SOURCES
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Floorplan and placement: LOG SCRIPT, on THREADS threads
ROUTER = tools/route.sh

# Equivalence: WORK_DIR NETLIST STAGES TOP SOURCES
EQUIV = tools/equiv.sh

# Simulation: rtl|netlist LOG TOP SOURCES [+PLUSARGS], on THREADS threads
SIM = tools/sim.sh
