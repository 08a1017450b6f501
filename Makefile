# Vector switch slice

include tools/tools.mk
include flow/flow.mk

LEVEL ?= sxm_lane_group
NETLIST ?= build/$(LEVEL)/synth/netlist.v
SYNTH_DIR = build/$(LEVEL)/synth

.PHONY: kit synth equiv slvt

# Technology set-up without SLVT
kit:
	tclsh flow/setup_kit.tcl

build/kit/kit.tcl:
	tclsh flow/setup_kit.tcl

# Synthesis of one level, with its Vt mix
synth: build/kit/kit.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	THREADS=$(THREADS) $(SYNTH_RUN) $(LEVEL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/summary.txt
	@grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt
	@tclsh scripts/count_slvt.tcl $(SYNTH_DIR)/netlist.v > $(SYNTH_DIR)/vt_mix.txt 2>&1; status=$$?; cat $(SYNTH_DIR)/vt_mix.txt; exit $$status

# Equivalence of a partition netlist with its RTL
equiv:
	$(EQUIV_RUN) $(LEVEL) $(NETLIST)

# Vt mix of every netlist of the levels
slvt:
	tclsh scripts/count_slvt.tcl $$(find build/sxm_lane_group build/sxm_slice -name '*.v' -not -path '*/stages/*' 2>/dev/null | sort)

# Continuous integration: sign-off of sources and bench, the partition through
# global placement, equivalence, constraints of every level and the Vt count
.PHONY: ci
ci:
	scripts/ci_steps.sh
