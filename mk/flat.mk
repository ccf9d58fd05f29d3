# FLAT TIMING
# The top is timed flat, each partition from its own netlist and SPEF, in one
# session for each corner and mode, because with several corners loaded the
# generated clocks take mixed latencies. The runs go one after another unless
# make is given -j. Each leaves its exit code in its folder, so that every run
# finishes and writes its figures before flat-timing judges them.
FLAT := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_RUNS ?= SS_func SS_capture SS_shift FF_func FF_capture FF_shift
FLAT_MEMORY_LIBS = $(foreach name,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
FLAT_SETTINGS = FLOW_DIR=flow THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_TAGS='$(VT_TAGS)' \
  EXTRA_LIBS_SS='$(FLAT_MEMORY_LIBS)' EXTRA_LIBS_FF='$(FLAT_MEMORY_LIBS)' EXTRA_LIBS_TT='$(FLAT_MEMORY_LIBS)' \
  TOP_NETLIST=$(TOP)/final/cfe_top.v LINK_NETLIST=$(LINK)/final/cfe_link.v \
  TOP_SDC=$(TOP_SDC) LINK_SDC=$(LINK_SDC) PARTITION_NAMES='u_link0 u_link1 u_link2 u_link3'

# The shell variables run (CORNER_MODE) and folder name the run, and the array
# extra holds settings that replace the usual ones.
define FLAT_RUN
corner=$${run%%_*}; mode=$${run#*_}; mkdir -p $$folder; rm -f $$folder/status $$folder/summary.txt; \
if env $(FLAT_SETTINGS) CORNER=$$corner CFE_MODE=$$mode STAGE_DIR=$$folder \
     TOP_SPEF=$(TOP)/final/cfe_top_$$corner.spef LINK_SPEF=$(LINK)/final/cfe_link_$$corner.spef "$${extra[@]}" \
     $(PNR) -no_init -threads $(FLAT_THREADS) -log $$folder/run.log -exit scripts/flat_timing.tcl \
     > $$folder/stdout.log 2>&1; then echo 0 > $$folder/status; else echo $$? > $$folder/status; fi
endef

$(FLAT)/%/status: FORCE
	$(call require_tool,PNR)
	@echo "flat timing $*"
	@run=$*; folder=$(dir $@); extra=(); $(FLAT_RUN)

# A run passes only with exit code 0 and a summary that ends in PASS.
.PHONY: flat-timing test-flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/status)
	@rm -f $(FLAT)/summary.txt
	@failed=0; for run in $(FLAT_RUNS); do \
	  folder=$(FLAT)/$$run; \
	  if [ -f $$folder/summary.txt ]; then cat $$folder/summary.txt >> $(FLAT)/summary.txt; \
	  else echo "flat timing $$run: no summary" >> $(FLAT)/summary.txt; fi; \
	  echo >> $(FLAT)/summary.txt; \
	  status=$$(cat $$folder/status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ] && tail -n 1 $$folder/summary.txt | grep -q '^PASS'; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit $$status): $$(grep -h -m1 '^FAIL' $$folder/stdout.log 2>/dev/null)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "figures in $(FLAT)/summary.txt"; \
	exit $$failed

# Each case holds the run on its first line, the broken setting on its second
# and the check that must then fail on its third.
FLAT_CASES := $(wildcard tests/cases/flat_timing/*.case)
test-flat-timing:
	$(call require_tool,PNR)
	@test -n "$(FLAT_CASES)" || { echo "FAIL: no cases in tests/cases/flat_timing"; exit 1; }
	@failed=0; for case in $(FLAT_CASES); do \
	  run=$$(sed -n 1p $$case); setting=$$(sed -n 2p $$case); expected=$$(sed -n 3p $$case); \
	  eval "extra=($$setting)"; folder=$(FLAT)/test_$$(basename $$case .case); \
	  $(FLAT_RUN); \
	  status=$$(cat $$folder/status); \
	  if [ "$$status" = 0 ]; then \
	    echo "FAIL $$case: the run passed with $$setting"; failed=1; \
	  elif ! grep -q "^FAIL $$expected:" $$folder/stdout.log; then \
	    echo "FAIL $$case: exit $$status, but no failure of $$expected"; failed=1; \
	  else \
	    echo "PASS $$case: $$(grep -m1 "^FAIL $$expected:" $$folder/stdout.log)"; \
	  fi; \
	done; \
	exit $$failed
