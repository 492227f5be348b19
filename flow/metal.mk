# METAL-ONLY CHANGE
# Release 1.3.1 starts from release 1.3's finished layout of the revision,
# which a sub-make builds, and stops unless that start's DEF, netlist and
# GDS have the digests recorded with release 1.3. Every stage reads the
# start from those files. The cone is traced on the start's
# netlist, bound to one cluster of the spare pool and proved against the
# patched RTL before the layout is touched. The changed nets are then
# routed with every other net held, and the finished layout is timed and
# written again. Like release 1.3's ECO, these stages are keyed to dates.
START_DIR := $(BUILD_ROOT)/spare/$(VARIANT)
START_DIGESTS := flow/release_1.3/final_digests.txt
METAL_SYNTH := $(LAYOUT_ROOT)/base/synth.v
METAL_LIBRARIES := $(LAYOUT_ROOT)/base/synth/libraries.txt
METAL_STAGE_ENV := LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL)

# START
START_FILES := final.def final.v final.odb final.gds place.odb place.def pins.csv $(if $(filter base,$(VARIANT)),scan.v sizing.tcl)

$(START_FILES:%=$(START_DIR)/%) &: FORCE
	$(MAKE) --no-print-directory RELEASE=1.3 VARIANT=$(VARIANT) eco gds

ifeq ($(VARIANT),strip)
$(METAL_SYNTH): FORCE
	$(MAKE) --no-print-directory RELEASE=1.3.1 VARIANT=base synth
endif

$(OUT)/start.pass: $(START_DIR)/final.def $(START_DIR)/final.v $(START_DIR)/final.gds $(START_DIGESTS)
	@mkdir -p $(@D)
	@cd $(BUILD_ROOT)/spare && grep " $(VARIANT)/" $(abspath $(START_DIGESTS)) | md5sum -c - \
	  || { echo "METAL release 1.3's $(VARIANT) differs from the recorded digests, so it is not the released base layers"; exit 1; }
	touch $@

# The placed files of the start are the change's own, since no cell moves,
# and so are the base's scan-inserted netlist, sizing and pin file.
PLACED_FILES := $(OUT)/place.odb $(OUT)/place.def $(OUT)/pins.csv
$(PLACED_FILES): $(OUT)/%: $(START_DIR)/% $(OUT)/start.pass
	cp $< $@

ifeq ($(VARIANT),base)
$(OUT)/scan.v $(OUT)/sizing.tcl: $(OUT)/%: $(START_DIR)/% $(OUT)/start.pass
	cp $< $@
else
$(LAYOUT_ROOT)/base/scan.v $(LAYOUT_ROOT)/base/sizing.tcl $(LAYOUT_ROOT)/base/pins.csv: FORCE
	$(MAKE) --no-print-directory RELEASE=1.3.1 VARIANT=base $@
endif
BASE_FILES := $(LAYOUT_ROOT)/base/scan.v $(LAYOUT_ROOT)/base/sizing.tcl $(LAYOUT_ROOT)/base/pins.csv

# CONE
$(OUT)/cone.json $(OUT)/roles.txt $(OUT)/split_pins.txt &: $(OUT)/start.pass $(METAL_SYNTH) scripts/metal_cone.py scripts/netlist_lib.py
	python3 scripts/metal_cone.py --netlist $(START_DIR)/final.v --libraries $(METAL_LIBRARIES) \
	  --out $(OUT)/cone.json --roles $(OUT)/roles.txt --split-pins $(OUT)/split_pins.txt > $(OUT)/cone.log 2>&1 \
	  || { tail -20 $(OUT)/cone.log; exit 1; }
	@grep -E '^(TRACED|CONE)' $(OUT)/cone.log

# The setup slack of each place where the change could split a net, on the
# start's own extraction.
$(OUT)/slack.txt: $(OUT)/split_pins.txt scripts/metal_slack.tcl
	SLACK_PINS=$< SLACK_OUT=$@ $(PNR) scripts/metal_slack.tcl > $(OUT)/slack.log 2>&1 || { tail -20 $(OUT)/slack.log; exit 1; }
	@grep -E '^SLACK' $(OUT)/slack.log

# BINDING
$(OUT)/binding.txt: $(OUT)/roles.txt $(LAYOUT_ROOT)/base/sizing.tcl scripts/metal_binding.tcl
	BINDING_DESIGN=$(START_DIR)/final.def BINDING_ROLES=$(OUT)/roles.txt BINDING_OUT=$@ \
	  $(PNR) scripts/metal_binding.tcl > $(OUT)/binding.log 2>&1 || { tail -20 $(OUT)/binding.log; exit 1; }
	@grep -E '^BINDING' $(OUT)/binding.log

# EDITS AND THEIR PROOF
# The proof's copy of the netlist gives the mask's flop the register's
# name in the patched RTL's synthesis.
METAL_REGISTER = $(shell grep -o -m1 'u_regs\.mask_saturation\$$[A-Za-z0-9_]*' $(METAL_SYNTH))

$(OUT)/edits.txt $(OUT)/nets.txt $(OUT)/cone_proof.v &: $(OUT)/cone.json $(OUT)/binding.txt $(OUT)/slack.txt scripts/metal_edits.py
	python3 scripts/metal_edits.py --netlist $(START_DIR)/final.v --libraries $(METAL_LIBRARIES) --cone $(OUT)/cone.json \
	  --binding $(OUT)/binding.txt --def $(START_DIR)/final.def --slack $(OUT)/slack.txt --edits $(OUT)/edits.txt --nets $(OUT)/nets.txt --out $(OUT)/cone_proof.v \
	  --register '$(METAL_REGISTER)' > $(OUT)/edits.log 2>&1 || { tail -20 $(OUT)/edits.log; exit 1; }
	@cat $(OUT)/edits.log

$(OUT)/cone.pass: $(OUT)/cone_proof.v $(METAL_SYNTH) $(EQUIV_INPUTS)
	$(EQUIV) $(OUT)/cone-proof $(OUT)/cone_proof.v $(LAYOUT_ROOT)/base/synth/stages $(METAL_LIBRARIES) $(METAL_RTL)
	@echo "METAL the mapped cone on the traced nets is equal to the patched RTL"
	touch $@

cone-proof: $(OUT)/cone.pass

# REWIRING AND ROUTING
$(OUT)/rewire.def: $(OUT)/cone.pass $(OUT)/edits.txt flow/metal_rewire.tcl
	$(call run_stage,rewire,flow/metal_rewire.tcl,$(METAL_STAGE_ENV))
	@grep -E '^METAL' $(OUT)/rewire.log

# Held clock wires keep their non-default spacing from the new wires by
# blockages on the layers of the tree's trunks. Below M4 the blockages
# would crowd the pins.
METAL_KEEPOUT_LAYERS := M4 M5 M6 M7

$(OUT)/scratch.def: $(OUT)/rewire.def scripts/hold_nets.py
	python3 scripts/hold_nets.py --def $< --route $(OUT)/nets.txt --out $@ --rule-keepout $(METAL_KEEPOUT_LAYERS) \
	  > $(OUT)/hold_nets.log 2>&1 \
	  || { tail -20 $(OUT)/hold_nets.log; exit 1; }
	@tail -2 $(OUT)/hold_nets.log

$(OUT)/scratch_routed.def: $(OUT)/scratch.def flow/metal_route.tcl
	$(call run_stage,metal_route,flow/metal_route.tcl,METAL_SCRATCH=$(OUT)/scratch.def METAL_ROUTED=$@)

$(OUT)/final.def: $(OUT)/scratch_routed.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --def $(OUT)/rewire.def --routed $< --route $(OUT)/nets.txt --out $@ \
	  > $(OUT)/splice.log 2>&1 || { tail -20 $(OUT)/splice.log; exit 1; }
	@tail -2 $(OUT)/splice.log

# FINISH
# The spliced layout becomes the database that the views and checks read,
# and the whole design is timed after the change.
$(OUT)/eco.done: $(OUT)/final.def flow/metal_finish.tcl $(STAGE_COMMON) $(PLACED_FILES) $(BASE_FILES)
	$(call run_stage,finish,flow/metal_finish.tcl,$(METAL_STAGE_ENV))
	touch $@

eco: $(OUT)/eco.done

.PHONY: eco cone-proof gds views check-clock-tree
