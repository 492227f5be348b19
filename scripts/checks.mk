# PROJECT CHECKS
# The checks that the sign-off command does not make. Each writes its log
# under $(CHECKS_DIR) and fails when it can't run.
CHECKS_DIR = $(LAYOUT_ROOT)/checks
BENCH_SIM ?= tools/sim_bench.sh
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard models/fakeram_*.sv)

.PHONY: scan-flush xcheck targets scan-enable-tree pins-compare pins-compare-final pins-compare-views views-readback

# SCAN SHIFT
# make scan-flush [NETLIST=file] shifts zeros, ones and a random pattern
# through every chain. The chains and their lengths are traced from the
# netlist first. The kit has simulation models for its RVT cells only, and
# the other flavours differ in timing alone, so the simulated copy of the
# netlist names each cell by its RVT twin.
NETLIST ?= $(LAYOUT_ROOT)/base/scan.v
SCAN_DIR = $(CHECKS_DIR)/scan-flush/$(VARIANT)-$(notdir $(patsubst %/,%,$(dir $(NETLIST))))-$(basename $(notdir $(NETLIST)))

scan-flush: $(NETLIST) scripts/scan_chains.tcl tb/scan/tb_scan_flush.sv
	@test -d "$(CELL_MODELS)" || { echo "no cell models at $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	SCAN_NETLIST=$(NETLIST) SCAN_CHAIN_FILE=$(SCAN_DIR)/chains.args $(PNR) scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || { tail -20 $(SCAN_DIR)/chains.log; exit 1; }
	@grep -E "^(CHAIN|CLOCK GATES)" $(SCAN_DIR)/chains.log
	sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(NETLIST) > $(SCAN_DIR)/netlist.v
	@status=0; \
	$(BENCH_SIM) tb_scan_flush --netlist $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(MACRO_MODELS) \
	  $(SCAN_DIR)/netlist.v tb/scan/tb_scan_flush.sv $$(cat $(SCAN_DIR)/chains.args) \
	  > $(SCAN_DIR)/flush.log 2>&1 || status=$$?; \
	if grep -q '^shifting' $(SCAN_DIR)/flush.log; then \
	  sed -n '/^shifting/,$$p' $(SCAN_DIR)/flush.log | grep -v '^ERROR chain'; \
	else tail -20 $(SCAN_DIR)/flush.log; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush.log; then \
	  echo "scan-flush failed, see $(SCAN_DIR)/flush.log"; exit 1; \
	fi

# FOUR-STATE RESET
# The RTL from X, both resets at their minimum length, then configuration
# and one short frame. No control output may be unknown after the resets.
XCHECK_DIR = $(CHECKS_DIR)/xcheck-$(VARIANT)

xcheck: $(RELEASE_RTL) tb/xcheck/tb_xcheck.sv
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	$(BENCH_SIM) tb_xcheck $(MODELS) $(RELEASE_RTL) tb/xcheck/tb_xcheck.sv > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	if grep -q 'XCHECK' $(XCHECK_DIR)/xcheck.log; then \
	  grep -E '^(ERROR|XCHECK|[0-9]+ output beats)' $(XCHECK_DIR)/xcheck.log; \
	else tail -20 $(XCHECK_DIR)/xcheck.log; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck failed, see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# TARGETS
# SLVT share, utilization, clock gating and, once the tree stands, skew and
# insertion delay, on the latest layout of the variant.
TARGETS_LOG = $(CHECKS_DIR)/targets-$(VARIANT).log

targets: $(OUT)/place.odb $(LAYOUT_ROOT)/base/scan.v scripts/check_targets.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(PNR) scripts/check_targets.tcl > $(TARGETS_LOG) 2>&1 || status=$$?; \
	if grep -q '^TARGETS .*: ' $(TARGETS_LOG); then sed -n '/^TARGETS/,$$p' $(TARGETS_LOG); \
	else tail -20 $(TARGETS_LOG); status=1; fi; \
	exit $$status

# SCAN ENABLE TREE
# make scan-enable-tree [TREE_DESIGN=file] reports the levels, latency and
# slew of the scan_en tree of the finished revision, or of the layout named,
# and its hold at FF and setup in scan shift at SS, each in a session of its
# own. It fails on a miss, a slew above the tree's bound, or a load that is
# not timed. A routed DEF is extracted, unless TREE_PARASITICS=placement
# asks for the placement's estimate.
TREE_DESIGN ?= $(LAYOUT_DIR)/final.def
TREE_REPORT = $(CHECKS_DIR)/scan_enable_tree-$(VARIANT)

scan-enable-tree: $(TREE_DESIGN) scripts/scan_enable_tree.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for session in hold setup; do \
	  log=$(TREE_REPORT)-$$session.log; \
	  TREE_CHECK=$$session TREE_DESIGN=$(TREE_DESIGN) TREE_REPORT=$(TREE_REPORT) $(PNR) scripts/scan_enable_tree.tcl \
	    > $$log 2>&1 || status=1; \
	  if grep -qE '^(PASS|FAIL)' $$log; then grep -E '^(TREE|PASS|FAIL)' $$log; \
	  else tail -20 $$log; status=1; fi; \
	done; \
	exit $$status

# PINS OF THE TWO REVISIONS
# make pins-compare compares the two revisions' pin files of the floorplan as
# they stand, and fails when one is missing; make floorplan builds them. It
# does not bring them up to date first, since a rebuild of the strip's pin
# file would replace the file that it is asked to judge.
PINS_COMPARE_FILES := $(LAYOUT_ROOT)/base/pins.csv $(LAYOUT_ROOT)/strip/pins.csv $(LAYOUT_ROOT)/base/sizing.tcl

pins-compare: scripts/compare_pins.tcl
	tclsh scripts/compare_pins.tcl $(PINS_COMPARE_FILES)

# The finished revisions' pins, from their hand-off views: make
# pins-compare-final builds both revisions' views first, and make
# pins-compare-views compares the views' pin files as they stand.
pins-compare-final: FORCE
	$(MAKE) --no-print-directory VARIANT=base views
	$(MAKE) --no-print-directory VARIANT=strip views
	$(MAKE) --no-print-directory pins-compare-views

pins-compare-views: scripts/compare_pins.tcl
	tclsh scripts/compare_pins.tcl $(call release_dir,base)/views/mld_top.pins.csv \
	  $(call release_dir,strip)/views/mld_top.pins.csv $(LAYOUT_ROOT)/base/sizing.tcl

# HAND-OFF VIEWS READ BACK
# make views-readback [VARIANT=strip] reads the finished revision's views as
# a chip integrator does, each read in a session of its own. The LEF abstract
# is placed as a macro at a small top and timed with each corner's Liberty,
# the pin file is compared with the final DEF, and the netlist is timed with
# each corner's SPEF. For each mode and corner, the layout is then timed
# under the committed constraints, and the netlist with the SPEF under the
# views' constraints in a session without the sign-off procedures, and
# their port slacks are compared. The views are read as they stand, not rebuilt, from
# VIEW_DIR.
READBACK_DIR = $(BUILD_ROOT)/readback/$(RELEASE)/$(VARIANT)
READBACK_CORNERS := SS TT FF
READBACK_SPEF_CORNERS := SS TT FF
READBACK_MODES := func shift
READBACK_SESSIONS = $(READBACK_CORNERS:%=macro@%) pins $(READBACK_SPEF_CORNERS:%=netlist@%) \
  $(foreach corner,$(READBACK_SPEF_CORNERS),$(foreach mode,$(READBACK_MODES),layout.$(mode)@$(corner) budgets.$(mode)@$(corner)))
READBACK_FIGURES_macro := lef pinfile liberty placed supplies access tracks insertion period ideal output input
READBACK_FIGURES_pins := def pinfile
READBACK_FIGURES_netlist := netlist spef slack output input
READBACK_FIGURES_layout := reference
READBACK_FIGURES_budgets := sdc ports budgets

views-readback: scripts/readback_views.tcl scripts/write_pins.tcl
	@mkdir -p $(READBACK_DIR)
	@failed=0; \
	for session in $(READBACK_SESSIONS); do \
	  step=$${session%@*}; corner=$${session#$$step}; corner=$${corner#@}; \
	  mode=$${step#*.}; [ "$$mode" = "$$step" ] && mode=; step=$${step%%.*}; \
	  log=$(READBACK_DIR)/$$step$${mode:+_$$mode}$${corner:+_$$corner}.log; \
	  case $$step in macro) figures="$(READBACK_FIGURES_macro)";; pins) figures="$(READBACK_FIGURES_pins)";; \
	    layout) figures="$(READBACK_FIGURES_layout)";; budgets) figures="$(READBACK_FIGURES_budgets)";; \
	    *) figures="$(READBACK_FIGURES_netlist)";; esac; \
	  if ! LAYOUT_DIR=$(LAYOUT_DIR) READBACK_STEP=$$step READBACK_CORNER=$$corner READBACK_MODE=$$mode READBACK_DIR=$(READBACK_DIR) \
	    READBACK_VIEW_DIR=$(VIEW_DIR) $(PNR) scripts/readback_views.tcl > $$log 2>&1; then \
	    grep -E '^(READBACK|DIFF)' $$log; tail -3 $$log; echo "FAIL $$session, see $$log"; failed=1; continue; \
	  fi; \
	  grep -E '^(READBACK|DIFF)' $$log; \
	  for figure in $$figures; do \
	    grep -q "^READBACK $$figure: " $$log || { echo "FAIL $$session: no $$figure figure"; failed=1; }; \
	  done; \
	  grep -q "^READBACK $$step complete" $$log || { echo "FAIL $$session: not complete"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-readback $(VARIANT): failed"; exit 1; fi; \
	echo "views-readback $(VARIANT): every view read back"
