# LAYOUT
# make floorplan and make place build $(OUT). VARIANT=strip re-fits the
# base's final netlist to the shorter die, so it brings the base's layout
# up to date first.
DESIGN_NAME := mld_top
LAYOUT_TOOL_TCL ?= tools/layout.tcl
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_COMMON := flow/settings.tcl flow/libraries.tcl $(FUNC_SDC)
FLOORPLAN_SCRIPTS := $(LAYOUT_COMMON) flow/floorplan.tcl flow/sizing.tcl flow/pdn.tcl flow/pins.tcl \
  flow/scan_swap.tcl scripts/write_pins.tcl $(LAYOUT_TOOL_TCL)
PLACE_SCRIPTS := $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl scripts/floorplan_figures.tcl \
  $(if $(filter 1,$(MLD_SPARES)),flow/spares.tcl)

ifeq ($(VARIANT),base)
FLOORPLAN_INPUTS := $(OUT)/synth.v
else
FLOORPLAN_INPUTS := $(LAYOUT_ROOT)/base/final.v $(LAYOUT_ROOT)/base/sizing.tcl $(LAYOUT_ROOT)/base/pins.csv

ifneq ($(RELEASE),1.3.1)
$(LAYOUT_ROOT)/base/final.v $(LAYOUT_ROOT)/base/sizing.tcl $(LAYOUT_ROOT)/base/pins.csv &: FORCE
	$(MAKE) --no-print-directory VARIANT=base eco
endif
endif

# The grade keeps release 1.1's outline, macro row and pins, which are its
# inputs in flow/release_1.1.
ifneq ($(filter $(RELEASE),$(GRADE_RELEASES)),)
FLOORPLAN_INPUTS += $(GRADE_FIXED_INPUTS)
endif

# The finished layout of the release: release 1.0 ends with the ECO below,
# and release 1.1 adds the saturation flag to it.
release_dir = $(if $(filter 1.0,$(RELEASE)),$(BUILD_ROOT)/$(1),$(if $(filter $(RELEASE),$(GRADE_RELEASES)),$(LAYOUT_ROOT)/$(1),$(BUILD_ROOT)/eco/$(1)))
LAYOUT_DIR = $(call release_dir,$(VARIANT))
ECO_OUT = $(BUILD_ROOT)/eco/$(VARIANT)

.PHONY: floorplan place picture

# Layout stages leave scan_en free in the functional constraints, so that
# shift paths get hold repair too, and take the options that only the
# present layout tool has from tools/.
LAYOUT_ENV := MLD_SCAN_ENABLE_FREE=1 LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL)
STAGE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/reports.tcl flow/fill.tcl $(LAYOUT_TOOL_TCL)
layout_setting = $(shell printf 'source flow/settings.tcl\nputs [set $(1)]\n' | FLOW_VARIANT=$(VARIANT) tclsh)

# run_stage NAME SCRIPT [SETTINGS] runs one stage into NAME.log and prints its figures.
define run_stage
	@echo "$(3) $(LAYOUT_ENV) $(PNR) $(2) > $(OUT)/$(1).log"
	@start=$$(date +%s); \
	  $(3) $(LAYOUT_ENV) $(PNR) $(2) > $(OUT)/$(1).log 2>&1 || { tail -20 $(OUT)/$(1).log; exit 1; }; \
	  echo "STAGE $(1) took $$(($$(date +%s) - start)) s" >> $(OUT)/$(1).log
	@grep -E '^STAGE' $(OUT)/$(1).log
endef

# Release 1.3.1 builds no stage of its own up to the finished layout: it
# changes release 1.3's in metal, by the stages of flow/metal.mk.
ifeq ($(RELEASE),1.3.1)
include flow/metal.mk
else
# FLOORPLAN
$(OUT)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(FLOORPLAN_SCRIPTS),$(TOOL_VERSIONS))

FLOORPLAN_OUTPUTS := $(OUT)/floorplan.odb $(OUT)/floorplan.def $(OUT)/pins.csv
ifeq ($(VARIANT),base)
FLOORPLAN_OUTPUTS += $(OUT)/sizing.tcl
endif

$(FLOORPLAN_OUTPUTS) &: $(OUT)/floorplan.inputs
	LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL) $(PNR) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan.log; exit 1; }
	@grep -E '^(SIZING|SCAN|FLOORPLAN)' $(OUT)/floorplan.log || true

floorplan: $(OUT)/floorplan.odb

# PLACEMENT
$(OUT)/place.inputs: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb $(PLACE_SCRIPTS),$(TOOL_VERSIONS))

PLACE_OUTPUTS := $(OUT)/place.odb $(OUT)/place.def $(OUT)/place.v $(OUT)/place.rpt
ifeq ($(VARIANT),base)
PLACE_OUTPUTS += $(OUT)/scan.v
endif

$(PLACE_OUTPUTS) &: $(OUT)/place.inputs
	$(PNR) flow/place.tcl > $(OUT)/place.log 2>&1 || { tail -20 $(OUT)/place.log; exit 1; }
	@grep -E '^(SCAN|worst slack|tns)' $(OUT)/place.log || true

place: $(OUT)/place.def

# CLOCK TREE, ROUTING AND FINISHING
# Each stage reads the database of the one before and writes its own, so a
# change restarts at the stage that changed. These stages leave scan_en free
# in the functional constraints, so that shift paths get hold repair too,
# and take the options that only the present layout tool has from tools/.

.PHONY: cts route finish gds eco layout check-clock-tree views

# The tree and the functional repair come first, then hold in scan shift.
$(OUT)/cts.inputs: $(OUT)/place.odb FORCE
	$(call stamp,$(OUT)/place.odb $(STAGE_COMMON) flow/cts.tcl flow/cts_shift.tcl $(SHIFT_SDC) \
	  $(if $(filter 1,$(MLD_SPARES)),flow/scan_enable.tcl),$(TOOL_VERSIONS))

$(OUT)/cts.odb $(OUT)/cts.def &: $(OUT)/cts.inputs
	$(call run_stage,cts,flow/cts.tcl)
	$(call run_stage,cts_shift,flow/cts_shift.tcl)

cts: $(OUT)/cts.def

$(OUT)/route.inputs: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb $(STAGE_COMMON) flow/route.tcl flow/ports.tcl flow/clock_balance.tcl,$(TOOL_VERSIONS))

$(OUT)/route.odb $(OUT)/route.def $(OUT)/route.rpt $(OUT)/clock_balance.tcl &: $(OUT)/route.inputs
	$(call run_stage,route,flow/route.tcl)
	$(call run_stage,clock_balance,flow/clock_balance.tcl)

route: $(OUT)/route.def

$(OUT)/finish.inputs: $(OUT)/route.odb FORCE
	$(call stamp,$(OUT)/route.odb $(OUT)/clock_balance.tcl $(STAGE_COMMON) flow/finish.tcl,$(TOOL_VERSIONS))

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(OUT)/finish.inputs
	$(call run_stage,finish,flow/finish.tcl)

finish: $(OUT)/final.def

# ECO
# The ECO repairs what is left on the finished layout, on its own
# extraction, and writes final.* again. It rewrites its own input, so it
# is keyed to dates rather than to content: it runs again whenever the
# finished layout or a script is newer than its last run, and what follows
# it (GDS, views, the clock-tree check) is keyed to its date too.
$(OUT)/eco.done: $(OUT)/final.odb flow/eco.tcl flow/ports.tcl $(SHIFT_SDC) $(STAGE_COMMON)
	$(call run_stage,eco_func,flow/eco.tcl,ECO_MODE=func)
	$(call run_stage,eco_shift,flow/eco.tcl,ECO_MODE=shift)
	touch $@

eco: $(OUT)/eco.done

endif

# PICTURE
$(OUT)/place.png: $(OUT)/place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(OUT)/picture.log 2>&1 \
	  || { tail -20 $(OUT)/picture.log; exit 1; }
	@test -s $@

picture: $(OUT)/place.png

# GDS
# Cells are streamed from the platform's own layouts. The SRAMs have none
# and stay black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_VTS = $(call layout_setting,vt_flavors)
GDS_MACROS = $(call layout_setting,macro_masters)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(GDS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/final.gds: $(OUT)/eco.done scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(OUT)/final.def --out $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box $(GDS_MACROS) > $(OUT)/gds.log 2>&1 \
	  || { tail -20 $(OUT)/gds.log; exit 1; }
	@grep -E '^GDS' $(OUT)/gds.log

gds: $(OUT)/final.gds

# FINAL PICTURE
# A small picture of the signal metals in the final GDS.
$(OUT)/final.png $(ECO_OUT)/final.png: %/final.png: %/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ \
	  > $*/final_picture.log 2>&1 || { tail -20 $*/final_picture.log; exit 1; }
	@grep -E '^PICTURE' $*/final_picture.log

# CLOCK TREE CHECK
# Slew at every pin of both trees, and insertion and skew, at every corner
# in both modes. Each mode is its own session, since the constraints differ.
CLOCK_CHECK_MODES := func shift
CLOCK_CHECK_TIMER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

check-clock-tree: $(LAYOUT_DIR)/eco.done scripts/check_clock_tree.tcl
	@mkdir -p $(LAYOUT_DIR)/checks
	@failed=0; \
	for mode in $(CLOCK_CHECK_MODES); do \
	  rm -f $(LAYOUT_DIR)/checks/clock_tree_$$mode.rpt; \
	  CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_MODE=$$mode CHECK_REPORT=$(LAYOUT_DIR)/checks/clock_tree_$$mode.rpt \
	    $(CLOCK_CHECK_TIMER) scripts/check_clock_tree.tcl > $(LAYOUT_DIR)/checks/clock_tree_$$mode.log 2>&1 || failed=1; \
	  grep -q '^PASS' $(LAYOUT_DIR)/checks/clock_tree_$$mode.rpt 2>/dev/null || failed=1; \
	  cat $(LAYOUT_DIR)/checks/clock_tree_$$mode.rpt 2>/dev/null || tail -20 $(LAYOUT_DIR)/checks/clock_tree_$$mode.log; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# The finished revision as an integrator takes it: GDS, LEF abstract, pin
# file and netlist, and parasitics, a timing view and the constraints of
# each mode at each corner, each corner in a session of its own. The timing
# views take the functional constraints with scan_en held, as a user of the
# block sees it. The constraints carry the reference pins that sign-off's
# procedure finds at that corner, so they are read without it.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_DIR = $(LAYOUT_DIR)/views

$(LAYOUT_DIR)/views.done: $(LAYOUT_DIR)/eco.done $(LAYOUT_DIR)/final.gds flow/views.tcl scripts/write_pins.tcl scripts/write_spares.tcl $(LAYOUT_COMMON) $(SHIFT_SDC)
	@mkdir -p $(VIEW_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=abstract $(PNR) flow/views.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }
	@grep -E '^VIEWS' $(VIEW_DIR)/abstract.log
	@for corner in $(VIEW_CORNERS); do \
	  echo "LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=timing VIEW_CORNER=$$corner $(PNR) flow/views.tcl"; \
	  LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=timing VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEW_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/timing_$$corner.log; exit 1; }; \
	  grep -E '^VIEWS' $(VIEW_DIR)/timing_$$corner.log; \
	done
	rm -f $(VIEW_DIR)/*.sdc
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    log=$(VIEW_DIR)/constraints_$${mode}_$$corner.log; \
	    echo "LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=constraints VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR) flow/views.tcl"; \
	    LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=constraints VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR) flow/views.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -E '^VIEWS' $$log; \
	  done; \
	done
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_NAME).gds
	touch $@

views: $(LAYOUT_DIR)/views.done

# ALL STAGES
layout: $(OUT)/eco.done $(OUT)/final.gds $(OUT)/final.png

# SATURATION ECO
# Release 1.1 adds the saturation flag to each revision's released layout.
# The cone is synthesized alone, then added to the finished layout without
# moving a released cell, and the repair rounds of the ECO above run on the
# result in both modes. Like that ECO, these stages are keyed to dates.
ECO_CONE := $(BUILD_ROOT)/eco/saturation_cone.v

define run_eco_stage
	@echo "$(3) $(LAYOUT_ENV) $(PNR) $(2) > $(ECO_OUT)/$(1).log"
	@start=$$(date +%s); \
	  $(3) $(LAYOUT_ENV) $(PNR) $(2) > $(ECO_OUT)/$(1).log 2>&1 || { tail -20 $(ECO_OUT)/$(1).log; exit 1; }; \
	  echo "STAGE $(1) took $$(($$(date +%s) - start)) s" >> $(ECO_OUT)/$(1).log
	@grep -E '^(STAGE|ECO)' $(ECO_OUT)/$(1).log
endef

.PHONY: eco-saturation

$(ECO_CONE): eco/saturation_cone.sv constraints/eco_saturation_cone.sdc $(SYNTH_CONE_INPUTS)
	@mkdir -p $(@D)
	$(SYNTH_CONE) $@ eco/saturation_cone.sv constraints/eco_saturation_cone.sdc > $(@D)/saturation_cone.log 2>&1 \
	  || { tail -20 $(@D)/saturation_cone.log; exit 1; }
	@grep -cE '_ASAP7_75t_' $@ | sed 's/^/CONE cells /'

$(ECO_OUT)/eco.done: $(OUT)/eco.done $(ECO_CONE) flow/eco_saturation.tcl flow/eco.tcl flow/ports.tcl \
  $(SHIFT_SDC) $(STAGE_COMMON)
	@mkdir -p $(ECO_OUT)
	$(call run_eco_stage,eco_saturation,flow/eco_saturation.tcl)
	$(call run_eco_stage,eco_func,flow/eco.tcl,ECO_MODE=func ECO_DIR=$(ECO_OUT) ECO_KEEP=$(ECO_OUT)/released_cells.txt)
	$(call run_eco_stage,eco_shift,flow/eco.tcl,ECO_MODE=shift ECO_DIR=$(ECO_OUT) ECO_KEEP=$(ECO_OUT)/released_cells.txt)
	touch $@

eco-saturation: $(ECO_OUT)/eco.done

$(ECO_OUT)/final.gds: $(ECO_OUT)/eco.done scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(ECO_OUT)/final.def --out $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box $(GDS_MACROS) > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	@grep -E '^GDS' $(ECO_OUT)/gds.log
