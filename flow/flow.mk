# Floorplan and placement stages

LEVEL ?= sxm_lane_group
PARTITION = sxm_lane_group
TOP = sxm_slice

# Pattern table depth from the slice RTL, unless make's command line gives it
ifeq ($(origin PATTERN_DEPTH),undefined)
  PATTERN_DEPTH := $(shell sed -n 's/^ *parameter int PATTERN_DEPTH *= *\([0-9]*\).*/\1/p' rtl/sxm_slice.sv)
endif
ifeq ($(filter 64 128,$(PATTERN_DEPTH)),)
  $(error PATTERN_DEPTH must be 64 or 128, not '$(PATTERN_DEPTH)')
endif

# Speed grade: empty for the 850 MHz grade, 1ghz for the 1 GHz grade. A grade has its own
# constraints, sign-off configurations and build folders (build/LEVEL_1ghz); both share
# the RTL, the floorplan, the pins and the kit set-up.
GRADE ?=
ifneq ($(filter-out 1ghz,$(GRADE)),)
  $(error GRADE must be empty or 1ghz, not '$(GRADE)')
endif
G = $(if $(GRADE),_$(GRADE))

BUILD ?= build
KIT ?= $(BUILD)/kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR = $(CURDIR)/flow
STAGE_SCRIPTS = flow/setup.tcl flow/extraction.tcl flow/extract_def.tcl $(wildcard tools/pnr_hooks.tcl)

# Physical and timing views of the kit
-include $(KIT)/kit.mk
TECH_LEF = $(KIT_TECH_LEF)
CELL_LEFS = $(KIT_CELL_LEF)
MACRO_LEFS = $(KIT_MACRO_LEF)
LIBS_SLOW = $(KIT_LIB_SS) $(KIT_MACRO_LIB)
LIBS_FAST = $(KIT_LIB_FF) $(KIT_MACRO_LIB)
LIBS_TYPICAL = $(KIT_LIB_TT) $(KIT_MACRO_LIB)
CORNERS = slow fast typical

PARTITION_VIEWS = $(BUILD)/$(PARTITION)$(G)/views
PARTITION_LEF = $(PARTITION_VIEWS)/$(PARTITION).lef
PARTITION_LIBS = $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

export THREADS PATTERN_DEPTH PLATFORM_DIR FLOW_DIR TECH_LEF CELL_LEFS MACRO_LEFS KIT_DONT_USE
export LIBS_SLOW LIBS_FAST LIBS_TYPICAL PARTITION_LEF PARTITION_VIEWS PNR_HOOKS

PLACE_DENSITY_$(PARTITION) = 0.60
PLACE_DENSITY_$(TOP) = 0.60

# Inputs of each level
NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)$(G)/synth/netlist.v
NETLIST_$(TOP) ?= $(BUILD)/$(TOP)$(G)/synth/netlist.v
SDC_$(PARTITION) ?= constraints/$(PARTITION)$(G)_func.sdc
SDC_$(TOP) ?= constraints/$(TOP)$(G)_func.sdc

# Outline of the released site
# The 1 GHz grade's partition netlist is smaller, and its area alone would give a narrower
# partition and slice. The grade takes the 850 MHz grade's partition width, from which the
# slice's outline and every pin position follow.
RELEASED_PARTITION_WIDTH = 141.12
FLOORPLAN_SETTINGS_1ghz = PARTITION_WIDTH=$(RELEASED_PARTITION_WIDTH)

# The 1 GHz grade's slice delays each clock gate by one buffer (see flow/top_cts.tcl)
CTS_SETTINGS_1ghz = CLOCK_GATE_DELAY_CELL=BUFx12f_ASAP7_75t_L

# Stage scripts of each level
FLOORPLAN_SCRIPTS_$(PARTITION) = flow/partition_floorplan.tcl flow/partition_pins.tcl flow/partition_pdn.tcl
FLOORPLAN_SCRIPTS_$(TOP) = flow/top_floorplan.tcl flow/top_pins.tcl flow/top_pdn.tcl
FLOORPLAN_INPUTS_$(TOP) = $(PARTITION_LEF) $(PARTITION_LIBS)
COMMON_SCRIPTS = $(KIT)/kit.mk flow/setup.tcl flow/slice_plan.tcl flow/scan_swap.tcl $(wildcard tools/pnr_hooks.tcl)

define level_stages
$(BUILD)/$(1)$(G)/floorplan/floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) \
    $$(FLOORPLAN_SCRIPTS_$(1)) $$(FLOORPLAN_INPUTS_$(1)) $(COMMON_SCRIPTS)
	mkdir -p $$(@D)
	LEVEL=$(1) NETLIST=$$< SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(@D) $$(FLOORPLAN_SETTINGS_$(GRADE)) \
	  $$(PNR) $$(word 1,$$(FLOORPLAN_SCRIPTS_$(1))) > $$(@D)/floorplan.log 2>&1 || (tail -20 $$(@D)/floorplan.log; exit 1)
	@grep -E '^(Outline|Netlist|Scan swap|Design area)' $$(@D)/floorplan.log

$(BUILD)/$(1)$(G)/place/place.odb: $(BUILD)/$(1)$(G)/floorplan/floorplan.odb $$(SDC_$(1)) flow/place.tcl flow/scan_stitch.tcl $(COMMON_SCRIPTS)
	mkdir -p $$(@D)
	LEVEL=$(1) FLOORPLAN_DB=$$< SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(@D) \
	  PLACE_DENSITY=$$(PLACE_DENSITY_$(1)) \
	  $$(PNR) flow/place.tcl > $$(@D)/place.log 2>&1 || (tail -20 $$(@D)/place.log; exit 1)
	@grep -E '^(Scan stitch|Design area|worst slack|tns)' $$(@D)/place.log

$(BUILD)/$(1)$(G)/place/layout.png: $(BUILD)/$(1)$(G)/place/place.odb flow/layout_image.tcl
	LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)$(G)/place/place.def IMAGE=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl \
	  > $(BUILD)/$(1)$(G)/place/layout_image.log 2>&1
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call level_stages,$(level))))

# Routed layout pictures of both levels for the run records
.PHONY: pictures
pictures:
	LEVEL=$(PARTITION) DEF_FILE=$(BUILD)/$(PARTITION)$(G)/final/final.def IMAGE=runs/partition_layout$(G).png IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl > $(BUILD)/pictures.log 2>&1
	LEVEL=$(TOP) DEF_FILE=$(BUILD)/$(TOP)$(G)/final/final.def IMAGE=runs/slice_layout$(G).png IMAGE_WIDTH=240 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl >> $(BUILD)/pictures.log 2>&1

# Abstract views of the partition, one corner a session
# They come from the final database once it exists, and from the placement until then.
PARTITION_VIEW_DB = $(firstword $(wildcard $(BUILD)/$(PARTITION)$(G)/final/final.odb) $(BUILD)/$(PARTITION)$(G)/place/place.odb)
$(PARTITION_LEF): $(PARTITION_VIEW_DB) flow/partition_views.tcl $(STAGE_SCRIPTS)
	mkdir -p $(PARTITION_VIEWS)
	LEVEL=$(PARTITION) DESIGN_DB=$< SDC_FILE=$(SDC_$(PARTITION)) OUT_DIR=$(PARTITION_VIEWS) \
	  VIEW=lef $(PNR) flow/partition_views.tcl > $(PARTITION_VIEWS)/lef.log 2>&1

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_VIEW_DB) flow/partition_views.tcl $(STAGE_SCRIPTS)
	mkdir -p $(PARTITION_VIEWS)
	LEVEL=$(PARTITION) DESIGN_DB=$< SDC_FILE=$(SDC_$(PARTITION)) OUT_DIR=$(PARTITION_VIEWS) \
	  VIEW=liberty CORNER=$* $(PNR) flow/partition_views.tcl > $(PARTITION_VIEWS)/$*.log 2>&1

# Abstract views of the routed slice, one corner a session
# The LEF keeps the supply straps on M8 and M9 open for the column's grid, and is
# checked against the routed DEF.
TOP_VIEWS = $(BUILD)/$(TOP)$(G)/views
TOP_LEF = $(TOP_VIEWS)/$(TOP).lef
TOP_LIBS = $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)
TOP_VIEW_DB = $(BUILD)/$(TOP)$(G)/final/final.odb
TOP_VIEW_DEF = $(BUILD)/$(TOP)$(G)/final/final.def

$(TOP_LEF): $(TOP_VIEW_DB) $(TOP_VIEW_DEF) flow/slice_views.tcl scripts/check_abstract.py $(PARTITION_LEF)
	mkdir -p $(TOP_VIEWS)
	LEVEL=$(TOP) DESIGN_DB=$< OUT_DIR=$(TOP_VIEWS) VIEW=lef \
	  $(PNR) flow/slice_views.tcl > $(TOP_VIEWS)/lef.log 2>&1 || { tail -20 $(TOP_VIEWS)/lef.log; exit 1; }
	@$(PYTHON_EXE) scripts/check_abstract.py $@ $(TOP_VIEW_DEF) --supply-layers M8,M9 --blocked M1,M2,M3,M4,M5,M6,M7 \
	  > $(TOP_VIEWS)/check_abstract.log 2>&1; status=$$?; cat $(TOP_VIEWS)/check_abstract.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEW_DB) $(SDC_$(TOP)) flow/slice_views.tcl $(PARTITION_LEF) $(PARTITION_VIEWS)/$(PARTITION)_%.lib
	mkdir -p $(TOP_VIEWS)
	LEVEL=$(TOP) DESIGN_DB=$< SDC_FILE=$(SDC_$(TOP)) OUT_DIR=$(TOP_VIEWS) VIEW=liberty CORNER=$* \
	  $(PNR) flow/slice_views.tcl > $(TOP_VIEWS)/$*.log 2>&1 || { tail -20 $(TOP_VIEWS)/$*.log; exit 1; }

# Show that the abstract check fails on a damaged slice LEF
DAMAGED_LEF = $(TOP_VIEWS)/damaged/$(TOP).lef
.PHONY: check-abstract-bad
check-abstract-bad: $(TOP_LEF)
	mkdir -p $(dir $(DAMAGED_LEF))
	tclsh tests/cases/abstract_damage.tcl $< $(DAMAGED_LEF)
	@$(PYTHON_EXE) scripts/check_abstract.py $(DAMAGED_LEF) $(TOP_VIEW_DEF) --supply-layers M8,M9 \
	  --blocked M1,M2,M3,M4,M5,M6,M7 > $(dir $(DAMAGED_LEF))check_abstract.log 2>&1; status=$$?; \
	  grep FAIL $(dir $(DAMAGED_LEF))check_abstract.log; \
	  test $$status -ne 0 && \
	  grep -q '^check_abstract: FAIL: 2 signal pins with other shapes than in the DEF' $(dir $(DAMAGED_LEF))check_abstract.log && \
	  grep -q '^check_abstract: FAIL: M7 is not blocked' $(dir $(DAMAGED_LEF))check_abstract.log && \
	  grep -q '^check_abstract: FAIL: VDD: ' $(dir $(DAMAGED_LEF))check_abstract.log && \
	  echo "check_abstract fails on the damaged slice LEF, as it must"

LEVEL_DIR = $(BUILD)/$(LEVEL)$(G)

.PHONY: floorplan place views top-views check-floorplan check-floorplan-bad check-floorplan-bad-top
floorplan: $(LEVEL_DIR)/floorplan/floorplan.odb
place: $(LEVEL_DIR)/place/place.odb $(LEVEL_DIR)/place/layout.png
views: $(PARTITION_LEF) $(PARTITION_LIBS)
top-views: $(TOP_LEF) $(TOP_LIBS)

# Hold the placement to the floorplan and scan targets
check-floorplan: $(LEVEL_DIR)/place/place.odb
	LEVEL=$(LEVEL) DESIGN_DB=$< OUT_DIR=$(LEVEL_DIR)/place \
	  $(PNR) scripts/check_floorplan.tcl > $(LEVEL_DIR)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check_floorplan|Checking)' $(LEVEL_DIR)/place/check_floorplan.log; \
	  grep -q '^check_floorplan: [0-9]* passed, 0 failed' $(LEVEL_DIR)/place/check_floorplan.log && exit $$status; \
	  tail -5 $(LEVEL_DIR)/place/check_floorplan.log; exit 1

# Show that the check fails on a damaged partition placement
DAMAGED = $(BUILD)/$(PARTITION)$(G)/place/damaged
check-floorplan-bad: $(BUILD)/$(PARTITION)$(G)/place/place.odb
	mkdir -p $(DAMAGED)
	LEVEL=$(PARTITION) DESIGN_DB=$< OUT_DIR=$(DAMAGED) $(PNR) tests/cases/floorplan_damage.tcl > $(DAMAGED)/damage.log 2>&1
	@grep '^Damage' $(DAMAGED)/damage.log
	LEVEL=$(PARTITION) DESIGN_DB=$(DAMAGED)/damaged.odb OUT_DIR=$(DAMAGED) \
	  $(PNR) scripts/check_floorplan.tcl > $(DAMAGED)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(DAMAGED)/check_floorplan.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL: west bank .* is MY' $(DAMAGED)/check_floorplan.log && \
	  grep -q '^FAIL: in_valid and in_data on the west edge in lane order' $(DAMAGED)/check_floorplan.log && \
	  grep -q '^FAIL: chain 3 runs' $(DAMAGED)/check_floorplan.log && \
	  grep -q '^FAIL: routing layers' $(DAMAGED)/check_floorplan.log && \
	  echo "check_floorplan fails on the damaged placement, as it must"

# Show that the check fails on a damaged slice placement
DAMAGED_TOP = $(BUILD)/$(TOP)$(G)/place/damaged
check-floorplan-bad-top: $(BUILD)/$(TOP)$(G)/place/place.odb
	mkdir -p $(DAMAGED_TOP)
	LEVEL=$(TOP) DESIGN_DB=$< OUT_DIR=$(DAMAGED_TOP) $(PNR) tests/cases/floorplan_damage_top.tcl > $(DAMAGED_TOP)/damage.log 2>&1
	@grep '^Damage' $(DAMAGED_TOP)/damage.log
	LEVEL=$(TOP) DESIGN_DB=$(DAMAGED_TOP)/damaged.odb OUT_DIR=$(DAMAGED_TOP) \
	  $(PNR) scripts/check_floorplan.tcl > $(DAMAGED_TOP)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(DAMAGED_TOP)/check_floorplan.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL: west and east strips' $(DAMAGED_TOP)/check_floorplan.log && \
	  grep -q '^FAIL: pattern macro rows' $(DAMAGED_TOP)/check_floorplan.log && \
	  echo "check_floorplan fails on the damaged slice placement, as it must"

# Clock tree, routing and GDS stages

HOLD_MARGIN = 15
STREAM_HOLD_EXTRA = 10
LAYER_ADJUSTMENT = 0.25
ROUTE_TIME_LIMIT = 5400
PYTHON_EXE ?= python3
LAYER_MAP_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_BLACK_BOXES = fakeram7_* fakeregfile_*
CELL_GDS_$(PARTITION) = $(KIT_GDS)
CELL_GDS_$(TOP) = $(KIT_GDS) $(BUILD)/$(PARTITION)$(G)/final/final.gds
GDS_LEFS_$(TOP) = $(PARTITION_LEF)

# The slice's final stage takes its clock cells' flavours from a tuning on the routes
CLOCK_WINDOW_SLOW = 7
CLOCK_WINDOW_FAST = 12
CLOCK_HOLD_FLOOR = 10
TOP_ECO = $(BUILD)/$(TOP)$(G)/eco
FINAL_INPUTS_$(TOP) = $(TOP_ECO)/clock_swaps.tcl
FINAL_SETTINGS_$(TOP) = CLOCK_SWAPS=$(TOP_ECO)/clock_swaps.tcl

# The slice builds its own clock spine and routes to M7
CTS_SCRIPT_$(PARTITION) = flow/cts.tcl
CTS_SCRIPT_$(TOP) = flow/top_cts.tcl
ROUTE_SCRIPT_$(PARTITION) = flow/route.tcl
ROUTE_SCRIPT_$(TOP) = flow/top_route.tcl

export HOLD_MARGIN STREAM_HOLD_EXTRA LAYER_ADJUSTMENT ROUTE_TIME_LIMIT

define level_closing
$(BUILD)/$(1)$(G)/cts/cts.odb: $(BUILD)/$(1)$(G)/place/place.odb $$(SDC_$(1)) $$(CTS_SCRIPT_$(1)) $(STAGE_SCRIPTS)
	mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	LEVEL=$(1) PLACE_DB=$$< SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(@D) $$(CTS_SETTINGS_$(GRADE)) \
	  $$(PNR) $$(CTS_SCRIPT_$(1)) > $$(@D)/cts.log 2>&1 || { tail -20 $$(@D)/cts.log; exit 1; }; \
	echo "run_time_s $$$$(( $$$$(date +%s) - start ))" >> $$(@D)/cts.log
	@grep -E '^(Gated clock|Design area|worst slack|tns|run_time_s)|CTS-0901' $$(@D)/cts.log

$(BUILD)/$(1)$(G)/route/route.odb: $(BUILD)/$(1)$(G)/cts/cts.odb $$(SDC_$(1)) $$(ROUTE_SCRIPT_$(1)) $(STAGE_SCRIPTS)
	mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	LEVEL=$(1) ROUTE_STAGE=route DESIGN_DB=$$< SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(@D) \
	  $$(PNR) $$(ROUTE_SCRIPT_$(1)) > $$(@D)/route.log 2>&1 || { grep -E 'GRT-9038|GRT-0116' $$(@D)/route.log | tail -3; tail -20 $$(@D)/route.log; exit 1; }; \
	echo "run_time_s $$$$(( $$$$(date +%s) - start ))" >> $$(@D)/route.log
	@grep -E '^(Router violations|run_time_s)|GRT-0018|GRT-9038' $$(@D)/route.log | tail -5

$(BUILD)/$(1)$(G)/final/final.def $(BUILD)/$(1)$(G)/final/final.odb $(BUILD)/$(1)$(G)/final/final.v &: \
    $(BUILD)/$(1)$(G)/route/route.odb $$(SDC_$(1)) $$(ROUTE_SCRIPT_$(1)) $(STAGE_SCRIPTS) $$(FINAL_INPUTS_$(1))
	mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	LEVEL=$(1) ROUTE_STAGE=final DESIGN_DB=$$< SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(@D) $$(FINAL_SETTINGS_$(1)) \
	  $$(PNR) $$(ROUTE_SCRIPT_$(1)) > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }; \
	echo "run_time_s $$$$(( $$$$(date +%s) - start ))" >> $$(@D)/final.log
	@grep -E '^(Design area|worst slack|tns|run_time_s)' $$(@D)/final.log

$(BUILD)/$(1)$(G)/final/final.gds: $(BUILD)/$(1)$(G)/final/final.def flow/gds_merge.py $$(CELL_GDS_$(1))
	DEF_FILE=$$< GDS_FILE=$$@ CELL_GDS="$$(CELL_GDS_$(1))" LAYER_MAP_FILE=$(LAYER_MAP_FILE) \
	  MACRO_LEFS="$(MACRO_LEFS) $$(GDS_LEFS_$(1))" BLACK_BOXES="$(GDS_BLACK_BOXES)" \
	  $(PYTHON_EXE) flow/gds_merge.py > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@grep -E '^(Black boxes|Pin shapes|Wrote)' $$(@D)/gds.log
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call level_closing,$(level))))

# Tune the slice's clock on the extracted routes
# The top's cells may only get slower without new wires, so the tuning picks
# clock cells for the regular threshold flavour, and the final stage swaps them.
$(TOP_ECO)/clock_swaps.tcl: $(BUILD)/$(TOP)$(G)/route/route.odb $(BUILD)/$(PARTITION)$(G)/final/final.odb \
    flow/route_views.tcl flow/clock_tune.tcl $(STAGE_SCRIPTS)
	mkdir -p $(@D)/partition
	LEVEL=$(PARTITION) DESIGN_DB=$(BUILD)/$(PARTITION)$(G)/final/final.odb OUT_DIR=$(@D)/partition \
	  $(PNR) flow/route_views.tcl > $(@D)/partition/route_views.log 2>&1 || \
	  { tail -20 $(@D)/partition/route_views.log; exit 1; }
	LEVEL=$(TOP) DESIGN_DB=$< OUT_DIR=$(@D) $(PNR) flow/route_views.tcl > $(@D)/route_views.log 2>&1 || \
	  { tail -20 $(@D)/route_views.log; exit 1; }
	OUT_DIR=$(@D) CLOCK_WINDOW_SLOW=$(CLOCK_WINDOW_SLOW) CLOCK_WINDOW_FAST=$(CLOCK_WINDOW_FAST) CLOCK_HOLD_FLOOR=$(CLOCK_HOLD_FLOOR) SDC_FILE=$(SDC_$(TOP)) \
	  PARTITION_NETLIST=$(@D)/partition/route.v PARTITION_SPEF=$(@D)/partition/route.spef \
	  TOP_NETLIST=$(@D)/route.v TOP_SPEF=$(@D)/route.spef \
	  $(PNR) flow/clock_tune.tcl > $(@D)/clock_tune.log 2>&1 || { tail -20 $(@D)/clock_tune.log; exit 1; }
	@grep '^Clock tuning' $(@D)/clock_tune.log

.PHONY: cts route final gds signoff-partition
cts: $(LEVEL_DIR)/cts/cts.odb
route: $(LEVEL_DIR)/route/route.odb
final: $(LEVEL_DIR)/final/final.def
gds: $(LEVEL_DIR)/final/final.gds

# Sign-off of the routed partition, one whole run on the machine at a time
signoff-partition: $(BUILD)/$(PARTITION)$(G)/final/final.gds
	signoff run signoff/$(PARTITION)$(G).toml -j 4 --out $(BUILD)/signoff/$(PARTITION)$(G)

# Show that placement stops on each broken input
.PHONY: check-flow-bad
check-flow-bad: $(BUILD)/$(PARTITION)$(G)/floorplan/floorplan.odb $(BUILD)/$(TOP)$(G)/floorplan/floorplan.odb
	PNR="$(PNR)" tests/cases/flow_bad_cases.sh
