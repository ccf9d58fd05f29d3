# GATE-LEVEL SIMULATION
# The final netlists run in four states from X with the platform's cell
# models and the project's memory models. The top runs flat, with the
# partition's netlist under each of its four instances.
GATESIM := $(BUILD)/gatesim
GATE_LINK_NETLIST ?= $(LINK)/final/cfe_link.v
GATE_TOP_NETLIST ?= $(TOP)/final/cfe_top.v
GATE_ENV = SIM='$(SIM) $(SIM_GATE_OPTIONS)' CELLS=$(abspath $(GATESIM)/cells.f)

# The platform has models of its RVT cells only. The LVT and SLVT cells
# have the same function, so their models are renamed copies. The RVT copies
# are read first, because they alone keep the shared primitives.
GATE_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
GATE_MEMORY_MODELS := $(wildcard rtl/models/*.v)

$(GATESIM)/cells.f: $(GATE_CELL_MODELS) $(GATE_MEMORY_MODELS) mk/gatesim.mk
	@test -n "$(GATE_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(GATESIM)/cells && mkdir -p $(GATESIM)/cells
	for model in $(GATE_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(GATESIM)/cells/$${name}_R.v; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $$model > $(GATESIM)/cells/$${name}_$$vt.v; \
	  done; \
	done
	printf "%s\n" $(abspath $(GATESIM))/cells/*_R.v $(abspath $(GATESIM))/cells/*_L.v \
	  $(abspath $(GATESIM))/cells/*_SL.v $(abspath $(GATE_MEMORY_MODELS)) > $@

.PHONY: scan-shift reset-sim test-scan-shift test-reset-sim

# Both levels run even when the partition fails.
# $(call gate_levels,SCRIPT,FOLDER,LINK_NETLIST,TOP_NETLIST)
define gate_levels
	$(call require_tool,SIM)
	@status=0; \
	for level in link top; do \
	  mkdir -p $(2)/$(1)_$$level; \
	  env $(GATE_ENV) LINK_NETLIST=$(3) TOP_NETLIST=$(4) \
	    scripts/$(1).sh $$level $(2)/$(1)_$$level | tee $(2)/$(1)_$$level/report.txt || status=1; \
	done; \
	exit $$status
endef

scan-shift: $(GATESIM)/cells.f
	$(call gate_levels,scan_shift,$(GATESIM),$(GATE_LINK_NETLIST),$(GATE_TOP_NETLIST))

reset-sim: $(GATESIM)/cells.f
	$(call gate_levels,reset_sim,$(GATESIM),$(GATE_LINK_NETLIST),$(GATE_TOP_NETLIST))

# Each check must fail on a broken copy of the partition's netlist. A case
# is a sed script, or a Python script that writes the broken copy, with the
# failure that it must cause on its first line. A case that names nets of
# synthesis breaks when the netlist is made again, so a case that needs
# places on the chains finds them by tracing (a Python case).
# $(call gate_cases,SCRIPT)
define gate_cases
	$(call require_tool,SIM)
	@test -n "$(wildcard tests/cases/$(1)/*.sed tests/cases/$(1)/*.py)" || { echo "FAIL: no cases in tests/cases/$(1)"; exit 1; }
	@for case in $(wildcard tests/cases/$(1)/*.sed tests/cases/$(1)/*.py); do \
	  out=$(GATESIM)/cases/$(1)_$$(basename $$(basename $$case .sed) .py); \
	  mkdir -p $$out; \
	  case $$case in \
	    *.py) $(PYTHON) $$case $(GATE_LINK_NETLIST) > $$out/cfe_link.v || { echo "FAIL $$case: it wrote no netlist"; exit 1; } ;; \
	    *) sed -f $$case $(GATE_LINK_NETLIST) > $$out/cfe_link.v ;; \
	  esac; \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  if cmp -s $$out/cfe_link.v $(GATE_LINK_NETLIST); then \
	    echo "FAIL $$case: the netlist is unchanged"; exit 1; \
	  elif env $(GATE_ENV) LINK_NETLIST=$$out/cfe_link.v scripts/$(1).sh link $$out > $$out/report.txt 2>&1; then \
	    echo "FAIL $$case: the check passed ($$out/report.txt)"; exit 1; \
	  elif ! grep -Eq -- "$$expected" $$out/report.txt; then \
	    echo "FAIL $$case: no '$$expected' in $$out/report.txt"; exit 1; \
	  else \
	    echo "PASS $$case: $$(grep -Em1 -- "$$expected" $$out/report.txt)"; \
	  fi; \
	done
endef

test-scan-shift: $(GATESIM)/cells.f
	$(call gate_cases,scan_shift)

test-reset-sim: $(GATESIM)/cells.f
	$(call gate_cases,reset_sim)
