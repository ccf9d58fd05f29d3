# COMMANDS
TOOL_THREADS ?= 4

# $(SYNTH) tools/synth.tcl LEVEL [OUT]
SYNTH = SYNTH_THREADS=$(TOOL_THREADS) gatesyn

# $(PNR) [options] SCRIPT, with OpenROAD's command line
PNR = laypnr -no_splash

# $(SIM) -f FILES --top TOP [options]
SIM = poppy sim

# $(SIM) $(SIM_GATE_OPTIONS) runs a routed netlist with the cell models.
SIM_GATE_OPTIONS = -nospecify --threads $(TOOL_THREADS)

# $(EQUIV) LEVEL NETLIST_OR_DEF [OUT]
EQUIV = EQUIV_THREADS=$(TOOL_THREADS) tools/equiv.sh

# $(EQUIV_NETLISTS) LEVEL GOLDEN CANDIDATE OUT, with EQUIV_BOXES for blocks
EQUIV_NETLISTS = EQUIV_THREADS=$(TOOL_THREADS) tools/equiv_netlists.sh

# RECIPES
# $(call synth,LEVEL) writes build/LEVEL/synth with netlist.v and synth.log.
synth = tools/synth.sh $(1)

# $(call equiv,LEVEL,NETLIST) proves a netlist or a DEF equal to the RTL.
equiv = $(EQUIV) $(1) $(2)

# TOOL CHECK
# A missing tool fails the run instead of skipping a step.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
