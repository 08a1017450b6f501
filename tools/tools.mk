# Tool commands of the flow

THREADS ?= 4

# Synthesis
SYNTH = gatesyn

# Place and route, with hooks for its own commands
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck
