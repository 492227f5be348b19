include tools/tools.mk

# SETTINGS
# RELEASE=1.0 signs off the layouts of release 1.0, and the default signs
# off release 1.1, which adds the saturation flag to them by ECO. RELEASE=1.2
# is the 1.25 GHz grade: release 1.1's sources laid out afresh at 800 ps in
# release 1.1's outlines and on its pins, in a build folder of its own.
# RELEASE=1.3 is the grade again, with a spare-cell pool and a revision field
# that metal alone can change, in build/spare. RELEASE=1.3.1 adds a register
# bit to release 1.3's finished layouts with the spares, in metal alone, in
# build/metal. RELEASE=1.4 is release 1.3.1's function with the macro clocks
# behind gates, laid out afresh in release 1.3's outlines, in build/power.
VARIANT ?= base
RELEASE ?= 1.1
BUILD_ROOT ?= build
export FLOW_VARIANT := $(VARIANT)
export BUILD_ROOT

CONFIG_1.0 := $(if $(filter strip,$(VARIANT)),signoff/mld_strip.toml,signoff/mld.toml)
CONFIG_1.1 := $(if $(filter strip,$(VARIANT)),signoff/mld_strip_eco.toml,signoff/mld_eco.toml)
CONFIG_1.2 := $(if $(filter strip,$(VARIANT)),signoff/mld_1250_strip.toml,signoff/mld_1250.toml)
CONFIG_1.3 := $(if $(filter strip,$(VARIANT)),signoff/mld_spare_strip.toml,signoff/mld_spare.toml)
CONFIG_1.3.1 := $(if $(filter strip,$(VARIANT)),signoff/mld_metal_strip.toml,signoff/mld_metal.toml)
CONFIG_1.4 := $(if $(filter strip,$(VARIANT)),signoff/mld_power_strip.toml,signoff/mld_power.toml)
SIGNOFF_CONFIG := $(CONFIG_$(RELEASE))
$(if $(SIGNOFF_CONFIG),,$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.3.1 or 1.4, not $(RELEASE)))
GRADE_RELEASES := 1.2 1.3 1.3.1 1.4
SPARE_RELEASES := 1.3 1.3.1 1.4

# The grade's layouts, its sources and its constraints. The layout scripts
# take the grade from MLD_GRADE, and the spare pool from MLD_SPARES.
ifneq ($(filter $(RELEASE),$(GRADE_RELEASES)),)
export MLD_GRADE := 1250
LAYOUT_ROOT := $(BUILD_ROOT)/$(if $(filter 1.4,$(RELEASE)),power,$(if $(filter 1.3.1,$(RELEASE)),metal,$(if $(filter 1.3,$(RELEASE)),spare,g1250)))
FUNC_SDC := constraints/mld_1250_func.sdc
SHIFT_SDC := constraints/mld_1250_shift.sdc
else
export MLD_GRADE := 1125
LAYOUT_ROOT := $(BUILD_ROOT)
FUNC_SDC := constraints/mld_func.sdc
SHIFT_SDC := constraints/mld_shift.sdc
endif
export MLD_SPARES := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),1,0)
export MLD_METAL := $(if $(filter 1.3.1,$(RELEASE)),1,0)
export MLD_POWER := $(if $(filter 1.4,$(RELEASE)),1,0)
OUT := $(LAYOUT_ROOT)/$(VARIANT)
SIGNOFF_ARGS ?=
SIGNOFF := env -u MLD_SCAN_ENABLE_FREE signoff
SIGNOFF_CORES ?= 4
CI_CHECKS ?= lock,design,bench,coverage,mutants

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH := $(call design,d["bench"]["files"])
MODELS := $(wildcard models/*.sv)
$(if $(RTL),,$(error design.json lists no RTL files))

# Release 1.1's RTL is release 1.0's with the patches in eco/, in a copy.
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_RTL := $(RTL:%=$(ECO_SRC)/%)

# The grade's sources are release 1.1's, patched the same way, with any
# change of its own in GRADE_PATCHES on top.
GRADE_SRC := $(BUILD_ROOT)/g1250/src
GRADE_RTL := $(RTL:%=$(GRADE_SRC)/%)
GRADE_PATCHES :=

# Release 1.3's sources are release 1.2's with the revision field on top.
SPARE_SRC := $(BUILD_ROOT)/spare/src
SPARE_RTL := $(foreach file,$(RTL),$(if $(filter rtl/mld_regs.sv,$(file)),$(SPARE_SRC)/rtl/mld_revision.sv) $(SPARE_SRC)/$(file))
SPARE_PATCHES := spare/revision_rtl.patch

# Release 1.3.1's sources are release 1.3's with the saturation mask and
# revision 0x02 on top.
METAL_SRC := $(BUILD_ROOT)/metal/src
METAL_RTL := $(subst $(SPARE_SRC)/,$(METAL_SRC)/,$(SPARE_RTL))
METAL_PATCHES := eco/mask_saturation_rtl.patch $(wildcard eco/mask_saturation_bench.patch)

# Release 1.4's sources are release 1.3.1's with the clock gates of the
# macros and of some register groups on top, the response word left out of
# the core reset, and the bench's read of ID cut by a core reset.
POWER_SRC := $(BUILD_ROOT)/power/src
POWER_RTL := $(subst $(SPARE_SRC)/,$(POWER_SRC)/,$(SPARE_RTL))
POWER_PATCHES := power/macro_clock_gates.patch power/register_clock_gates.patch power/response_word_rtl.patch tb/reset_read_bench.patch

# Release 1.1's outline, macro row and pins are inputs of the grade, kept in
# flow/release_1.1 as copies of the files that release 1.1's build writes:
# the base's sizing and each revision's hand-off pin file. make
# release-1.1-inputs writes them from a build of release 1.1, and make
# release-1.1-inputs-check compares them with that build.
GRADE_FIXED_INPUTS := flow/release_1.1/sizing.tcl flow/release_1.1/pins_base.csv flow/release_1.1/pins_strip.csv
RELEASE_1.1_FILES := $(BUILD_ROOT)/base/sizing.tcl $(BUILD_ROOT)/eco/base/views/mld_top.pins.csv \
  $(BUILD_ROOT)/eco/strip/views/mld_top.pins.csv
# Release 1.1's finished base layout, which the grade base's frozen table reads,
# and release 1.2's, which release 1.3's base keeps the ports, pins and
# outline of.
RELEASE_1.1_BASE := $(BUILD_ROOT)/eco/base/final.def
RELEASE_1.2_BASE := $(BUILD_ROOT)/g1250/base/final.def

RELEASE_RTL_1.0 := $(RTL)
RELEASE_RTL_1.1 := $(ECO_RTL)
RELEASE_RTL_1.2 := $(GRADE_RTL)
RELEASE_RTL_1.3 := $(SPARE_RTL)
RELEASE_RTL_1.3.1 := $(METAL_RTL)
RELEASE_RTL_1.4 := $(POWER_RTL)
RELEASE_RTL := $(RELEASE_RTL_$(RELEASE))
RELEASE_SRC_1.2 := $(GRADE_SRC)
RELEASE_SRC_1.3 := $(SPARE_SRC)
RELEASE_SRC_1.3.1 := $(METAL_SRC)
RELEASE_SRC_1.4 := $(POWER_SRC)
RELEASE_SRC := $(RELEASE_SRC_$(RELEASE))
# Synthesis reads the RTL of release 1.0 for releases 1.0 and 1.1, whose
# layouts are release 1.0's, and each grade release's own for the grade.
SYNTH_RTL := $(if $(filter $(RELEASE),$(GRADE_RELEASES)),$(RELEASE_RTL),$(RTL))

.DELETE_ON_ERROR:
.PHONY: all synth eq eq-place early bench formal sim check-floorplan ci signoff clean FORCE

all: synth

# STAMPS
# A stamp holds the digest of a stage's inputs and is rewritten only when that changes, so a
# stage is redone when the content of an input changes, not when its date does. Synthesis and
# the layout stages up to finishing are keyed so. The ECO rewrites the finished layout in
# place, so it and what reads its output (GDS, views, the saturation ECO and the checks of
# the finished layout) are keyed to dates, and a copy of the project whose scripts are newer
# than its layout runs them again unless make is given -o on their outputs. Each run writes
# its digest to a file of its own first, so that two makes of one tree can share a stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1) && echo "$(2)"; } > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
# Release 1.3 changes release 1.2's text by a few lines, and is built like
# release 1.2 from the choices that its synthesis wrote. Without them the
# netlist came out 1,796 cells and 126 um2 larger.
SYNTH_LIKE := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),$(BUILD_ROOT)/g1250/base/synth/choices.txt)

$(OUT)/synth.inputs: $(SYNTH_RTL) $(SYNTH_LIKE) FORCE
	$(call stamp,$(SYNTH_RTL) $(SYNTH_LIKE) $(FUNC_SDC) $(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(OUT)/synth.v: $(OUT)/synth.inputs
	rm -rf $(OUT)/synth
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(SYNTH_LIKE) $(SYNTH) $(OUT) $(SYNTH_RTL) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	$(if $(SYNTH_LIKE),@$(SYNTH_LIKE_CHECK) $(OUT)/synth.log || { echo "synthesis built some operators unlike release 1.2"; rm -f $@; exit 1; })
	@grep -E 'FLOW-040' $(OUT)/synth.log
	@cat $(OUT)/synth/vt.txt

synth: $(OUT)/synth.v

# EQUIVALENCE
# eq proves the synthesized netlist, eq-place the netlist that the flow leaves after global placement.
$(OUT)/eq.inputs: $(OUT)/synth.v FORCE
	$(call stamp,$(SYNTH_RTL) $(OUT)/synth.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(OUT)/eq.pass: $(OUT)/eq.inputs
	$(EQUIV) $(OUT)/eq $(OUT)/synth.v $(OUT)/synth/stages $(OUT)/synth/libraries.txt $(SYNTH_RTL)
	touch $@

eq: $(OUT)/eq.pass

$(OUT)/eq-place.inputs: $(OUT)/place.v $(OUT)/synth.v FORCE
	$(call stamp,$(SYNTH_RTL) $(OUT)/place.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(OUT)/eq-place.pass: $(OUT)/eq-place.inputs
	$(EQUIV) $(OUT)/eq-place $(OUT)/place.v $(OUT)/synth/stages $(OUT)/synth/libraries.txt $(SYNTH_RTL)
	touch $@

eq-place: $(OUT)/eq-place.pass

# LAYOUT
# The layout targets (floorplan, place and the files they write) come from the flow's own include.
-include flow/flow.mk
include scripts/checks.mk

check-floorplan: $(OUT)/place.def
	$(PNR) scripts/check_floorplan.tcl

# SIGN-OFF CHECKS
# early judges the constraints on the placed layout once the flow exists, else on the netlist,
# under release 1.0's configuration for releases 1.0 and 1.1, whose placed layouts are release
# 1.0's, and under the grade's own for the grade.
EARLY_INPUT := $(if $(wildcard flow/flow.mk),$(OUT)/place.def,$(OUT)/synth.v)
EARLY_CONFIG := $(if $(filter $(RELEASE),$(GRADE_RELEASES)),$(SIGNOFF_CONFIG),$(CONFIG_1.0))

early: $(EARLY_INPUT) $(if $(RELEASE_SRC),$(RELEASE_SRC)/design.json)
	$(SIGNOFF) run $(EARLY_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --early $(EARLY_INPUT) \
	  --out $(BUILD_ROOT)/signoff/early-$(RELEASE)-$(VARIANT)

bench:
	$(SIGNOFF) run $(CONFIG_1.0) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) \
	  --only $(CI_CHECKS) --out $(BUILD_ROOT)/signoff/bench-$(VARIANT)

# FORMAL
# The slot proof runs twice, by property-directed reachability and by k-induction.
FORMAL_TASKS := pdr induction
FORMAL_ROOT := $(BUILD_ROOT)/formal

# The two survivors of the mutants check each have a proof that no output of
# their unit changes, a control that must fail and a cover that the mutated
# register does differ. The mutated unit is the RTL with a patch from formal/,
# applied to a copy in the unit's stage folder, and the resampler's runs are
# repeated on the sources of release 1.1.
MUTANT_FILES := formal/azimuth_mutant_check.sv formal/azimuth_fetched_word.sby \
  formal/resample_mutant_check.sv formal/resample_addr_low.sby
MUTANT_BASE := fetched_word.pass fetched_word_differs.pass fetched_word_odd.fail \
  addr_low.pass addr_low_differs.pass addr_low_free.fail
MUTANT_ECO := addr_low_eco.pass addr_low_eco_differs.pass addr_low_eco_free.fail
MUTANT_RUNS := $(MUTANT_BASE) $(MUTANT_ECO)

formal: $(FORMAL_TASKS:%=$(FORMAL_ROOT)/%.pass) $(MUTANT_RUNS:%=$(FORMAL_ROOT)/%)

$(FORMAL_TASKS:%=$(FORMAL_ROOT)/%.pass): $(FORMAL_ROOT)/%.pass: formal/azimuth_slots.sby formal/azimuth_slots_check.sv $(RTL) $(MODELS)
	@mkdir -p $(@D)
	cd formal && sby -f -d $(abspath $(FORMAL_ROOT))/$* azimuth_slots.sby $* > $(abspath $(FORMAL_ROOT))/$*.log 2>&1 \
	  || { tail -20 $(abspath $(FORMAL_ROOT))/$*.log; exit 1; }
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_ROOT)/$*.log
	touch $@

# Mutant stages
$(FORMAL_ROOT)/mutants/stage.done: $(MUTANT_FILES) formal/azimuth_fetched_word.patch formal/resample_addr_low.patch \
  $(RTL) $(MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL) $(MODELS) $(MUTANT_FILES) $(@D)/
	cd $(@D) && patch -s -F0 -o mld_azimuth_mutant.sv mld_azimuth.sv $(abspath formal/azimuth_fetched_word.patch)
	cd $(@D) && patch -s -F0 -o mld_resample_mutant.sv mld_resample.sv $(abspath formal/resample_addr_low.patch)
	touch $@

$(FORMAL_ROOT)/mutants_eco/stage.done: $(MUTANT_FILES) formal/resample_addr_low.patch $(ECO_SRC)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL:%=$(ECO_SRC)/%) $(MODELS:%=$(ECO_SRC)/%) $(MUTANT_FILES) $(@D)/
	cd $(@D) && patch -s -F0 -o mld_resample_mutant.sv mld_resample.sv $(abspath formal/resample_addr_low.patch)
	touch $@

# Mutant runs
# Each run is an sby task of the same name, run in its stage folder.
$(MUTANT_BASE:%=$(FORMAL_ROOT)/%): $(FORMAL_ROOT)/mutants/stage.done
$(MUTANT_ECO:%=$(FORMAL_ROOT)/%): $(FORMAL_ROOT)/mutants_eco/stage.done
$(FORMAL_ROOT)/fetched_word%: MUTANT_SBY := azimuth_fetched_word.sby
$(FORMAL_ROOT)/addr_low%: MUTANT_SBY := resample_addr_low.sby

$(filter %.pass,$(MUTANT_RUNS:%=$(FORMAL_ROOT)/%)): $(FORMAL_ROOT)/%.pass:
	cd $(<D) && sby -f -d $(abspath $(FORMAL_ROOT))/$* $(MUTANT_SBY) $* > $(abspath $(FORMAL_ROOT))/$*.log 2>&1 \
	  || { tail -20 $(abspath $(FORMAL_ROOT))/$*.log; exit 1; }
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_ROOT)/$*.log
	touch $@

# A control is good only when sby reports a counterexample (exit code 2), so a
# pass, an error or a time-out stops make.
$(filter %.fail,$(MUTANT_RUNS:%=$(FORMAL_ROOT)/%)): $(FORMAL_ROOT)/%.fail:
	cd $(<D) && sby -f -d $(abspath $(FORMAL_ROOT))/$* $(MUTANT_SBY) $* > $(abspath $(FORMAL_ROOT))/$*.log 2>&1; \
	  test $$? -eq 2 || { tail -20 $(abspath $(FORMAL_ROOT))/$*.log; exit 1; }
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_ROOT)/$*.log
	touch $@

# SIMULATION
# make sim T=name [SEED=n] runs one test of the testbench.
T ?= workload
SEED ?= 1

sim:
	$(SIM) --seed $(SEED) $(MODELS) $(RTL) $(BENCH) +test=$(T) +seed=$(SEED)

# README PICTURE
# The README shows the placed base revision, drawn at 1,600 pixels and scaled
# down, since cells are not drawn in a smaller view.
doc/images/place_base.png: $(BUILD_ROOT)/base/place.png
	convert $< -resize 800x -colors 64 $@

# The signal metals of each finished revision, drawn from its GDS: release
# 1.0's, and release 1.1's (final_eco_base.png).
doc/images/final_eco_%.png: $(BUILD_ROOT)/eco/%/final.png
	convert $< -colors 64 $@

doc/images/final_%.png: $(BUILD_ROOT)/%/final.png
	convert $< -colors 64 $@

# The floorplan of the grade's finished base, drawn from its DEF: the macro
# row, the cell area and the routes on M5 to M7. The DEF comes from a run
# with RELEASE=1.2, and this rule never rebuilds it.
$(BUILD_ROOT)/g1250/base/floorplan.png: $(BUILD_ROOT)/g1250/base/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --lef $(GDS_LEFS) --out $@ \
	  > $(@D)/floorplan_picture.log 2>&1 || { tail -20 $(@D)/floorplan_picture.log; exit 1; }
	@grep -E '^PICTURE' $(@D)/floorplan_picture.log

doc/images/floorplan_1250_base.png: $(BUILD_ROOT)/g1250/base/floorplan.png
	convert $< -resize 800x -colors 64 $@

# Release 1.3's finished base in the same way, with the spare cells and the
# revision field's tie cells marked. The DEF comes from a run with
# RELEASE=1.3.
$(BUILD_ROOT)/spare/base/floorplan.png: $(BUILD_ROOT)/spare/base/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --lef $(GDS_LEFS) --out $@ --mark spare_ u_regs.u_revision \
	  > $(@D)/floorplan_picture.log 2>&1 || { tail -20 $(@D)/floorplan_picture.log; exit 1; }
	@grep -E '^PICTURE' $(@D)/floorplan_picture.log

doc/images/floorplan_spare_base.png: $(BUILD_ROOT)/spare/base/floorplan.png
	convert $< -resize 800x -colors 64 $@

# Release 1.4's finished base with the clock gates that it adds marked: the
# 13 macros' gates and those of the seven register groups. The DEF comes
# from a run with RELEASE=1.4.
POWER_GATES := (u_clock_gate|u_capture_gate|u_range[.]u_cfg_gate|u_frame_cfg_gate|u_out_cfg_gate|u_head_gate|u_next_gate)[.]u_icg$$

$(BUILD_ROOT)/power/base/floorplan.png: $(BUILD_ROOT)/power/base/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --lef $(GDS_LEFS) --out $@ --mark-pattern '$(POWER_GATES)' \
	  > $(@D)/floorplan_picture.log 2>&1 || { tail -20 $(@D)/floorplan_picture.log; exit 1; }
	@grep -E '^PICTURE' $(@D)/floorplan_picture.log

doc/images/floorplan_power_base.png: $(BUILD_ROOT)/power/base/floorplan.png
	convert $< -resize 800x -colors 64 $@

# Release 1.3.1's change in each revision: the cluster that it took and the
# nets that it routed, drawn from the finished DEF of a run with
# RELEASE=1.3.1, which this rule never rebuilds.
$(BUILD_ROOT)/metal/%/metal_change.png: $(BUILD_ROOT)/metal/%/final.def scripts/metal_picture.py
	$(PYTHON_EXE) scripts/metal_picture.py --def $< --lef $(GDS_LEFS) --nets $(@D)/nets.txt --binding $(@D)/binding.txt \
	  --out $@ > $(@D)/metal_picture.log 2>&1 || { tail -20 $(@D)/metal_picture.log; exit 1; }
	@grep -E '^PICTURE' $(@D)/metal_picture.log

doc/images/metal_change_%.png: $(BUILD_ROOT)/metal/%/metal_change.png
	convert $< -resize 1000x -colors 64 $@

# CONTINUOUS INTEGRATION
# A step named target@VAR=value runs with that setting. CI takes the release
# under work, 1.4: its bench with coverage and mutants, the bench again at
# three lanes, and its base through
# global placement with the equivalence proofs, early sign-off, floorplan
# check and scan flush. Release 1.2's synthesis runs on the way, since the
# grade's later releases are synthesized like it. The steps of the older
# releases run in their own make signoff. The bench runs beside the layout
# steps, in a log of its own that is printed at the end.
CI_RELEASE := 1.4
CI_BACKGROUND := bench-power
CI_STEPS := $(addsuffix @RELEASE=$(CI_RELEASE),xcheck bench-lanes synth eq place eq-place early check-floorplan scan-flush)
CI_DIR := $(BUILD_ROOT)/ci

ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(RELEASE_SRC_$(CI_RELEASE))/design.json || { echo "0 passed, 1 failed"; exit 1; }
	@for step in $(CI_BACKGROUND); do \
	  { $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; echo $$? > $(CI_DIR)/$$step.status; } & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  target=$${step%%@*}; setting=$${step#*@}; \
	  if [ "$$setting" = "$$step" ]; then setting=""; fi; \
	  if $(MAKE) --no-print-directory $$target $$setting; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# make signoff [VARIANT=strip] [RELEASE=1.0] builds every stage of the
# revision, from synthesis to the GDS and the hand-off views, with the
# saturation ECO for release 1.1, runs the sign-off command whole and then
# the project's own checks on the finished layout: the scan flush on the
# scan-inserted and the final netlist, the four-state reset check on the
# release's RTL, the targets, the clock-tree check and, for the strip, the
# pin comparison of the two finished revisions. Every check runs, and the
# target fails unless the command says SIGNOFF PASS and every own check
# passes. SIGNOFF_ARGS=--record has the command write its figures to
# runs/signoff.csv.
SIGNOFF_LOG = $(BUILD_ROOT)/checks/signoff-$(RELEASE)-$(VARIANT).log
SIGNOFF_OWN := scan-flush@NETLIST=$(LAYOUT_ROOT)/base/scan.v scan-flush@NETLIST=$(LAYOUT_DIR)/final.v xcheck \
  targets@TARGETS_DB=$(LAYOUT_DIR)/final.odb check-clock-tree
ifeq ($(VARIANT),strip)
SIGNOFF_OWN += pins-compare-final
endif
# The grade's pins and die equal release 1.1's in both revisions, and the
# strip's run rebuilds release 1.1 to compare the grade's inputs with it.
ifneq ($(filter $(RELEASE),$(GRADE_RELEASES)),)
SIGNOFF_OWN += pins-release
ifeq ($(VARIANT),strip)
SIGNOFF_OWN += release-1.1-inputs-check
endif
endif
# Release 1.3 plans the scan_en tree's latency, and its check judges it.
# The revision field is proved to change by metal alone.
ifneq ($(filter $(RELEASE),$(SPARE_RELEASES)),)
SIGNOFF_OWN += scan-enable-tree revision-swap
endif
# Release 1.3.1 proves its finished netlist against the patched RTL, and
# lists the masks that differ from release 1.3's.
ifeq ($(RELEASE),1.3.1)
SIGNOFF_OWN += eq-metal changed-masks compare-wiring metal-timing
endif
# The steps that CI ran for the older releases: the proofs of the netlists
# that a release synthesizes and places, the slot and mutant proofs of
# releases 1.0 and 1.1, release 1.3's proof against release 1.2's RTL, and
# every bench test at 800 ps for the grade. Release 1.4 proves its final
# netlist too.
ifneq ($(filter $(RELEASE),1.0 1.2 1.3 1.4),)
ifeq ($(VARIANT),base)
SIGNOFF_OWN += eq eq-place
endif
endif
ifneq ($(filter $(RELEASE),1.0 1.1),)
SIGNOFF_OWN += formal
endif
ifeq ($(RELEASE),1.1)
SIGNOFF_OWN += eq-eco
endif
ifeq ($(RELEASE),1.3)
SIGNOFF_OWN += eq-revision
endif
ifneq ($(filter $(RELEASE),$(GRADE_RELEASES)),)
SIGNOFF_OWN += bench-800
endif
ifeq ($(RELEASE),1.4)
SIGNOFF_OWN += eq-final bench-lanes
ifeq ($(VARIANT),strip)
SIGNOFF_OWN += refit-check
endif
endif
# The floorplan check runs on the placed layout of every release, and on
# the finished one where a spare pool is to be judged.
SIGNOFF_OWN += check-floorplan
ifneq ($(filter $(RELEASE),$(SPARE_RELEASES)),)
SIGNOFF_OWN += check-floorplan@CHECK_DESIGN=$(LAYOUT_DIR)/final.def
endif

SIGNOFF_INPUTS_1.1 := $(ECO_SRC)/design.json $(ECO_ROOT)/synth.v
SIGNOFF_INPUTS_1.2 := $(GRADE_SRC)/design.json $(if $(filter base,$(VARIANT)),$(RELEASE_1.1_BASE))
SIGNOFF_INPUTS_1.3 := $(SPARE_SRC)/design.json $(if $(filter base,$(VARIANT)),$(RELEASE_1.2_BASE))
SIGNOFF_INPUTS_1.3.1 := $(METAL_SRC)/design.json $(LAYOUT_ROOT)/base/synth.v $(BUILD_ROOT)/spare/$(VARIANT)/final.def
SIGNOFF_INPUTS_1.4 := $(POWER_SRC)/design.json $(BUILD_ROOT)/spare/$(VARIANT)/final.def

signoff: $(LAYOUT_DIR)/eco.done $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/views.done $(SIGNOFF_INPUTS_$(RELEASE))
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); \
	tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || failed="sign-off"; \
	for check in $(SIGNOFF_OWN); do \
	  target=$${check%%@*}; setting=$${check#*@}; \
	  if [ "$$setting" = "$$check" ]; then setting=""; fi; \
	  if $(MAKE) --no-print-directory $$target $$setting; then echo "PASS $$check"; \
	  else echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff $(RELEASE) $(VARIANT): failed:$$failed"; exit 1; fi; \
	echo "make signoff $(RELEASE) $(VARIANT): the command and every own check passed"

# RELEASE 1.1
# The saturation flag comes as an ECO on the released layouts, so the RTL
# and scripts of release 1.0 stay as they are. Its RTL and testbench changes
# are patches in eco/, applied to a copy of the sources, and the sign-off
# configuration of each changed revision reads that copy.
ECO_PATCHES := eco/saturation_rtl.patch $(wildcard eco/saturation_bench.patch)

.PHONY: eco-sources bench-eco eq-eco

$(ECO_SRC)/design.json: $(ECO_PATCHES) scripts/patch_sources.py design.json $(RTL) $(BENCH) $(MODELS)
	python3 scripts/patch_sources.py --out $(ECO_SRC) --patch $(ECO_PATCHES)

# 1.25 GHZ GRADE
# The grade's sources: release 1.1's, with the grade's own patches on top.
# The bench keeps the clock of the design description, and the sign-off
# configuration runs the workload for power at 800 ps. The description
# names the grade's constraints.
$(GRADE_SRC)/design.json: $(ECO_PATCHES) $(GRADE_PATCHES) scripts/patch_sources.py design.json $(RTL) $(BENCH) $(MODELS)
	python3 scripts/patch_sources.py --out $(GRADE_SRC) --patch $(ECO_PATCHES) $(GRADE_PATCHES) --sdc constraints/mld_1250_func.sdc

# RELEASE 1.3
# Release 1.2's sources with the revision field, and the grade's clock in the
# design description, so that sign-off runs the bench at 800 ps.
$(SPARE_SRC)/design.json: $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) scripts/patch_sources.py design.json $(RTL) $(BENCH) $(MODELS)
	python3 scripts/patch_sources.py --out $(SPARE_SRC) --patch $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) \
	  --sdc constraints/mld_1250_func.sdc --period clk=0.8

$(SPARE_RTL): $(SPARE_SRC)/design.json

# RELEASE 1.3.1
$(METAL_SRC)/design.json: $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) scripts/patch_sources.py design.json $(RTL) $(BENCH) $(MODELS)
	python3 scripts/patch_sources.py --out $(METAL_SRC) --patch $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) \
	  --sdc constraints/mld_1250_func.sdc --period clk=0.8

$(METAL_RTL): $(METAL_SRC)/design.json

# RELEASE 1.4
$(POWER_SRC)/design.json: $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) scripts/patch_sources.py design.json $(RTL) $(BENCH) $(MODELS)
	python3 scripts/patch_sources.py --out $(POWER_SRC) --patch $(ECO_PATCHES) $(GRADE_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) \
	  --sdc constraints/mld_1250_func.sdc --period clk=0.8

$(POWER_RTL): $(POWER_SRC)/design.json

.PHONY: power-sources refit-check
power-sources: $(POWER_SRC)/design.json

# Release 1.4's [frozen] start is release 1.3's finished revision, which a
# sub-make builds, checked against the digests recorded with release 1.3.
ifeq ($(RELEASE),1.4)
$(BUILD_ROOT)/spare/$(VARIANT)/final.def: FORCE
	$(MAKE) --no-print-directory RELEASE=1.3 VARIANT=$(VARIANT) eco gds
	@cd $(BUILD_ROOT)/spare && grep " $(VARIANT)/final.def" $(abspath flow/release_1.3/final_digests.txt) | md5sum -c - \
	  || { echo "release 1.3's $(VARIANT) differs from the recorded digests, so it is not the start of release 1.4"; exit 1; }
endif

# eq-final proves the finished netlist of release 1.4's revision.
$(LAYOUT_DIR)/eq-final.pass: $(LAYOUT_DIR)/eco.done $(LAYOUT_DIR)/final.v $(LAYOUT_ROOT)/base/synth.v $(EQUIV_INPUTS)
	@echo "$(EQUIV) $(LAYOUT_DIR)/eq-final $(LAYOUT_DIR)/final.v ..."
	@$(EQUIV) $(LAYOUT_DIR)/eq-final $(LAYOUT_DIR)/final.v $(LAYOUT_ROOT)/base/synth/stages $(LAYOUT_ROOT)/base/synth/libraries.txt $(SYNTH_RTL) \
	  || { echo "EQ-FINAL $(VARIANT): the finished netlist is not proved equal to the RTL"; exit 1; }
	@echo "EQ-FINAL $(VARIANT): the finished netlist is equal to the RTL"
	touch $@

.PHONY: eq-final
eq-final: $(if $(filter 1.4,$(RELEASE)),$(LAYOUT_DIR)/eq-final.pass)
	@test "$(RELEASE)" = 1.4 || { echo "eq-final needs RELEASE=1.4"; exit 1; }

# make power-whole RELEASE=1.4 [VARIANT=strip] measures the finished
# revision's power over the whole workload run, the measure of release
# 1.3.1, and make power-window RELEASE=1.3.1 release 1.3.1's in release
# 1.4's window. Each writes power/instances.tsv and report.json to
# build/signoff/power-RELEASE-VARIANT, which scripts/power_by_unit.py sums.
POWER_COMPARE_1.4 := signoff/mld_power_whole.toml
POWER_COMPARE_1.3.1 := signoff/mld_metal_window.toml

.PHONY: power-whole power-window
power-whole power-window: $(LAYOUT_DIR)/eco.done
	@test -n "$(POWER_COMPARE_$(RELEASE))" || { echo "$@ needs RELEASE=1.4 (power-whole) or RELEASE=1.3.1 (power-window)"; exit 1; }
	$(SIGNOFF) run $(POWER_COMPARE_$(RELEASE)) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --only power \
	  --out $(BUILD_ROOT)/signoff/power-$(RELEASE)-$(VARIANT) | tee $(BUILD_ROOT)/signoff/power-$(RELEASE)-$(VARIANT).log
	@grep -q '^PASS  power' $(BUILD_ROOT)/signoff/power-$(RELEASE)-$(VARIANT).log

# make refit-check RELEASE=1.4 VARIANT=strip runs sign-off's frozen check of
# the strip against the base's final netlist (signoff/mld_power_refit.toml).
refit-check: $(if $(filter 1.4,$(RELEASE)),$(LAYOUT_ROOT)/strip/eco.done)
	@test "$(RELEASE)" = 1.4 || { echo "refit-check needs RELEASE=1.4"; exit 1; }
	$(SIGNOFF) run signoff/mld_power_refit.toml -j $(SIGNOFF_CORES) --only frozen --out $(BUILD_ROOT)/signoff/refit-strip-power \
	  | tee $(BUILD_ROOT)/signoff/refit-strip-power.log
	@grep -q '^PASS  frozen' $(BUILD_ROOT)/signoff/refit-strip-power.log

.PHONY: metal-sources eq-metal changed-masks
metal-sources: $(METAL_SRC)/design.json

# make eq-metal RELEASE=1.3.1 [VARIANT=strip] proves the finished netlist
# equal to the patched RTL. The proof's copy gives the flop that holds
# CTRL.MASK_SATURATION the register's name in the patched RTL's synthesis,
# since the proof found no pairing of registers under its spare name.
ifeq ($(RELEASE),1.3.1)
$(LAYOUT_DIR)/proof.v: $(LAYOUT_DIR)/eco.done $(LAYOUT_DIR)/binding.txt scripts/name_register.py
	python3 scripts/name_register.py --netlist $(LAYOUT_DIR)/final.v --instance $$(awk '$$1 == "mask" {print $$2}' $(LAYOUT_DIR)/binding.txt) \
	  --name '$(METAL_REGISTER)' --out $@

$(LAYOUT_DIR)/eq-metal.pass: $(LAYOUT_DIR)/proof.v $(LAYOUT_ROOT)/base/synth.v $(EQUIV_INPUTS)
	@echo "$(EQUIV) $(LAYOUT_DIR)/eq-metal $< ..."
	@$(EQUIV) $(LAYOUT_DIR)/eq-metal $< $(LAYOUT_ROOT)/base/synth/stages $(LAYOUT_ROOT)/base/synth/libraries.txt $(METAL_RTL) \
	  || { echo "EQ-METAL $(VARIANT): the finished netlist is not proved equal to the patched RTL"; exit 1; }
	@echo "EQ-METAL $(VARIANT): the finished netlist is equal to the patched RTL"
	touch $@
endif

eq-metal: $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/eq-metal.pass)
	@test "$(RELEASE)" = 1.3.1 || { echo "eq-metal needs RELEASE=1.3.1"; exit 1; }

# make metal-timing RELEASE=1.3.1 [VARIANT=strip] times the paths through
# the change at SS, TT and FF in both modes, each in a session of its own,
# and fails on a negative slack there.
.PHONY: metal-timing
metal-timing: $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/eco.done) scripts/metal_timing.tcl
	@test "$(RELEASE)" = 1.3.1 || { echo "metal-timing needs RELEASE=1.3.1"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/checks
	@failed=0; \
	for corner in SS TT FF; do for mode in func shift; do \
	  log=$(LAYOUT_DIR)/checks/metal_timing_$${mode}_$$corner.log; \
	  TIMING_CORNER=$$corner TIMING_MODE=$$mode $(PNR) scripts/metal_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^TIMING' $$log || { tail -5 $$log; failed=1; }; \
	done; done; \
	exit $$failed

# make compare-wiring RELEASE=1.3.1 [VARIANT=strip] compares every net's
# metal in the finished DEF with release 1.3's, and fails if a net that the
# change does not list has moved.
.PHONY: compare-wiring
compare-wiring: $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/eco.done) scripts/compare_wiring.py
	@test "$(RELEASE)" = 1.3.1 || { echo "compare-wiring needs RELEASE=1.3.1"; exit 1; }
	python3 scripts/compare_wiring.py --before $(BUILD_ROOT)/spare/$(VARIANT)/final.def --after $(LAYOUT_DIR)/final.def \
	  --route $(LAYOUT_DIR)/nets.txt

# make changed-masks RELEASE=1.3.1 [VARIANT=strip] compares the finished GDS
# with release 1.3's layer by layer, and fails if a base layer differs.
changed-masks: $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/final.gds $(BUILD_ROOT)/spare/$(VARIANT)/final.gds) scripts/compare_masks.py
	@test "$(RELEASE)" = 1.3.1 || { echo "changed-masks needs RELEASE=1.3.1"; exit 1; }
	$(PYTHON_EXE) scripts/compare_masks.py --old $(BUILD_ROOT)/spare/$(VARIANT)/final.gds --new $(LAYOUT_DIR)/final.gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(LAYOUT_DIR)/views/mld_top.masks.csv

ifneq ($(filter $(RELEASE),$(SPARE_RELEASES)),)
$(RELEASE_1.2_BASE):
	$(MAKE) --no-print-directory RELEASE=1.2 VARIANT=base eco

$(SYNTH_LIKE): FORCE
	$(MAKE) --no-print-directory RELEASE=1.2 VARIANT=base synth
endif

# make eq-revision RELEASE=1.3 proves release 1.3's netlist equal to
# release 1.2's RTL too, so that the revision field changes no function.
$(LAYOUT_ROOT)/base/eq-revision.pass: $(OUT)/synth.v $(GRADE_SRC)/design.json $(EQUIV_INPUTS)
	$(EQUIV) $(LAYOUT_ROOT)/base/eq-revision $(OUT)/synth.v $(OUT)/synth/stages $(OUT)/synth/libraries.txt $(GRADE_RTL)
	touch $@

.PHONY: eq-revision
eq-revision: $(if $(filter 1.3,$(RELEASE)),$(LAYOUT_ROOT)/base/eq-revision.pass)
	@test "$(RELEASE)" = 1.3 || { echo "eq-revision needs RELEASE=1.3"; exit 1; }

# make revision-swap RELEASE=1.3 [VARIANT=strip] moves revision bits to the
# other tie cell of their pair in a copy of the finished netlist, as a
# metal-only change would, and proves the copy equal to the RTL with the
# revision byte changed to match: all eight bits (0xFE), and bit 1 alone
# (0x03). The changed RTL is synthesized first for the proof's hints, since
# the hints of the unchanged RTL left the proof without an answer.
REVISION_MASKS := ff 02

.PHONY: revision-swap
# Release 1.3.1 swaps from its own revision, 0x02, in the proof's copy of
# its netlist (see eq-metal).
REVISION_NETLIST = $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/proof.v,$(LAYOUT_DIR)/final.v)

revision-swap: $(LAYOUT_DIR)/eco.done $(RELEASE_SRC)/design.json scripts/swap_revision.py $(EQUIV_INPUTS) \
  $(if $(filter 1.3.1,$(RELEASE)),$(LAYOUT_DIR)/proof.v)
	@test -n "$(filter $(RELEASE),$(SPARE_RELEASES))" || { echo "revision-swap needs RELEASE=1.3 or 1.3.1"; exit 1; }
	@failed=""; \
	for mask in $(REVISION_MASKS); do \
	  dir=$(LAYOUT_DIR)/revision-$$mask; rm -rf $$dir; mkdir -p $$dir; \
	  python3 scripts/swap_revision.py --netlist $(REVISION_NETLIST) --mask $$mask --out $$dir/final.v \
	    --sources $(RELEASE_SRC) --sources-out $$dir/src || { failed="$$failed $$mask"; continue; }; \
	  SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(SYNTH_LIKE) $(SYNTH) $$dir/hints $(subst $(RELEASE_SRC),$$dir/src,$(RELEASE_RTL)) \
	    > $$dir/hints.log 2>&1 || { tail -5 $$dir/hints.log; failed="$$failed $$mask"; continue; }; \
	  if $(EQUIV) $$dir/eq $$dir/final.v $$dir/hints/synth/stages $$dir/hints/synth/libraries.txt \
	    $(subst $(RELEASE_SRC),$$dir/src,$(RELEASE_RTL)) > $$dir/eq.log 2>&1; then \
	    echo "REVISION mask $$mask: moved netlist equal to the RTL with the changed revision"; \
	  else tail -5 $$dir/eq.log; echo "REVISION mask $$mask: FAIL"; failed="$$failed $$mask"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "revision-swap $(VARIANT): failed:$$failed"; exit 1; fi

# make bench-800 RELEASE=1.2 (or 1.3) runs every test of the bench on the
# release's RTL with the core clock at 800 ps, in the simulator, one run a
# test.
BENCH_800_DIR := $(LAYOUT_ROOT)/bench-800-$(VARIANT)
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(RELEASE_SRC)/design.json"))["bench"]["plusargs"]))')

.PHONY: bench-800

bench-800: $(RELEASE_SRC)/design.json
	@test -n "$(RELEASE_SRC)" || { echo "bench-800 needs RELEASE=1.2 or 1.3"; exit 1; }
	@mkdir -p $(BENCH_800_DIR)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(SIM) --seed 1 $(MODELS:%=$(RELEASE_SRC)/%) $(RELEASE_RTL) $(BENCH:%=$(RELEASE_SRC)/%) +test=$$test +seed=1 +period_ns=0.8 \
	    > $(BENCH_800_DIR)/$$test.log 2>&1 && grep -q '^BENCH PASS' $(BENCH_800_DIR)/$$test.log \
	    && echo "PASS $$test at 800 ps" || { echo "FAIL $$test at 800 ps"; grep -m3 '^ERROR' $(BENCH_800_DIR)/$$test.log; failed="$$failed $$test"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-800: failed:$$failed"; exit 1; fi

# make bench-lanes RELEASE=1.4 runs, in the simulator at the release's
# clock, every test of the bench and the lane bench tests/lanes/tb_lanes.sv
# on a copy of the release's RTL with three resampler lanes, the most that
# the package allows, and the lane bench on the release's own RTL. The
# design is built with two lanes, whose positions hold no share of the
# curvature: lane i of LANES starts at p + i*v + i*(i-1)/2*a, so only a third
# lane shows that term, and the lane bench's curved lines move it by a third
# of a kernel phase or more.
BENCH_LANES := 3
BENCH_LANES_DIR = $(LAYOUT_ROOT)/bench-lanes$(BENCH_LANES)
BENCH_LANES_SRC = $(BENCH_LANES_DIR)/src
BENCH_LANES_BENCH := tests/lanes/tb_lanes.sv
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(RELEASE_SRC)/design.json"))["clocks"][0]["period_ns"])')
# the reference model and stimulus packages of the bench, without its top
BENCH_PACKAGES = $(filter-out %/tb_mld.sv,$(BENCH))

.PHONY: bench-lanes

bench-lanes: $(RELEASE_SRC)/design.json $(BENCH_LANES_BENCH)
	@test -n "$(RELEASE_SRC)" || { echo "BENCH-LANES FAIL: needs RELEASE=1.2 or later"; exit 1; }
	@test -n "$(BENCH_TESTS)" || { echo "BENCH-LANES FAIL: no bench test in $(RELEASE_SRC)/design.json"; exit 1; }
	@rm -rf $(BENCH_LANES_DIR) && mkdir -p $(BENCH_LANES_DIR) && cp -r $(RELEASE_SRC) $(BENCH_LANES_SRC)
	@sed -i -E 's/^(  parameter int LANES = )[0-9]+;/\1$(BENCH_LANES);/' $(BENCH_LANES_SRC)/rtl/mld_pkg.sv
	@test "$$(grep -c '^  parameter int LANES = $(BENCH_LANES);' $(BENCH_LANES_SRC)/rtl/mld_pkg.sv)" = 1 \
	  || { echo "BENCH-LANES FAIL: no single LANES setting in the package"; exit 1; }
	@lanes=$$(sed -nE 's/^  parameter int LANES = ([0-9]+);.*/\1/p' $(RELEASE_SRC)/rtl/mld_pkg.sv); \
	test -n "$$lanes" || { echo "BENCH-LANES FAIL: no LANES setting in the release's package"; exit 1; }; \
	failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(SIM) --seed 1 $(MODELS:%=$(BENCH_LANES_SRC)/%) $(subst $(RELEASE_SRC)/,$(BENCH_LANES_SRC)/,$(RELEASE_RTL)) \
	    $(BENCH:%=$(BENCH_LANES_SRC)/%) +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_LANES_DIR)/$$test.log 2>&1 \
	    && grep -q '^BENCH PASS' $(BENCH_LANES_DIR)/$$test.log && grep -q ', $(BENCH_LANES) lanes$$' $(BENCH_LANES_DIR)/$$test.log \
	    && echo "PASS $$test at $(BENCH_LANES) lanes" \
	    || { echo "FAIL $$test at $(BENCH_LANES) lanes"; grep -m3 '^ERROR' $(BENCH_LANES_DIR)/$$test.log; failed="$$failed $$test"; }; \
	done; \
	for setting in $(BENCH_LANES):$(BENCH_LANES_SRC) $$lanes:$(RELEASE_SRC); do \
	  count=$${setting%%:*}; src=$${setting#*:}; log=$(BENCH_LANES_DIR)/lanes-$$count.log; \
	  $(SIM_AT) tb_lanes --seed 1 $(MODELS:%=$$src/%) $(subst $(RELEASE_SRC)/,$$src/,$(RELEASE_RTL)) \
	    $(BENCH_PACKAGES:%=$$src/%) $(BENCH_LANES_BENCH) +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && grep -q ", $$count lanes$$" $$log \
	    && echo "PASS lane bench at $$count lanes" \
	    || { echo "FAIL lane bench at $$count lanes"; grep -m3 '^ERROR' $$log; failed="$$failed lanes-$$count"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH-LANES FAIL:$$failed"; exit 1; fi; \
	echo "BENCH-LANES PASS: every test and the lane bench at $(BENCH_LANES) lanes, the lane bench at $$lanes"

$(GRADE_RTL): $(GRADE_SRC)/design.json


.PHONY: release-1.1-inputs release-1.1-inputs-check pins-release

release-1.1-inputs:
	$(MAKE) --no-print-directory RELEASE=1.1 VARIANT=base views
	$(MAKE) --no-print-directory RELEASE=1.1 VARIANT=strip views
	@mkdir -p flow/release_1.1
	@set -- $(RELEASE_1.1_FILES); for copy in $(GRADE_FIXED_INPUTS); do cp $$1 $$copy; echo "$$1 -> $$copy"; shift; done

release-1.1-inputs-check:
	$(MAKE) --no-print-directory RELEASE=1.1 VARIANT=base views
	$(MAKE) --no-print-directory RELEASE=1.1 VARIANT=strip views
	@status=0; set -- $(RELEASE_1.1_FILES); \
	for copy in $(GRADE_FIXED_INPUTS); do \
	  if cmp $$1 $$copy; then echo "SAME $$copy as $$1"; else echo "DIFFERS $$copy from $$1"; status=1; fi; shift; \
	done; exit $$status

$(RELEASE_1.1_BASE):
	$(MAKE) --no-print-directory RELEASE=1.1 VARIANT=base eco-saturation

# make pins-release RELEASE=1.2 (or 1.3) [VARIANT=strip] compares the finished grade
# revision's pin file with release 1.1's for that revision, row by row: every
# pin's side, layer, place and size. Its die must equal release 1.1's too.
pins-release: $(LAYOUT_DIR)/views.done scripts/compare_outline.tcl
	tclsh scripts/compare_outline.tcl $(LAYOUT_DIR)/final.def flow/release_1.1/sizing.tcl $(VARIANT)
	@if cmp -s $(VIEW_DIR)/mld_top.pins.csv flow/release_1.1/pins_$(VARIANT).csv; then \
	  echo "PINS $(VARIANT): $$(($$(wc -l < $(VIEW_DIR)/mld_top.pins.csv) - 1)) pins equal release 1.1's"; \
	else \
	  diff $(VIEW_DIR)/mld_top.pins.csv flow/release_1.1/pins_$(VARIANT).csv | head -20; \
	  echo "PINS $(VARIANT): the pin file differs from release 1.1's"; exit 1; \
	fi

eco-sources: $(ECO_SRC)/design.json

# make bench-power runs the bench with coverage and mutants on release
# 1.4's sources, at the grade's clock.
.PHONY: bench-power
bench-power: $(POWER_SRC)/design.json
	$(SIGNOFF) run signoff/mld_power.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(BUILD_ROOT)/signoff/bench-power

# make bench-metal runs the bench with coverage and mutants on release
# 1.3.1's sources, at the grade's clock.
.PHONY: bench-metal
bench-metal: $(METAL_SRC)/design.json
	$(SIGNOFF) run signoff/mld_metal.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(BUILD_ROOT)/signoff/bench-metal

bench-eco: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(CONFIG_1.1) -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(BUILD_ROOT)/signoff/bench-eco-$(VARIANT)

# The patched RTL is synthesized whole too, with the same script: sign-off
# compares each changed layout with that netlist, and its register names
# are the ones that the ECO gives its new flops.
$(ECO_RTL): $(ECO_SRC)/design.json

$(ECO_ROOT)/synth.inputs: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) constraints/mld_func.sdc $(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(ECO_ROOT)/synth.v: $(ECO_ROOT)/synth.inputs
	rm -rf $(ECO_ROOT)/synth
	$(SYNTH) $(ECO_ROOT) $(ECO_RTL) > $(ECO_ROOT)/synth.log 2>&1 || { tail -20 $(ECO_ROOT)/synth.log; exit 1; }
	@cat $(ECO_ROOT)/synth/vt.txt

$(ECO_ROOT)/eq.pass: $(ECO_ROOT)/synth.v $(EQUIV_INPUTS)
	$(EQUIV) $(ECO_ROOT)/eq $(ECO_ROOT)/synth.v $(ECO_ROOT)/synth/stages $(ECO_ROOT)/synth/libraries.txt $(ECO_RTL)
	touch $@

# make eq-eco [VARIANT=strip] proves the changed layout's netlist equal to
# the patched RTL, with the patched synthesis's stages as hints.
$(ECO_ROOT)/%/eq.pass: $(ECO_ROOT)/%/eco.done $(ECO_ROOT)/synth.v $(EQUIV_INPUTS)
	$(EQUIV) $(ECO_ROOT)/$*/eq $(ECO_ROOT)/$*/final.v $(ECO_ROOT)/synth/stages $(ECO_ROOT)/synth/libraries.txt $(ECO_RTL)
	touch $@

eq-eco: $(ECO_ROOT)/$(VARIANT)/eq.pass

clean:
	rm -rf $(OUT)

FORCE:
