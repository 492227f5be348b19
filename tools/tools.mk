# TOOLS
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
TOOL_VERSIONS = $(shell for tool in $(TOOL_COMMANDS); do $$tool --version 2>&1 | head -1; done)
THREADS ?= 8

# SYNTHESIS
# SYNTH OUT_DIR SOURCES.. writes OUT_DIR/synth.v and its reports in OUT_DIR/synth.
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl
# SYNTH_CONE NETLIST SOURCE SDC maps a combinational cone alone, with the design's libraries.
SYNTH_CONE = THREADS=$(THREADS) gatesyn tools/synth_cone.tcl
SYNTH_CONE_INPUTS = tools/synth_cone.tcl

# LAYOUT
# PNR SCRIPT runs a layout script, which takes OpenROAD's commands.
PNR = laypnr -no_splash -threads $(THREADS) -exit

# SIMULATION
# SIM SOURCES.. +PLUSARGS compiles and runs the testbench in four states at once.
SIM = poppy sim --threads 4 --top tb_mld
# SIM_AT TOP SOURCES.. +PLUSARGS does the same for the testbench whose top is TOP.
SIM_AT = poppy sim --threads 4 --top

# EQUIVALENCE
# EQUIV WORK_DIR NETLIST STAGES_DIR LIBRARY_LIST SOURCES.. proves the netlist equal to the RTL.
EQUIV = THREADS=$(THREADS) tools/eqcheck/prove.sh
EQUIV_INPUTS = tools/eqcheck/prove.sh tools/eqcheck/job.yaml.in tools/eqcheck/strip_outputs.py

check-tools:
	@missing=0; \
	for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; missing=1; }; \
	done; \
	exit $$missing

.PHONY: check-tools

# SYNTH_LIKE_CHECK LOG fails unless synthesis built every operator as the
# earlier release's choices file tells.
SYNTH_LIKE_CHECK = grep -qE 'FLOW-063\] ([0-9]+) of \1 operators are built as the file'
