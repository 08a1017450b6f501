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

# Synthesis script of one level, run from the project's root
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Equivalence job of one level: reference, netlist copy and job file in the real build folder
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/eqcheck_job

# Check that every tool of the flow is installed, and print its version
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
	@signoff --version | head -1
