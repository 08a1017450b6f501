# Vector switch slice

include tools/tools.mk
include flow/flow.mk

LEVEL ?= sxm_lane_group
NETLIST ?= $(BUILD)/$(LEVEL)$(G)/synth/netlist.v
SYNTH_DIR = $(BUILD)/$(LEVEL)$(G)/synth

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
	THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_$(LEVEL)) PARTITION_SLOW_VIEW=$(PARTITION_VIEWS)/$(PARTITION)_slow.lib \
	  $(SYNTH_RUN) $(LEVEL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/summary.txt
	@grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt
	@tclsh scripts/count_slvt.tcl $(SYNTH_DIR)/netlist.v > $(SYNTH_DIR)/vt_mix.txt 2>&1; status=$$?; cat $(SYNTH_DIR)/vt_mix.txt; exit $$status

# Equivalence of a partition netlist with its RTL
equiv:
	$(EQUIV_RUN) $(LEVEL) $(NETLIST)

# Vt mix of every netlist of the levels
slvt:
	tclsh scripts/count_slvt.tcl $$(find $(BUILD)/$(PARTITION)$(G) $(BUILD)/$(TOP)$(G) -name '*.v' -not -path '*/stages/*' 2>/dev/null | sort)

# Continuous integration: sign-off of sources and bench, the partition through
# global placement, equivalence, constraints of every level and the Vt count
.PHONY: ci
ci:
	scripts/ci_steps.sh

# Own checks of routed netlists and the RTL
# Their outputs go to OWN_DIR. Each prints its progress and ends non-zero on a failure
# or on anything that it could not run.

OWN_DIR ?= $(BUILD)/own$(G)
FINAL_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)$(G)/final/final.v
FINAL_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)$(G)/final/final.v
SCAN_NETLISTS_$(PARTITION) = $(FINAL_NETLIST_$(PARTITION))
SCAN_NETLISTS_$(TOP) = $(FINAL_NETLIST_$(PARTITION)) $(FINAL_NETLIST_$(TOP))
CELL_MODELS = $(OWN_DIR)/cells/asap7_cells.v
MACRO_MODELS = models/fakeregfile_64x64.sv models/fakeram7_64x256.sv
SCAN_DIR ?= $(OWN_DIR)/scan
SCAN_PATTERN_BITS ?= 256
SCAN_TIMEOUT ?= 3600

.PHONY: cell-models scan-shift scan-shift-bad

# Cell models from the slow-corner Liberty
$(CELL_MODELS): scripts/scan_cell_models.tcl build/kit/kit.tcl
	mkdir -p $(@D)
	TMPDIR=/tmp KIT_LIB_DIR=$(KIT)/lib CELL_MODELS=$@ yosys -q -c scripts/scan_cell_models.tcl
cell-models: $(CELL_MODELS)

# Shift a pattern through every chain of a level's routed netlist
scan-shift: $(CELL_MODELS)
	@echo "scan-shift: $(LEVEL) from $(SCAN_NETLISTS_$(LEVEL))"
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) NETLISTS="$(SCAN_NETLISTS_$(LEVEL))" OUT_DIR=$(SCAN_DIR)/$(LEVEL) \
	  CELL_MODELS="$(CELL_MODELS) tests/scan/icg_cells.v" MODEL_FILES="$(MACRO_MODELS)" \
	  BENCH=tests/scan/scan_shift_tb.sv PATTERN_BITS=$(SCAN_PATTERN_BITS) \
	  SCAN_SIM="$(SCAN_SIM)" SIM_TIMEOUT=$(SCAN_TIMEOUT) \
	  $(PNR) scripts/scan_shift.tcl > $(SCAN_DIR)/$(LEVEL).log 2>&1; status=$$?; \
	grep -E '^scan_shift|^SCAN' $(SCAN_DIR)/$(LEVEL).log; \
	echo "scan-shift: $(LEVEL) run time $$(( $$(date +%s) - start )) s"; \
	grep -q '^scan_shift: $(LEVEL) passed' $(SCAN_DIR)/$(LEVEL).log && exit $$status; \
	tail -5 $(SCAN_DIR)/$(LEVEL).log; exit 1

# Show that the check fails on a cut chain and on a flop that does not shift
SCAN_BAD_DIR = $(OWN_DIR)/scan_bad
scan-shift-bad: $(CELL_MODELS)
	@for mode in cut stuck; do \
	  mkdir -p $(SCAN_BAD_DIR)/$$mode; \
	  tclsh tests/cases/scan_cut_chain.tcl $$mode $(FINAL_NETLIST_$(PARTITION)) $(SCAN_BAD_DIR)/$$mode/final.v || exit 1; \
	  if $(MAKE) --no-print-directory scan-shift LEVEL=$(PARTITION) SCAN_DIR=$(SCAN_BAD_DIR)/$$mode \
	       FINAL_NETLIST_$(PARTITION)=$(SCAN_BAD_DIR)/$$mode/final.v > $(SCAN_BAD_DIR)/$$mode.log 2>&1; then \
	    echo "scan-shift-bad: the check passed the $$mode netlist"; exit 1; \
	  fi; \
	  grep -E 'FAIL' $(SCAN_BAD_DIR)/$$mode.log | awk '!seen[$$0]++'; \
	done
	@grep -q '^scan_shift: FAIL: chain [0-9]* breaks after' $(SCAN_BAD_DIR)/cut.log && \
	  grep -q '^scan_shift: FAIL: [0-9]* scan flops lie on no chain' $(SCAN_BAD_DIR)/cut.log && \
	  grep -q '^SCAN FAIL: 1 of 8 chains' $(SCAN_BAD_DIR)/stuck.log && \
	  echo "scan-shift fails on the cut chain and on the stuck flop, as it must"

# Four-state simulation of the RTL: no control output unknown after reset
# The bench runs clk at 1.176 ns unless a grade gives its own period.
FOUR_STATE_DIR = $(OWN_DIR)/four_state
FOUR_STATE_PLUSARGS_1ghz = +period_ns=1.000
.PHONY: four-state four-state-bad
four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_PLUSARGS="$(FOUR_STATE_PLUSARGS_$(GRADE))" \
	  scripts/four_state.sh $(FOUR_STATE_DIR)/rtl $(FOUR_STATE_PATCH)

# Show that it fails on RTL with a reset removed
four-state-bad:
	@mkdir -p $(FOUR_STATE_DIR)
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_TESTS=smoke \
	  scripts/four_state.sh $(FOUR_STATE_DIR)/bad tests/cases/four_state_transposer_reset.patch \
	  > $(FOUR_STATE_DIR)/bad.log 2>&1; status=$$?; cat $(FOUR_STATE_DIR)/bad.log; \
	test $$status -ne 0 && \
	  grep -q '^four_state: FAIL at time [0-9]*: {stream_out_valid, scan_out} is x' $(FOUR_STATE_DIR)/bad.log && \
	  echo "four-state fails on the RTL without the transposer's read-out reset, as it must"

# Slice testbench at both table depths and at clk periods of both grades and beyond
# No step may depend on the ratio of the two clocks, so every run must pass at each period.
BENCH_PERIODS ?= 1.176 1.000 0.800
BENCH_JOBS ?= 4
.PHONY: bench-periods bench-cases bench-cases-stream
bench-periods:
	tests/bench_periods.sh -j $(BENCH_JOBS) -o $(BUILD)/bench/periods $(BENCH_PERIODS)
	tests/bench_periods.sh -d 128 -j $(BENCH_JOBS) -o $(BUILD)/bench/periods $(BENCH_PERIODS)

# Bad RTL and bad benches that the slice testbench must catch
bench-cases:
	tests/cases/run_bench_cases.sh

# The bench whose stream of bad indexes is a fixed 2,000 cycles again fails at 1.000 ns
bench-cases-stream:
	tests/cases/run_bench_cases.sh tests/cases/bench_fixed_error_stream.patch

# Bad register-file logic that the ECO's bench must catch, each on top of the ECO's patches
.PHONY: eco-bench-cases
eco-bench-cases:
	BASE_PATCH="$(ECO_PATCHES)" CASES_DIR=$(BUILD)/eco/cases tests/cases/run_bench_cases.sh tests/cases/eco_*.patch

# Sources of the ECO'd slice: rtl, models and tb with the ECO's patches applied in order,
# for the bench and the ECO's sign-off configurations
ECO_PATCHES = eco/error_info.patch eco/short_reset.patch
ECO_SRC = $(BUILD)/eco/src
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl models tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Synthesis of the patched copy for the grade, into build/sxm_slice_eco or build/sxm_slice_1ghz_eco
# The synthesis script reads rtl/ where it runs, so it runs in the copy, beside links to the
# constraints, the tools' folder and the kit. The partition keeps its released slow view.
ECO_DIR = $(BUILD)/$(TOP)$(G)_eco
.PHONY: eco-synth
eco-synth: eco-src build/kit/kit.tcl
	ln -sfn $(CURDIR)/constraints $(ECO_SRC)/constraints
	ln -sfn $(CURDIR)/tools $(ECO_SRC)/tools
	mkdir -p $(ECO_SRC)/build
	ln -sfn $(abspath $(KIT)) $(ECO_SRC)/build/kit
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	@cd $(ECO_SRC) && start=$$(date +%s); \
	THREADS=$(THREADS) SYNTH_DIR=$(abspath $(ECO_DIR))/synth SYNTH_SDC=$(SDC_$(TOP)) \
	  PARTITION_SLOW_VIEW=$(abspath $(PARTITION_VIEWS))/$(PARTITION)_slow.lib \
	  $(SYNTH_RUN) $(TOP) > $(abspath $(ECO_DIR))/synth/synth.log 2>&1 || { tail -30 $(abspath $(ECO_DIR))/synth/synth.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(abspath $(ECO_DIR))/synth/summary.txt
	@cat $(ECO_DIR)/synth/summary.txt
	@tclsh scripts/count_slvt.tcl $(ECO_DIR)/synth/netlist.v > $(ECO_DIR)/synth/vt_mix.txt 2>&1; status=$$?; cat $(ECO_DIR)/synth/vt_mix.txt; exit $$status

# Layout of the ECO on the routed slice of the grade, one database a step
# Each step reads the database of the step before, so make redoes only the steps
# after the one whose inputs changed. The base's layout is named by its full path,
# which no rule builds, so that no ECO target can start the base's flow again.
ECO_BASE = $(abspath $(BUILD)/$(TOP)$(G)/final)
ECO_SCRIPTS = scripts/eco/eco_setup.tcl $(STAGE_SCRIPTS)
ECO_RUN = LEVEL=$(TOP) SDC_FILE=$(SDC_$(TOP))
ECO_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEF)

# Setup slack that the repairs of the new logic aim for, in ps
# The repair on placement estimates aims well past the released slice's worst setup
# slack at SS (55.7 ps at 1 GHz), since the routed wires take much of it. The routed
# repair mends misses alone: a margin there made the repair try moves, take them back
# and still leave the nets that it had touched without wires.
ECO_SETUP_MARGIN = 0
ECO_PLACED_SETUP_MARGIN = 110

# Run one ECO step: script, input database, output folder, log name, extra settings
define eco_step
	mkdir -p $(3)
	@start=$$(date +%s); \
	$(ECO_RUN) DESIGN_DB=$(2) OUT_DIR=$(3) $(5) $(PNR) $(1) > $(3)/$(4).log 2>&1 || { grep -E 'FLOW-ERROR|^\[ERROR' $(3)/$(4).log; tail -5 $(3)/$(4).log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(3)/$(4).log
	@grep -E '^(ECO|Legalized|run_time_s)' $(3)/$(4).log
endef

# Copy the changed registers' cones from the ECO netlist and sweep the old ones
$(ECO_DIR)/patch/patch.odb: $(ECO_BASE)/final.odb $(ECO_BASE)/final.v $(NETLIST_$(TOP)) $(ECO_DIR)/synth/netlist.v \
    scripts/eco/eco_patch.py scripts/eco/patch.tcl $(ECO_SCRIPTS)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco/eco_patch.py --base $(NETLIST_$(TOP)) --eco $(ECO_DIR)/synth/netlist.v \
	  --layout $(ECO_BASE)/final.v --base-registers $(dir $(NETLIST_$(TOP)))registers.tsv \
	  --eco-registers $(ECO_DIR)/synth/registers.tsv --lef $(ECO_LEFS) --liberty $(LIBS_SLOW) \
	  --tcl $(@D)/cones.tcl --report $(@D)/cones.tsv > $(@D)/cones.log 2>&1; status=$$?; cat $(@D)/cones.log; exit $$status
	$(call eco_step,scripts/eco/patch.tcl,$<,$(@D),patch,PATCH_TCL=$(@D)/cones.tcl)

# Place the new cells beside their pins, with every released cell locked
$(ECO_DIR)/place/place.odb: $(ECO_DIR)/patch/patch.odb scripts/eco/place.tcl $(ECO_SCRIPTS)
	$(call eco_step,scripts/eco/place.tcl,$<,$(@D),place,ADDED_CELLS=$(<D)/added_cells.txt)

# Clock offsets of the released slice's top leaves, timed flat at each corner
# The scan step hangs the new flops on leaves that these offsets and its own estimates
# keep within the plan's budget for the top registers.
ECO_OFFSETS = $(ECO_DIR)/offsets

# Swap the new flops to scan flops, stitch them into the clk chains and clock them
$(ECO_DIR)/scan/scan.odb: $(ECO_DIR)/place/place.odb scripts/eco/scan.tcl $(ECO_SCRIPTS) \
    $(ECO_OFFSETS)/leaf_slow.tsv $(ECO_OFFSETS)/leaf_fast.tsv
	$(call eco_step,scripts/eco/scan.tcl,$<,$(@D),scan,ADDED_CELLS=$(ECO_DIR)/patch/added_cells.txt \
	  SETUP_MARGIN=$(ECO_PLACED_SETUP_MARGIN) LEAF_OFFSETS=$(ECO_OFFSETS))

# Route the nets that the steps before touched, and fill the rows again
$(ECO_DIR)/route/route.odb: $(ECO_DIR)/scan/scan.odb scripts/eco/route.tcl $(ECO_SCRIPTS)
	$(call eco_step,scripts/eco/route.tcl,$<,$(@D),route,ADDED_CELLS=$(ECO_DIR)/patch/added_cells.txt)

# Time both corners on extracted wires, repair the new logic and route again what changed
$(ECO_DIR)/repair/repair.odb: $(ECO_DIR)/route/route.odb scripts/eco/repair.tcl $(ECO_SCRIPTS)
	$(call eco_step,scripts/eco/repair.tcl,$<,$(@D),repair,\
	  ADDED_CELLS=$(ECO_DIR)/patch/added_cells.txt REPAIR_CELLS=$(ECO_DIR)/scan/repair_cells.txt SETUP_MARGIN=$(ECO_SETUP_MARGIN))

# Fill, write and report the final slice by the base's own final stage
# The base's clock cells keep their flavours, so the stage gets no swaps.
$(ECO_DIR)/final/final.def $(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.v &: \
    $(ECO_DIR)/repair/repair.odb $(SDC_$(TOP)) $(ROUTE_SCRIPT_$(TOP)) $(STAGE_SCRIPTS)
	mkdir -p $(@D)
	echo "# no clock cell swaps" > $(@D)/clock_swaps.tcl
	@start=$$(date +%s); \
	LEVEL=$(TOP) ROUTE_STAGE=final DESIGN_DB=$< SDC_FILE=$(SDC_$(TOP)) OUT_DIR=$(@D) CLOCK_SWAPS=$(@D)/clock_swaps.tcl \
	  $(PNR) $(ROUTE_SCRIPT_$(TOP)) > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(@D)/final.log
	@grep -E '^(Design area|worst slack|tns|run_time_s)' $(@D)/final.log

# The partition's GDS is named in the recipe alone, so that no ECO target rebuilds it
$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.def flow/gds_merge.py
	DEF_FILE=$< GDS_FILE=$@ CELL_GDS="$(CELL_GDS_$(TOP))" LAYER_MAP_FILE=$(LAYER_MAP_FILE) \
	  MACRO_LEFS="$(MACRO_LEFS) $(GDS_LEFS_$(TOP))" BLACK_BOXES="$(GDS_BLACK_BOXES)" \
	  $(PYTHON_EXE) flow/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^(Black boxes|Pin shapes|Wrote)' $(@D)/gds.log

# Abstract views of the ECO'd slice, by the base's rules from the ECO's final database
ECO_VIEW_SETTINGS = TOP_VIEWS=$(ECO_DIR)/views TOP_VIEW_DB=$(ECO_DIR)/final/final.odb \
  TOP_VIEW_DEF=$(ECO_DIR)/final/final.def
.PHONY: eco-views eco-site-check
eco-views:
	$(MAKE) --no-print-directory top-views $(ECO_VIEW_SETTINGS)

# Layout pictures of the ECO'd slice, with the ECO's cells marked, for the run records
.PHONY: eco-pictures
eco-pictures: $(ECO_DIR)/final/final.def
	DEF_FILE=$< ECO_LISTS="$(ECO_DIR)/patch/added_cells.txt $(ECO_DIR)/scan/repair_cells.txt $(ECO_DIR)/repair/repair_cells.txt" \
	  IMAGE=runs/slice_eco_layout$(G).png DETAIL_IMAGE=runs/slice_eco_detail$(G).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/eco/eco_image.tcl > $(ECO_DIR)/pictures.log 2>&1 || \
	  { tail -5 $(ECO_DIR)/pictures.log; exit 1; }
	@grep '^eco_image' $(ECO_DIR)/pictures.log

# The ECO'd slice keeps the released site: its abstract against the base's, size and every pin
eco-site-check: eco-views
	$(MAKE) --no-print-directory top-views
	$(PYTHON_EXE) scripts/site_check.py $(BUILD)/$(TOP)$(G)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef

# Own checks of the ECO'd slice: the same six on its final netlist, the parasitics of its
# sign-off run, and the patched RTL
ECO_SIGNOFF = $(BUILD)/signoff/$(TOP)$(G)_eco
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(BUILD)/own$(G)_eco \
	  FINAL_NETLIST_$(TOP)=$(ECO_DIR)/final/final.v \
	  TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/SS.spef TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/FF.spef \
	  FOUR_STATE_PATCH="$(addprefix $(CURDIR)/,$(ECO_PATCHES))"

# Vt mix of the ECO'd slice: its synthesized netlist and the final one, which holds the
# ECO's scan flops, repair buffers and clock cells
.PHONY: eco-slvt
eco-slvt:
	@tclsh scripts/count_slvt.tcl $(ECO_DIR)/synth/netlist.v $(ECO_DIR)/final/final.v > $(ECO_DIR)/final/vt_mix.txt 2>&1; \
	  status=$$?; cat $(ECO_DIR)/final/vt_mix.txt; exit $$status

.PHONY: eco-patch eco-place eco-scan eco-route eco-repair eco-final eco-layout
eco-patch: $(ECO_DIR)/patch/patch.odb
eco-place: $(ECO_DIR)/place/place.odb
eco-scan: $(ECO_DIR)/scan/scan.odb
eco-route: $(ECO_DIR)/route/route.odb
eco-repair: $(ECO_DIR)/repair/repair.odb
eco-final: $(ECO_DIR)/final/final.gds
eco-layout: eco-final

# Parasitics of a routed level, when the sign-off run has written none
# The routed database is not a prerequisite, so that no check starts the layout flow:
# the recipe runs every time and extracts only where the files are missing or older.
SPEF_ROOT ?= $(BUILD)
.PHONY: spef-status
$(SPEF_ROOT)/%/final/slow.spef $(SPEF_ROOT)/%/final/fast.spef &: spef-status
	@database=$(BUILD)/$*/final/final.odb; level=$$(echo $* | sed 's/_1ghz$$//'); \
	if [ ! -f $$database ]; then echo "extract_spef: no routed database $$database"; exit 1; fi; \
	if [ -f $(@D)/slow.spef ] && [ -f $(@D)/fast.spef ] && [ $(@D)/slow.spef -nt $$database ] && \
	   [ $(@D)/slow.spef -nt scripts/extract_spef.tcl ] && [ $(@D)/slow.spef -nt flow/extraction.tcl ] && \
	   [ $(@D)/slow.spef -nt flow/extract_def.tcl ]; then exit 0; fi; \
	echo "extract_spef: $$database"; mkdir -p $(@D); \
	LEVEL=$$level DESIGN_DB=$$database OUT_DIR=$(@D) THREADS=$(THREADS) \
	  $(PNR) scripts/extract_spef.tcl > $(@D)/extract_spef.log 2>&1 || { tail -10 $(@D)/extract_spef.log; exit 1; }; \
	grep '^extract_spef' $(@D)/extract_spef.log
spef-status:

# Parasitics of each level and corner: the sign-off run's where they are newer than the
# routed database, else an extraction of our own
signoff_spef = $(shell spef=$(BUILD)/signoff/$(1)$(G)/parasitics/$(2).spef; \
  test -f $$spef && test $$spef -nt $(BUILD)/$(1)$(G)/final/final.odb && echo $$spef)
PARTITION_SPEF_slow ?= $(or $(call signoff_spef,$(PARTITION),SS),$(SPEF_ROOT)/$(PARTITION)$(G)/final/slow.spef)
PARTITION_SPEF_fast ?= $(or $(call signoff_spef,$(PARTITION),FF),$(SPEF_ROOT)/$(PARTITION)$(G)/final/fast.spef)
TOP_SPEF_slow ?= $(or $(call signoff_spef,$(TOP),SS),$(SPEF_ROOT)/$(TOP)$(G)/final/slow.spef)
TOP_SPEF_fast ?= $(or $(call signoff_spef,$(TOP),FF),$(SPEF_ROOT)/$(TOP)$(G)/final/fast.spef)

# Flat sessions of the slice, one corner and mode a session
FLAT_DIR ?= $(OWN_DIR)/flat
FLAT_EXTRA ?=
FLAT_SPEFS = $(PARTITION_SPEF_slow) $(PARTITION_SPEF_fast) $(TOP_SPEF_slow) $(TOP_SPEF_fast)

# Clock offsets of the released slice's top leaves for the ECO's scan step, one corner a session
# The released slice's netlists and parasitics have names of their own here, since the
# hand-off and the ECO's own checks point TOP_SPEF_* and the top netlist at the ECO'd slice.
ECO_BASE_NETLISTS = $(BUILD)/$(PARTITION)$(G)/final/final.v $(BUILD)/$(TOP)$(G)/final/final.v
ECO_BASE_SPEF_PARTITION_slow = $(or $(call signoff_spef,$(PARTITION),SS),$(SPEF_ROOT)/$(PARTITION)$(G)/final/slow.spef)
ECO_BASE_SPEF_PARTITION_fast = $(or $(call signoff_spef,$(PARTITION),FF),$(SPEF_ROOT)/$(PARTITION)$(G)/final/fast.spef)
ECO_BASE_SPEF_TOP_slow = $(or $(call signoff_spef,$(TOP),SS),$(SPEF_ROOT)/$(TOP)$(G)/final/slow.spef)
ECO_BASE_SPEF_TOP_fast = $(or $(call signoff_spef,$(TOP),FF),$(SPEF_ROOT)/$(TOP)$(G)/final/fast.spef)
$(ECO_OFFSETS)/leaf_slow.tsv $(ECO_OFFSETS)/leaf_fast.tsv &: $(ECO_BASE_NETLISTS) \
    $(ECO_BASE_SPEF_PARTITION_slow) $(ECO_BASE_SPEF_PARTITION_fast) $(ECO_BASE_SPEF_TOP_slow) $(ECO_BASE_SPEF_TOP_fast) \
    scripts/eco/leaf_offsets.tcl scripts/flat_setup.tcl
	mkdir -p $(ECO_OFFSETS)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then partition_spef=$(ECO_BASE_SPEF_PARTITION_slow); top_spef=$(ECO_BASE_SPEF_TOP_slow); \
	  else partition_spef=$(ECO_BASE_SPEF_PARTITION_fast); top_spef=$(ECO_BASE_SPEF_TOP_fast); fi; \
	  CORNER=$$corner MODE=func SDC_FILE=constraints/$(TOP)$(G)_func.sdc \
	    PARTITION_NETLIST=$(word 1,$(ECO_BASE_NETLISTS)) TOP_NETLIST=$(word 2,$(ECO_BASE_NETLISTS)) \
	    PARTITION_SPEF=$$partition_spef TOP_SPEF=$$top_spef OUT_DIR=$(ECO_OFFSETS) \
	    $(PNR) scripts/eco/leaf_offsets.tcl > $(ECO_OFFSETS)/$$corner.log 2>&1; \
	  grep -E '^leaf_offsets: (netlists|parasitics|.*passed|FAIL)' $(ECO_OFFSETS)/$$corner.log; \
	  grep -q "^leaf_offsets: $$corner corner passed" $(ECO_OFFSETS)/$$corner.log || \
	    { rm -f $(ECO_OFFSETS)/leaf_$$corner.tsv; tail -5 $(ECO_OFFSETS)/$$corner.log; exit 1; }; \
	done

# Run one flat check at every corner and mode that it names, and keep going past a failure
# Arguments: check name, modes
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in $(2); do \
	    log=$(FLAT_DIR)/$(1)_$${corner}_$${mode}.log; \
	    start=$$(date +%s); \
	    echo "$(1): $$corner corner, $$mode mode"; \
	    if [ $$corner = slow ]; then partition_spef=$(PARTITION_SPEF_slow); top_spef=$(TOP_SPEF_slow); \
	    else partition_spef=$(PARTITION_SPEF_fast); top_spef=$(TOP_SPEF_fast); fi; \
	    CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$(TOP)$(G)_$$mode.sdc \
	      PARTITION_NETLIST=$(FINAL_NETLIST_$(PARTITION)) TOP_NETLIST=$(FINAL_NETLIST_$(TOP)) \
	      PARTITION_SPEF=$$partition_spef TOP_SPEF=$$top_spef OUT_DIR=$(FLAT_DIR) FLAT_EXTRA=$(FLAT_EXTRA) \
	      $(PNR) scripts/$(1).tcl > $$log 2>&1; status=$$?; \
	    grep -E '^$(1)' $$log | grep -v -E 'netlists|parasitics'; \
	    if [ $$status -ne 0 ] || ! grep -q "^$(1): $$corner corner.* passed" $$log; then \
	      failed=$$((failed + 1)); echo "$(1): $$corner $$mode FAILED, see $$log"; grep -E '^Error|ERROR' $$log | tail -3; \
	    fi; \
	    echo "$(1): $$corner $$mode run time $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	test $$failed -eq 0
endef

.PHONY: clock-check flat-timing flat-classes flat-budgets
clock-check: $(FLAT_SPEFS)
	$(call flat_sessions,clock_check,func)
	@for key in $$(sed -n 's/^\(clock_[a-z_]*\)[[:space:]].*/\1/p' $${PENDING_FILE:-signoff/pending} 2>/dev/null); do \
	  if ! grep -q "over, pending $$key" $(FLAT_DIR)/clock_check_slow_func.log $(FLAT_DIR)/clock_check_fast_func.log; then \
	    echo "clock_check: FAIL: the pending list names $$key, which is within its budget at both corners"; exit 1; \
	  fi; \
	done

flat-timing: $(FLAT_SPEFS)
	$(call flat_sessions,flat_timing,func shift)

# Setup and hold of each class of path apart: inside a partition, partition to band and back,
# inside the top, the pattern macros and each kind of port
flat-classes: $(FLAT_SPEFS)
	$(call flat_sessions,flat_classes,func shift)

# The top's share of each partition port's crossing, from which the partition's budgets follow
flat-budgets: $(FLAT_SPEFS)
	$(call flat_sessions,flat_budgets,func)

# Show that the flat checks fail on a late clock root in one partition copy
FLAT_BAD_DIR = $(OWN_DIR)/flat_bad
.PHONY: flat-checks-bad
flat-checks-bad: $(FLAT_SPEFS)
	@mkdir -p $(FLAT_BAD_DIR)
	@for check in clock-check flat-timing flat-classes; do \
	  if $(MAKE) --no-print-directory $$check FLAT_DIR=$(FLAT_BAD_DIR) \
	       FLAT_EXTRA=tests/cases/flat_late_partition_clock.tcl > $(FLAT_BAD_DIR)/$$check.log 2>&1; then \
	    echo "flat-checks-bad: $$check passed the late clock root"; exit 1; \
	  fi; \
	  grep -E 'Damage|FAIL' $(FLAT_BAD_DIR)/$$check.log | awk '!seen[$$0]++'; \
	done
	@grep -q '^clock_check: FAIL: slow corner: skew, latest late less earliest early' $(FLAT_BAD_DIR)/clock-check.log && \
	  grep -q '^flat_timing: FAIL: fast corner, func mode: hold WNS -' $(FLAT_BAD_DIR)/flat-timing.log && \
	  grep -q '^flat_classes: FAIL: fast corner, func mode: .*band_to_partition hold WNS -' $(FLAT_BAD_DIR)/flat-classes.log && \
	  echo "clock-check, flat-timing and flat-classes fail on the late clock root, as they must"

# Show that both flat checks fail on a plan budget missed and not listed as pending
BUDGET_BAD_DIR = $(OWN_DIR)/budget_bad
.PHONY: budget-checks-bad
budget-checks-bad: $(FLAT_SPEFS)
	@mkdir -p $(BUDGET_BAD_DIR)
	@for check in clock-check:tests/cases/flat_late_spine_driver.tcl flat-timing:tests/cases/flat_early_stream_inputs.tcl; do \
	  target=$${check%%:*}; extra=$${check#*:}; \
	  if PENDING_FILE=/dev/null $(MAKE) --no-print-directory $$target FLAT_DIR=$(BUDGET_BAD_DIR) \
	       FLAT_EXTRA=$$extra > $(BUDGET_BAD_DIR)/$$target.log 2>&1; then \
	    echo "budget-checks-bad: $$target passed with $$extra"; exit 1; \
	  fi; \
	  grep -E 'Damage|FAIL' $(BUDGET_BAD_DIR)/$$target.log | awk '!seen[$$0]++'; \
	done
	@grep -q '^clock_check: FAIL: slow corner: skew between partition clock pins [0-9.]* ps over the plan budget of 10 ps' \
	    $(BUDGET_BAD_DIR)/clock-check.log && \
	  ! grep -q '^clock_check: FAIL: .*over the limit' $(BUDGET_BAD_DIR)/clock-check.log && \
	  grep -q '^flat_timing: FAIL: fast corner, func mode: stream input hold [0-9.]* ps under the plan floor of 10 ps' \
	    $(BUDGET_BAD_DIR)/flat-timing.log && \
	  ! grep -q '^flat_timing: FAIL: .*WNS' $(BUDGET_BAD_DIR)/flat-timing.log && \
	  echo "clock-check and flat-timing fail on a missed plan budget with no pending row, as they must"

# Same site for both grades: the 1 GHz grade's abstracts against the 850 MHz grade's
# Each grade's views come from its own routed layouts, which this builds first where missing.
.PHONY: site-check site-check-bad
site-check:
	$(MAKE) --no-print-directory top-views GRADE=
	$(MAKE) --no-print-directory top-views GRADE=1ghz
	@for level in $(PARTITION) $(TOP); do \
	  $(PYTHON_EXE) scripts/site_check.py $(BUILD)/$$level/views/$$level.lef $(BUILD)/$${level}_1ghz/views/$$level.lef || exit 1; \
	done

# Show that it fails on a slice abstract with two lanes' pins swapped
SITE_BAD_DIR = $(BUILD)/own/site_bad
site-check-bad: site-check
	@mkdir -p $(SITE_BAD_DIR)
	tclsh tests/cases/abstract_damage.tcl $(BUILD)/$(TOP)_1ghz/views/$(TOP).lef $(SITE_BAD_DIR)/$(TOP).lef
	@$(PYTHON_EXE) scripts/site_check.py $(BUILD)/$(TOP)/views/$(TOP).lef $(SITE_BAD_DIR)/$(TOP).lef \
	  > $(SITE_BAD_DIR)/site_check.log 2>&1; status=$$?; grep FAIL $(SITE_BAD_DIR)/site_check.log; \
	  test $$status -ne 0 && \
	  grep -q '^site_check: FAIL: 3 pins differ in direction, use, layer or shape, first VDD' $(SITE_BAD_DIR)/site_check.log && \
	  echo "site_check fails on the slice abstract with two lanes swapped, as it must"

# Every own check, on past a failure, with a count at the end
OWN_CHECKS = scan-shift/$(PARTITION) scan-shift/$(TOP) clock-check flat-timing flat-classes four-state
.PHONY: own-checks
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  target=$${check%%/*}; level=$${check#*/}; \
	  if [ "$$level" = "$$check" ]; then level=$(LEVEL); fi; \
	  echo "own-checks: $$check"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level; then \
	    passed=$$((passed + 1)); echo "own-checks: $$check passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	    echo "own-checks: $$check FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "own-checks: failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of every level from a clean checkout
# The kit set-up is made only where it is missing, since a new one would date every
# stage of the other grade in the same checkout.
# Each step is its own make call, so that the partition's views come from its
# final database once that exists. The slice is synthesized after them, because
# synthesis times the partition by its slow view where one exists. RECORD=1
# renews runs/signoff.csv, and RELEASE=1 applies the release bars and compares
# with that record, so the two go in runs of their own. The ECO follows on the
# slice that the base's steps judged, with its Vt count, its own sign-off and checks.
SIGNOFF_FLAGS = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
.PHONY: signoff handoff
signoff:
	@if [ "$(RECORD)" = 1 ] && [ "$(RELEASE)" = 1 ]; then \
	  echo "signoff: a release run compares with the record, so write the record in a run of its own"; exit 1; fi
	$(MAKE) build/kit/kit.tcl
	$(MAKE) synth LEVEL=$(PARTITION)
	$(MAKE) gds LEVEL=$(PARTITION)
	$(MAKE) views
	$(MAKE) synth LEVEL=$(TOP)
	$(MAKE) gds LEVEL=$(TOP)
	signoff run signoff/$(PARTITION)$(G).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PARTITION)$(G)
	signoff run signoff/$(TOP)$(G).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)$(G)
	$(MAKE) own-checks
	$(MAKE) slvt
	$(MAKE) check-floorplan LEVEL=$(PARTITION)
	$(MAKE) check-floorplan LEVEL=$(TOP)
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) eco-slvt
	signoff run signoff/$(TOP)$(G)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)$(G)_eco
	$(MAKE) eco-own-checks
	$(MAKE) eco-site-check

# Hand-off views of both levels, from the layouts that make signoff judged
# The parasitics are the sign-off run's. Where it left a corner out, the flow
# extracts that corner from the same database (see the parasitics rule above).
HANDOFF = $(BUILD)/handoff$(G)

# The slice handed off is the ECO'd one from release 1.3 on; HANDOFF_BASE=1 hands off the
# base layout instead. Its views, parasitics and layout then come from the ECO's folder.
HANDOFF_BASE ?=
ifeq ($(HANDOFF_BASE),1)
  HANDOFF_TOP_NAME = $(TOP)$(G)
  HANDOFF_TOP_DIR = $(BUILD)/$(TOP)$(G)
  HANDOFF_TOP_SETTINGS =
else
  HANDOFF_TOP_NAME = $(TOP)$(G)_eco
  HANDOFF_TOP_DIR = $(ECO_DIR)
  HANDOFF_TOP_SETTINGS = $(ECO_VIEW_SETTINGS) \
    TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/SS.spef TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/FF.spef
endif
HANDOFF_VIEWS = $(PARTITION_LEF) $(PARTITION_LIBS) $(TOP_LEF) $(TOP_LIBS)
HANDOFF_SPEFS = $(PARTITION_SPEF_slow) $(PARTITION_SPEF_fast) $(TOP_SPEF_slow) $(TOP_SPEF_fast)

# Stop unless each level's layout is current and passed a sign-off run made after it
# An OPEN verdict hands off with the level's open rows printed, since every row there
# has its reason; FAIL and ERROR stop.
.PHONY: handoff-check
handoff-check:
	@for pair in $(PARTITION)$(G):$(BUILD)/$(PARTITION)$(G) $(HANDOFF_TOP_NAME):$(HANDOFF_TOP_DIR); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  gds=$$folder/final/final.gds; report=$(BUILD)/signoff/$$level/report.json; \
	  if ! $(MAKE) -q --no-print-directory $$gds; then \
	    echo "handoff: the layout of $$level is older than its inputs; run make signoff"; exit 1; fi; \
	  if [ ! -f $$report ] || [ $$report -ot $$gds ]; then \
	    echo "handoff: no sign-off of $$level after its layout; run make signoff"; exit 1; fi; \
	  verdict=$$(grep -o '"verdict": *"[A-Z]*"' $$report | head -1 | grep -o '[A-Z]*"$$' | tr -d '"'); \
	  if [ "$$verdict" = OPEN ]; then \
	    echo "handoff: the sign-off of $$level is OPEN; these rows of signoff/pending stay open:"; \
	    grep "^$$level:" signoff/pending | cut -c1-160 | sed 's/^/handoff:   /'; continue; fi; \
	  if [ "$$verdict" != PASS ]; then \
	    echo "handoff: the sign-off of $$level says $${verdict:-nothing}, not PASS"; exit 1; fi; \
	  echo "handoff: $$level passed its sign-off"; \
	done

# The views and parasitics are made in a second make call, so that nothing is
# built for a layout that the check refuses.
.PHONY: handoff-files
handoff: handoff-check
	$(MAKE) --no-print-directory handoff-files HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) $(HANDOFF_TOP_SETTINGS)

handoff-files: $(HANDOFF_VIEWS) $(HANDOFF_SPEFS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	@for pair in $(PARTITION):$(BUILD)/$(PARTITION)$(G) $(TOP):$(HANDOFF_TOP_DIR); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  cp $$folder/final/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$folder/final/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp constraints/$${level}$(G)_func.sdc constraints/$${level}$(G)_shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(PARTITION_LEF) $(PARTITION_LIBS) $(HANDOFF)/$(PARTITION)/
	cp $(PARTITION_SPEF_slow) $(HANDOFF)/$(PARTITION)/$(PARTITION)_slow.spef
	cp $(PARTITION_SPEF_fast) $(HANDOFF)/$(PARTITION)/$(PARTITION)_fast.spef
	cp $(TOP_LEF) $(TOP_LIBS) $(HANDOFF)/$(TOP)/
	cp $(HANDOFF_TOP_DIR)/final/final.def $(HANDOFF)/$(TOP)/$(TOP).def
	cp $(TOP_SPEF_slow) $(HANDOFF)/$(TOP)/$(TOP)_slow.spef
	cp $(TOP_SPEF_fast) $(HANDOFF)/$(TOP)/$(TOP)_fast.spef
	@ls -l $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
