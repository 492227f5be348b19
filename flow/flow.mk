# LAYOUT
# make floorplan and make place build $(OUT). VARIANT=strip places the
# base's scan-inserted netlist on the shorter die, so it brings the base's
# placement up to date first.
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_COMMON := flow/settings.tcl flow/libraries.tcl constraints/mld_func.sdc
FLOORPLAN_SCRIPTS := $(LAYOUT_COMMON) flow/floorplan.tcl flow/sizing.tcl flow/pdn.tcl flow/pins.tcl \
  flow/scan_swap.tcl scripts/write_pins.tcl
PLACE_SCRIPTS := $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl scripts/floorplan_figures.tcl

ifeq ($(VARIANT),base)
FLOORPLAN_INPUTS := $(OUT)/synth.v
else
FLOORPLAN_INPUTS := $(BUILD_ROOT)/base/scan.v $(BUILD_ROOT)/base/sizing.tcl $(BUILD_ROOT)/base/pins.csv

$(BUILD_ROOT)/base/scan.v $(BUILD_ROOT)/base/sizing.tcl $(BUILD_ROOT)/base/pins.csv &: FORCE
	$(MAKE) --no-print-directory VARIANT=base place
endif

.PHONY: floorplan place picture

# FLOORPLAN
$(OUT)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS) $(FLOORPLAN_SCRIPTS),$(TOOL_VERSIONS))

FLOORPLAN_OUTPUTS := $(OUT)/floorplan.odb $(OUT)/floorplan.def $(OUT)/pins.csv
ifeq ($(VARIANT),base)
FLOORPLAN_OUTPUTS += $(OUT)/sizing.tcl
endif

$(FLOORPLAN_OUTPUTS) &: $(OUT)/floorplan.inputs
	$(PNR) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan.log; exit 1; }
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

# PICTURE
$(OUT)/place.png: $(OUT)/place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(OUT)/picture.log 2>&1 \
	  || { tail -20 $(OUT)/picture.log; exit 1; }
	@test -s $@

picture: $(OUT)/place.png
