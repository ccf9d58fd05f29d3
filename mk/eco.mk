# 1.06 GHZ GRADE
# A timing ECO on the frozen netlist: each round opens the final database of
# its level and writes its own database, netlist, SPEF and GDS under
# build/LEVEL/eco1g06, beside the base, which stays as it is.

# CHANGE LIMITS
# Each round's final DEF against the base's: at most 5% of the standard cells
# resized, swapped, moved or removed, and at most 2% added.
ECO_CHANGES = $(PYTHON) scripts/eco_changes.py --cells '*_ASAP7_75t_*' --physical 'FILLER*' 'TAPCELL*' 'DECAP*' \
  --max-changed-pct 5 --max-added-pct 2
.PHONY: test-eco-changes

# The check must fail on a copy of the partition's base DEF that an awk
# script breaks, with the failure named on the script's first line, and pass
# on the base itself.
ECO_CHANGE_CASES := $(wildcard tests/cases/eco_changes/*.awk)
test-eco-changes: $(LINK)/final/cfe_link.odb
	@test -n "$(ECO_CHANGE_CASES)" || { echo "FAIL: no cases in tests/cases/eco_changes"; exit 1; }
	@mkdir -p $(BUILD)/eco_changes
	@$(ECO_CHANGES) $(LINK)/final/cfe_link.def $(LINK)/final/cfe_link.def > $(BUILD)/eco_changes/same.log \
	  || { echo "FAIL: the base against itself"; exit 1; }
	@echo "PASS base against itself: $$(tail -n 1 $(BUILD)/eco_changes/same.log)"
	@for case in $(ECO_CHANGE_CASES); do \
	  out=$(BUILD)/eco_changes/$$(basename $$case .awk); \
	  awk -f $$case $(LINK)/final/cfe_link.def > $$out.def; \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(ECO_CHANGES) $(LINK)/final/cfe_link.def $$out.def > $$out.log 2>&1; then \
	    echo "FAIL $$case: the check passed ($$out.log)"; exit 1; \
	  elif ! grep -q "^$$expected:" $$out.log; then \
	    echo "FAIL $$case: no '$$expected' in $$out.log"; exit 1; \
	  else \
	    echo "PASS $$case: $$(grep -m1 "^$$expected:" $$out.log)"; \
	  fi; \
	done
