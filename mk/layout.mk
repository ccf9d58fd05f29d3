# LAYOUT CHECK
# The final layouts are held to the size, threshold, utilization and channel
# targets of the specification, which the sign-off run does not measure. The
# planned cells are the synthesized sizes of the specification's size table.
LAYOUT_LOGS := $(BUILD)/layout_check
LAYOUT_LINK_DB ?= $(LINK)/final/cfe_link.odb
LAYOUT_TOP_DB ?= $(TOP)/final/cfe_top.odb
LAYOUT_SETTINGS = FILL_CELLS='FILLER* DECAP*' TAP_CELLS='TAPCELL*' HOLD_BUFFERS='hold[0-9]*' \
  MAX_SLVT=28 PLANNED_SLVT=15 CELL_TOLERANCE=10
LAYOUT_LINK = $(LAYOUT_SETTINGS) CHECK_DB=$(LAYOUT_LINK_DB) CHECK_LEVEL=link \
  TARGET_UTILIZATION=$(LINK_UTILIZATION) UTILIZATION_TOLERANCE=5 PLANNED_CELLS=44143 \
  MACRO_COUNTS='fakeregfile_128x64 4 fakeram_256x128 2'
# No channel may be narrower than the macros' halo.
LAYOUT_TOP = $(LAYOUT_SETTINGS) CHECK_DB=$(LAYOUT_TOP_DB) CHECK_LEVEL=top PLANNED_CELLS=46251 \
  MACRO_COUNTS='cfe_link 4 fakeram_256x64 2' PARTITION_NAMES='u_link0 u_link1 u_link2 u_link3' \
  MAX_CHANNEL=12 MIN_CHANNEL=1.08

.PHONY: check-layout test-check-layout
# Both levels are checked before the target fails.
# Open items are listed in signoff/pending under layout.LEVEL.ITEM, with the
# revision's suffix after the level.
# $(call layout_levels,FOLDER,LINK_DB,TOP_DB,SUFFIX)
define layout_levels
	$(call require_tool,PNR)
	@mkdir -p $(1)
	status=0; \
	env $(COMMON_SETTINGS) $(LAYOUT_LINK) CHECK_DB=$(2) CHECK_KEY=link$(4) $(PNR) -no_init \
	  -exit scripts/check_layout.tcl 2>&1 | tee $(1)/link.log || status=1; \
	env $(COMMON_SETTINGS) $(LAYOUT_TOP) CHECK_DB=$(3) CHECK_KEY=top$(4) $(PNR) -no_init \
	  -exit scripts/check_layout.tcl 2>&1 \
	  | tee $(1)/top.log || status=1; \
	exit $$status
endef

check-layout: $(LAYOUT_LINK_DB) $(LAYOUT_TOP_DB)
	$(call layout_levels,$(LAYOUT_LOGS),$(LAYOUT_LINK_DB),$(LAYOUT_TOP_DB))

# The check must fail on a broken setting. Each case holds the setting on its
# first line and the check that must fail on its second, and the start of its
# name says which level it runs on (link_ or top_). The cases run without the
# open items, which would list a broken setting's failure as open.
LAYOUT_CASES := $(wildcard tests/cases/check_layout/*.case)
define layout_cases
	@for case in $(filter tests/cases/check_layout/$(1)_%,$(LAYOUT_CASES)); do \
	  setting=$$(sed -n 1p $$case); expected=$$(sed -n 2p $$case); eval "broken=($$setting)"; \
	  log=$(LAYOUT_LOGS)/case_$$(basename $$case .case).log; \
	  if env $(COMMON_SETTINGS) $(2) CHECK_PENDING= "$${broken[@]}" \
	       $(PNR) -no_init -exit scripts/check_layout.tcl > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed $$setting"; exit 1; \
	  elif ! grep -q "^FAIL $$expected:" $$log; then \
	    echo "FAIL $$case: no failure of $$expected"; exit 1; \
	  else \
	    echo "PASS $$case: $$(grep -m1 "^FAIL $$expected:" $$log)"; \
	  fi; \
	done
endef

test-check-layout: $(LAYOUT_LINK_DB) $(LAYOUT_TOP_DB)
	$(call require_tool,PNR)
	@mkdir -p $(LAYOUT_LOGS)
	$(call layout_cases,link,$(LAYOUT_LINK))
	$(call layout_cases,top,$(LAYOUT_TOP))
