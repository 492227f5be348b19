include tools/tools.mk

# SETTINGS
VARIANT ?= base
BUILD_ROOT ?= build
OUT := $(BUILD_ROOT)/$(VARIANT)
export FLOW_VARIANT := $(VARIANT)
export BUILD_ROOT

SIGNOFF_CONFIG := $(if $(filter strip,$(VARIANT)),signoff/mld_strip.toml,signoff/mld.toml)
SIGNOFF_ARGS ?=
SIGNOFF := env -u MLD_SCAN_ENABLE_FREE signoff
SIGNOFF_CORES ?= 4
CI_CHECKS ?= lock,design,bench,coverage,mutants

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH := $(call design,d["bench"]["files"])
MODELS := $(wildcard models/*.sv)
SDC := constraints/mld_func.sdc constraints/mld_shift.sdc
$(if $(RTL),,$(error design.json lists no RTL files))

.DELETE_ON_ERROR:
.PHONY: all synth eq eq-place early bench formal sim check-floorplan ci signoff clean FORCE

all: synth

# STAMPS
# A stamp holds the digest of a stage's inputs and is rewritten only when that changes, so a
# stage is redone when the content of an input changes, not when its date does.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(OUT)/synth.inputs: FORCE
	$(call stamp,$(RTL) constraints/mld_func.sdc $(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(OUT)/synth.v: $(OUT)/synth.inputs
	rm -rf $(OUT)/synth
	$(SYNTH) $(OUT) $(RTL) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(OUT)/synth.log
	@cat $(OUT)/synth/vt.txt

synth: $(OUT)/synth.v

# EQUIVALENCE
# eq proves the synthesized netlist, eq-place the netlist that the flow leaves after global placement.
$(OUT)/eq.inputs: $(OUT)/synth.v FORCE
	$(call stamp,$(RTL) $(OUT)/synth.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(OUT)/eq.pass: $(OUT)/eq.inputs
	$(EQUIV) $(OUT)/eq $(OUT)/synth.v $(OUT)/synth/stages $(OUT)/synth/libraries.txt $(RTL)
	touch $@

eq: $(OUT)/eq.pass

$(OUT)/eq-place.inputs: $(OUT)/place.v $(OUT)/synth.v FORCE
	$(call stamp,$(RTL) $(OUT)/place.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(OUT)/eq-place.pass: $(OUT)/eq-place.inputs
	$(EQUIV) $(OUT)/eq-place $(OUT)/place.v $(OUT)/synth/stages $(OUT)/synth/libraries.txt $(RTL)
	touch $@

eq-place: $(OUT)/eq-place.pass

# LAYOUT
# The layout targets (floorplan, place and the files they write) come from the flow's own include.
-include flow/flow.mk
include scripts/checks.mk

check-floorplan: $(OUT)/place.def
	$(PNR) scripts/check_floorplan.tcl

# SIGN-OFF CHECKS
# early judges the constraints on the placed layout once the flow exists, else on the netlist.
EARLY_INPUT := $(if $(wildcard flow/flow.mk),$(OUT)/place.def,$(OUT)/synth.v)

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --early $(EARLY_INPUT) \
	  --out $(BUILD_ROOT)/signoff/early-$(VARIANT)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) \
	  --only $(CI_CHECKS) --out $(BUILD_ROOT)/signoff/bench-$(VARIANT)

# FORMAL
# The slot proof runs twice, by property-directed reachability and by k-induction.
FORMAL_TASKS := pdr induction

formal: $(FORMAL_TASKS:%=$(BUILD_ROOT)/formal/%.pass)

$(BUILD_ROOT)/formal/%.pass: formal/azimuth_slots.sby formal/azimuth_slots_check.sv $(RTL) $(MODELS)
	@mkdir -p $(@D)
	cd formal && sby -f -d $(abspath $(BUILD_ROOT))/formal/$* azimuth_slots.sby $* > $(abspath $(BUILD_ROOT))/formal/$*.log 2>&1 \
	  || { tail -20 $(abspath $(BUILD_ROOT))/formal/$*.log; exit 1; }
	grep -q 'DONE (PASS, rc=0)' $(BUILD_ROOT)/formal/$*.log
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

# The signal metals of each finished revision, drawn from its GDS.
doc/images/final_%.png: $(BUILD_ROOT)/%/final.png
	convert $< -colors 64 $@

# CONTINUOUS INTEGRATION
CI_STEPS := bench formal xcheck synth eq place eq-place early check-floorplan scan-flush targets

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# make signoff [VARIANT=strip] builds every stage of the revision, from
# synthesis to the GDS and the hand-off views, runs the sign-off command whole
# and then the project's own checks on the finished layout: the scan flush on
# the scan-inserted and the final netlist, the four-state reset check, the
# targets, the clock-tree check and, for the strip, the pin comparison of the
# two finished revisions. Every check runs, and the target fails unless the
# command says SIGNOFF PASS and every own check passes. SIGNOFF_ARGS=--record
# has the command write its figures to runs/signoff.csv.
SIGNOFF_LOG = $(BUILD_ROOT)/checks/signoff-$(VARIANT).log
SIGNOFF_OWN := scan-flush@$(BUILD_ROOT)/base/scan.v scan-flush@$(OUT)/final.v xcheck targets check-clock-tree
ifeq ($(VARIANT),strip)
SIGNOFF_OWN += pins-compare-final
endif

signoff: $(OUT)/eco.done $(OUT)/final.gds $(OUT)/views.done
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); \
	tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || failed="sign-off"; \
	for check in $(SIGNOFF_OWN); do \
	  target=$${check%%@*}; netlist=$${check#*@}; \
	  if [ "$$netlist" != "$$check" ]; then args="NETLIST=$$netlist"; else args=""; fi; \
	  if $(MAKE) --no-print-directory $$target $$args; then echo "PASS $$check"; \
	  else echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff $(VARIANT): failed:$$failed"; exit 1; fi; \
	echo "make signoff $(VARIANT): the command and every own check passed"

clean:
	rm -rf $(OUT)

FORCE:
