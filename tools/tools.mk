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

# Netlist simulation of the scan chains, from X, with zero delays: a file list follows
SCAN_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top scan_shift_tb -f

# Four-state simulation of the slice testbench from X, run where rtl, models and tb stand:
# further source files and the plusargs of a test follow
FOUR_STATE_SIM = $(SIM) sim --threads 1 --seed 1 -Irtl --top sxm_slice_tb -f tb/sxm_slice_tb.f
