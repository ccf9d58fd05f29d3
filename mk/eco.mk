# 1.06 GHZ GRADE
# A timing ECO on the frozen netlist: each round opens the final database of
# its level and writes its own database, netlist, SPEF and GDS under
# build/LEVEL/eco1g06, beside the base, which stays as it is.
GRADE := 1g06
GRADE_PERIOD_PS := 943
GRADE_THREADS := 3
LINK_GRADE := $(LINK)/eco$(GRADE)
TOP_GRADE := $(TOP)/eco$(GRADE)
GRADE_SETTINGS = $(subst THREADS=$(THREADS),THREADS=$(GRADE_THREADS),$(COMMON_SETTINGS)) \
  ECO_DIR=eco CFE_PERIOD_PS=$(GRADE_PERIOD_PS)

define grade_stage
	$(call require_tool,PNR)
	@mkdir -p $(dir $@)
	env $(GRADE_SETTINGS) $(2) $(PNR) -no_init -threads $(GRADE_THREADS) -log $(dir $@)$(or $(3),run).log -exit $(1)
endef

# WORST PATHS AT 943 PS
# Read off the base before the first round. The top's report lists the
# partition outputs that start its paths under 80 ps, which the partition's
# round makes faster. At 40 ps the list left out dsp_hdr[56], which then
# started the top's worst paths after its round (-29.7 ps).
GRADE_PATHS = CORNERS='SS FF' NEAR_PS=80
LINK_PATHS = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/final SDC=$(LINK_SDC) DESIGN=cfe_link $(GRADE_PATHS)
TOP_PATHS = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/final SDC=$(TOP_SDC) DESIGN=cfe_top $(GRADE_PATHS)
ECO_SCRIPTS := $(COMMON_SCRIPTS) eco/common.tcl

.PHONY: eco-paths-link eco-paths-top
eco-paths-link: $(LINK_GRADE)/paths/setup_paths.rpt
eco-paths-top: $(TOP_GRADE)/paths/setup_paths.rpt

$(LINK_GRADE)/paths/inputs.sha: $(LINK)/final/cfe_link.odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ECO_SCRIPTS) eco/worst_paths.tcl $< $(LINK_SDC) -- $(GRADE_SETTINGS) $(LINK_PATHS) '$(PNR)'
$(LINK_GRADE)/paths/setup_paths.rpt: $(LINK_GRADE)/paths/inputs.sha
	$(call grade_stage,eco/worst_paths.tcl,$(LINK_PATHS) STAGE_DIR=$(dir $@))

$(TOP_GRADE)/paths/inputs.sha: $(TOP)/final/cfe_top.odb $(LINK_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ECO_SCRIPTS) eco/worst_paths.tcl $< $(LINK_VIEWS) $(TOP_SDC) -- $(GRADE_SETTINGS) $(TOP_PATHS) '$(PNR)'
$(TOP_GRADE)/paths/setup_paths.rpt: $(TOP_GRADE)/paths/inputs.sha
	$(call grade_stage,eco/worst_paths.tcl,$(TOP_PATHS) STAGE_DIR=$(dir $@))
$(TOP_GRADE)/paths/block_starts.txt: $(TOP_GRADE)/paths/setup_paths.rpt

# ROUND SETTINGS
# Ends are aimed at SETUP_TARGET ps at SS. Threshold swaps come first, then
# sizes and buffers. The SLVT share stays under 25%, 3 points inside the
# limit. Detailed routing runs on three threads.
GRADE_ROUND = CORNERS='SS FF' SPEF_CORNERS='$(FINISH_CORNERS)' MAX_SLVT_PCT=25 SWAP_PASSES=2 \
  REPAIR_SEQUENCES='size buffer' REPAIR_PASSES=4 HOLD_MODES='shift capture func' DONT_USE='$(DONT_USE_CELLS)' PNR_HOOKS=$(PNR_HOOKS) \
  FILL_CELLS='FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*' PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
  ROUTE_THREADS=$(GRADE_THREADS) ROUTE_ITERATIONS=64 ROUTE_TIME_LIMIT=1800

# ROUND 1 (cfe_link)
# The partition keeps 8 ps of hold, as its base ECO stage does. Its outputs
# that start the top's worst paths get the fastest cells that the SLVT share
# allows.
LINK_ROUND1 = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/final SDC=$(LINK_SDC) DESIGN=cfe_link $(GRADE_ROUND) \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 SETUP_TARGET=15 HOLD_MARGIN=8 \
  PORT_FILE=$(TOP_GRADE)/paths/block_starts.txt PORT_SLACK=1000
LINK_ECO_DIR := $(LINK_GRADE)/round1

.PHONY: grade-link grade-top grade-views-link grade-views-top eco
grade-link: $(LINK_ECO_DIR)/final.gds grade-views-link

$(LINK_GRADE)/round1/inputs.sha: $(LINK)/final/cfe_link.odb $(TOP_GRADE)/paths/block_starts.txt FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ECO_SCRIPTS) $(PNR_HOOKS) eco/round.tcl $< $(LINK_SDC) $(TOP_GRADE)/paths/block_starts.txt \
	  -- $(GRADE_SETTINGS) $(LINK_ROUND1) '$(PNR)'
$(LINK_GRADE)/round1/cfe_link.odb: $(LINK_GRADE)/round1/inputs.sha
	$(call grade_stage,eco/round.tcl,$(LINK_ROUND1) STAGE_DIR=$(dir $@))

$(LINK_ECO_DIR)/stream.sha: $(LINK_ECO_DIR)/cfe_link.odb FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(LINK_ECO_DIR)/cfe_link.def -- '$(STREAM)' '$(CELL_GDS)' '$(CELL_LEFS) $(LINK_MACRO_LEFS)'
$(LINK_ECO_DIR)/final.gds: $(LINK_ECO_DIR)/stream.sha
	$(STREAM) -rd lefs='$(CELL_LEFS) $(LINK_MACRO_LEFS)' -rd def=$(LINK_ECO_DIR)/cfe_link.def \
	  -rd design=cfe_link -rd gds='$(CELL_GDS)' \
	  -rd out=$@ > $(LINK_ECO_DIR)/stream.log 2>&1 || { tail $(LINK_ECO_DIR)/stream.log; exit 1; }

# VIEWS (cfe_link grade)
# One session a corner, from the constraints without input drivers, at the
# grade's period.
LINK_GRADE_VIEWS := $(foreach corner,$(LINK_CORNERS),$(LINK_GRADE)/abstract/cfe_link_$(corner).lib)
LINK_GRADE_ABSTRACT = $(LINK_LIBRARIES) INPUT_DIR=$(LINK_ECO_DIR) SDC=$(LINK_SDC) CFE_PORT_DRIVERS=0 DESIGN=cfe_link
grade-views-link: $(LINK_GRADE_VIEWS)

$(LINK_GRADE)/abstract/inputs.sha: $(LINK_ECO_DIR)/cfe_link.odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/abstract.tcl $< $(LINK_SDC) \
	  -- $(GRADE_SETTINGS) $(LINK_GRADE_ABSTRACT) '$(PNR)'
$(LINK_GRADE)/abstract/cfe_link_%.lib: $(LINK_GRADE)/abstract/inputs.sha
	$(call grade_stage,flow/abstract.tcl,$(LINK_GRADE_ABSTRACT) CORNER=$* STAGE_DIR=$(dir $@),run_$*)
$(LINK_GRADE)/abstract/cfe_link.lef: $(LINK_GRADE)/abstract/cfe_link_SS.lib

# ROUND 1 (cfe_top)
# The top reads the partition's grade views, and keeps 12 ps of hold at the
# ends that miss it, as its base ECO stage's last round does. Capture mode is
# timed at the 10 ns scan clock, so its hold repair sees no functional setup:
# with 4 ps kept there (run 016) it put a 31 ps buffer on the D pin of
# eg_req_param[41], whose hold was +3.5 ps and whose setup was the round's
# worst (-5.7 ps). The test modes keep 2 ps. With that the round stopped at
# -1.4 ps on eg_req_param[10], behind a hold buffer of the base (20 ps at SS)
# that the round's own hold cell on the skid branch had made needless (hold
# 20.3 ps at FF with both). Hold buffers on the paths that still miss setup
# are taken out before the hold repair (UNPAD_FAILING), which then pads where
# setup allows. Func is padded before capture: padded first, capture put its
# hold cell for that end on the D pin again (-13.3 ps). Func's hold cells
# leave 5 ps of setup for the route (HOLD_SETUP_MARGIN): at 0 they left
# eg_req_param[11] at +0.6 ps on estimates and -1.0 ps routed. Tried first and
# changed nothing: a higher area price per
# period (-area_per_period 20), and setup repair with unbuffer moves, which
# took out no buffer.
# The round's setup target is 20 ps: its routed figure comes from the base's
# parasitics and estimates on the rerouted nets, and on the layout of run 024
# a target of 10 ps read +9.7 ps routed but +0.4 ps once the finish had
# extracted every net (-0.1 ps flat, on eg3_req_data[2]); with 20 ps the
# finish reads +11.0 ps.
TOP_GRADE_LEFS = $(LINK_GRADE)/abstract/cfe_link.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_GRADE_LIBRARIES = EXTRA_LEFS='$(TOP_GRADE_LEFS)' \
  EXTRA_LIBS_SS='$(LINK_GRADE)/abstract/cfe_link_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
  EXTRA_LIBS_FF='$(LINK_GRADE)/abstract/cfe_link_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
  EXTRA_LIBS_TT='$(LINK_GRADE)/abstract/cfe_link_TT.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'
TOP_ROUND1 = $(TOP_GRADE_LIBRARIES) INPUT_DIR=$(TOP)/final SDC=$(TOP_SDC) DESIGN=cfe_top $(GRADE_ROUND) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SETUP_TARGET=20 HOLD_MARGIN=12 HOLD_MISSED_ONLY=1 HOLD_MODES='func capture' TEST_HOLD_MARGIN=2 PORT_FILE= PORT_SLACK=0 \
  UNPAD_FAILING=1 HOLD_SETUP_MARGIN=5 GRADE_HOOKS=$(GRADE_HOOKS) UNLOCK_PATHS=20
TOP_ECO_DIR := $(TOP_GRADE)/final
grade-top: $(TOP_ECO_DIR)/final.gds grade-views-top

$(TOP_GRADE)/round1/inputs.sha: $(TOP)/final/cfe_top.odb $(LINK_GRADE_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ECO_SCRIPTS) $(PNR_HOOKS) $(GRADE_HOOKS) eco/round.tcl $< $(TOP_SDC) $(LINK_GRADE_VIEWS) \
	  -- $(GRADE_SETTINGS) $(TOP_ROUND1) '$(PNR)'
$(TOP_GRADE)/round1/cfe_top.odb: $(TOP_GRADE)/round1/inputs.sha
	$(call grade_stage,eco/round.tcl,$(TOP_ROUND1) STAGE_DIR=$(dir $@))

# ROUND 2 AND FINISH (cfe_top)
# The first round's rerouted nets move the wires of their neighbours, and
# their slews with them: with the paths unlocked, four loads of two nets
# away from the changes read 320.0 to 322.2 ps at SS (load_slew16944/A,
# 319.7 ps in the base). A second round with the base's last round's
# settings (see TOP_ECO7) gives each load over the limit a buffer of its own,
# leaves setup alone and pads hold only where it misses 12 ps, which the
# first round left met in every mode. Buffering only the loads over 320 ps
# put a third net over it (rebuffer6892/A, 319.5 ps before, 327.8 ps after
# the reroute), so the round buffers every load over 310 ps.
# The finish writes the netlist and each corner's parasitics, as the base's
# does.
TOP_ROUND2 = $(TOP_GRADE_LIBRARIES) INPUT_DIR=$(TOP_GRADE)/round1 SDC=$(TOP_SDC) $(ECO_SETTINGS) DESIGN=cfe_top \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 ROUTE_REPORT=$(TOP_GRADE)/round1/reports/drc_final.rpt HOLD_MARGIN=12 \
  ECO_REPAIR_DESIGN=0 HOLD_MISSED_ONLY=1 SETUP_SIZING_ONLY=1 SETUP_FEW_CELLS=1 SETUP_MARGIN=-1000 SLEW_PER_LOAD=1 \
  ECO_SLEW_LIMIT_PS=310 ROUTE_THREADS=$(GRADE_THREADS) TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT)
$(TOP_GRADE)/round2/inputs.sha: $(TOP_GRADE)/round1/cfe_top.odb $(LINK_GRADE_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(TOP_GRADE)/round1/reports/drc_final.rpt $(TOP_SDC) \
	  $(LINK_GRADE_VIEWS) -- $(GRADE_SETTINGS) $(TOP_ROUND2) '$(PNR)'
$(TOP_GRADE)/round2/cfe_top.odb: $(TOP_GRADE)/round2/inputs.sha
	$(call grade_stage,flow/eco.tcl,$(TOP_ROUND2) STAGE_DIR=$(dir $@))

TOP_GRADE_FINISH = $(TOP_GRADE_LIBRARIES) INPUT_DIR=$(TOP_GRADE)/round2 SDC=$(TOP_SDC) CORNERS='$(FINISH_CORNERS)' \
  PHYSICAL_CELLS='$(PHYSICAL_CELLS)' TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT) NEAR_SLACK=10
$(TOP_GRADE)/final/inputs.sha: $(TOP_GRADE)/round2/cfe_top.odb $(LINK_GRADE_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/top/finish.tcl $< $(TOP_SDC) $(LINK_GRADE_VIEWS) \
	  -- $(GRADE_SETTINGS) $(TOP_GRADE_FINISH) '$(PNR)'
$(TOP_GRADE)/final/cfe_top.odb: $(TOP_GRADE)/final/inputs.sha
	$(call grade_stage,flow/top/finish.tcl,$(TOP_GRADE_FINISH) STAGE_DIR=$(dir $@))

$(TOP_ECO_DIR)/stream.sha: $(TOP_ECO_DIR)/cfe_top.odb $(LINK_ECO_DIR)/final.gds FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(TOP_ECO_DIR)/cfe_top.def $(LINK_ECO_DIR)/final.gds \
	  -- '$(STREAM)' '$(CELL_GDS)' '$(CELL_LEFS) $(TOP_GRADE_LEFS)'
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/stream.sha
	$(STREAM) -rd lefs='$(CELL_LEFS) $(TOP_GRADE_LEFS)' -rd def=$(TOP_ECO_DIR)/cfe_top.def -rd design=cfe_top \
	  -rd gds='$(CELL_GDS) $(LINK_ECO_DIR)/final.gds' -rd out=$@ > $(TOP_ECO_DIR)/stream.log 2>&1 \
	  || { tail $(TOP_ECO_DIR)/stream.log; exit 1; }

# VIEWS (cfe_top grade)
TOP_GRADE_VIEWS := $(foreach corner,$(LINK_CORNERS),$(TOP_GRADE)/abstract/cfe_top_$(corner).lib)
TOP_GRADE_ABSTRACT = $(TOP_GRADE_LIBRARIES) INPUT_DIR=$(TOP_ECO_DIR) SDC=$(TOP_SDC) CFE_PORT_DRIVERS=0 DESIGN=cfe_top
grade-views-top: $(TOP_GRADE_VIEWS)

$(TOP_GRADE)/abstract/inputs.sha: $(TOP_ECO_DIR)/cfe_top.odb $(LINK_GRADE_VIEWS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/abstract.tcl $< $(TOP_SDC) $(LINK_GRADE_VIEWS) \
	  -- $(GRADE_SETTINGS) $(TOP_GRADE_ABSTRACT) '$(PNR)'
$(TOP_GRADE)/abstract/cfe_top_%.lib: $(TOP_GRADE)/abstract/inputs.sha
	$(call grade_stage,flow/abstract.tcl,$(TOP_GRADE_ABSTRACT) CORNER=$* STAGE_DIR=$(dir $@),run_$*)
$(TOP_GRADE)/abstract/cfe_top.lef: $(TOP_GRADE)/abstract/cfe_top_SS.lib

# A check of DEFs must fail on copies that awk scripts break: $(1) the
# scripts, $(2) the folder, $(3) the DEF to break, $(4) the check up to the
# broken DEF, $(5) what follows it. Each script names the failure on its
# first line.
define def_cases
	@for case in $(1); do \
	  out=$(2)/$$(basename $$case .awk); \
	  awk -f $$case $(3) > $$out.def; \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(4) $$out.def $(5) > $$out.log 2>&1; then \
	    echo "FAIL $$case: the check passed ($$out.log)"; exit 1; \
	  elif ! grep -q "^$$expected:" $$out.log; then \
	    echo "FAIL $$case: no '$$expected' in $$out.log"; exit 1; \
	  else \
	    echo "PASS $$case: $$(grep -m1 "^$$expected:" $$out.log)"; \
	  fi; \
	done
endef

# CHANGE LIMITS
# Each round's final DEF against the base's: at most 5% of the standard cells
# resized, swapped, moved or removed, and at most 2% added.
ECO_CHANGES = $(PYTHON) scripts/eco_changes.py --cells '*_ASAP7_75t_*' --physical 'FILLER*' 'TAPCELL*' 'DECAP*' \
  --max-changed-pct 5 --max-added-pct 2
.PHONY: eco-changes test-eco-changes
eco-changes: $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	@status=0; \
	$(ECO_CHANGES) $(LINK)/final/cfe_link.def $(LINK_ECO_DIR)/cfe_link.def | tee $(LINK_ECO_DIR)/changes.txt || status=1; \
	$(ECO_CHANGES) $(TOP)/final/cfe_top.def $(TOP_ECO_DIR)/cfe_top.def | tee $(TOP_ECO_DIR)/changes.txt || status=1; \
	exit $$status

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
	$(call def_cases,$(ECO_CHANGE_CASES),$(BUILD)/eco_changes,$(LINK)/final/cfe_link.def,$(ECO_CHANGES) $(LINK)/final/cfe_link.def,)

# EQUIVALENCE
# Each round's netlist is proved equal to the base's final netlist, register
# by register, with the partition compared at its pins at the top. The
# partition's is also proved equal to the RTL, as its placed netlist is in CI.
# FROZEN LAYOUT
# The grade keeps the base's power grid and macro places, which the sign-off
# command's frozen check holds only above M7 at the top: supply wires share
# the lower layers with signals.
ECO_FROZEN = $(PYTHON) scripts/eco_frozen.py
LINK_FROZEN_MACROS := 'fakeram_*' 'fakeregfile_*'
TOP_FROZEN_MACROS := 'fakeram_*' cfe_link
.PHONY: eco-frozen test-eco-frozen
eco-frozen: $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	@status=0; \
	$(ECO_FROZEN) $(LINK)/final/cfe_link.def $(LINK_ECO_DIR)/cfe_link.def --nets VDD VSS --macros $(LINK_FROZEN_MACROS) \
	  | tee $(LINK_ECO_DIR)/frozen.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	$(ECO_FROZEN) $(TOP)/final/cfe_top.def $(TOP_ECO_DIR)/cfe_top.def --nets VDD VSS --macros $(TOP_FROZEN_MACROS) \
	  | tee $(TOP_ECO_DIR)/frozen.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	exit $$status

# The check must fail on a copy of the partition's grade DEF that an awk
# script breaks, with the failure named on the script's first line.
ECO_FROZEN_CASES := $(wildcard tests/cases/eco_frozen/*.awk)
test-eco-frozen: $(LINK_ECO_DIR)/cfe_link.odb
	@test -n "$(ECO_FROZEN_CASES)" || { echo "FAIL: no cases in tests/cases/eco_frozen"; exit 1; }
	@mkdir -p $(BUILD)/eco_frozen
	$(call def_cases,$(ECO_FROZEN_CASES),$(BUILD)/eco_frozen,$(LINK_ECO_DIR)/cfe_link.def,$(ECO_FROZEN) $(LINK)/final/cfe_link.def,--nets VDD VSS --macros $(LINK_FROZEN_MACROS))

.PHONY: eco-equiv test-eco-equiv
eco-equiv test-eco-equiv: TOOL_THREADS := $(GRADE_THREADS)
eco-equiv: $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb $(LINK)/abstract/cfe_link_SS.lib
	$(call require_tool,EQUIV)
	$(EQUIV_NETLISTS) cfe_link $(LINK)/final/cfe_link.v $(LINK_ECO_DIR)/cfe_link.v $(LINK_ECO_DIR)/equiv_base
	EQUIV_BOXES=$(LINK)/abstract/cfe_link_SS.lib \
	  $(EQUIV_NETLISTS) cfe_top $(TOP)/final/cfe_top.v $(TOP_ECO_DIR)/cfe_top.v $(TOP_ECO_DIR)/equiv_base
	$(EQUIV) cfe_link $(LINK_ECO_DIR)/cfe_link.v $(LINK_ECO_DIR)/equiv

# The proof must fail on a copy of the partition's round netlist that a sed
# script breaks, with the exit code named on the script's first line.
ECO_EQUIV_CASES := $(wildcard tests/cases/eco_equiv/*.sed)
test-eco-equiv: $(LINK_ECO_DIR)/cfe_link.odb
	$(call require_tool,EQUIV)
	@test -n "$(ECO_EQUIV_CASES)" || { echo "FAIL: no cases in tests/cases/eco_equiv"; exit 1; }
	@for case in $(ECO_EQUIV_CASES); do \
	  out=$(BUILD)/eco_equiv/$$(basename $$case .sed); \
	  mkdir -p $$out; \
	  sed -f $$case $(LINK_ECO_DIR)/cfe_link.v > $$out/cfe_link.v; \
	  expected=$$(sed -n '1s/^# expect: exit //p' $$case); \
	  if cmp -s $$out/cfe_link.v $(LINK_ECO_DIR)/cfe_link.v; then \
	    echo "FAIL $$case: the netlist is unchanged"; exit 1; \
	  fi; \
	  status=0; \
	  $(EQUIV_NETLISTS) cfe_link $(LINK)/final/cfe_link.v $$out/cfe_link.v $$out/proof > $$out/report.txt 2>&1 || status=$$?; \
	  if [ $$status != $$expected ]; then \
	    echo "FAIL $$case: exit $$status, not $$expected ($$out/report.txt)"; exit 1; \
	  else \
	    echo "PASS $$case: exit $$status"; \
	  fi; \
	done

# FLAT TIMING (grade)
# The team's flat check across the hierarchy, on both levels' round netlists
# and SPEF at 943 ps, one run after another on three threads.
GRADE_FLAT := $(BUILD)/flat$(GRADE)
.PHONY: eco-flat-timing
eco-flat-timing: FLAT_THREADS := $(GRADE_THREADS)
eco-flat-timing: $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	$(call require_tool,PNR)
	@failed=0; for run in $(FLAT_RUNS); do \
	  corner=$${run%%_*}; folder=$(GRADE_FLAT)/$$run/; \
	  extra=(TOP_NETLIST=$(TOP_ECO_DIR)/cfe_top.v LINK_NETLIST=$(LINK_ECO_DIR)/cfe_link.v \
	    TOP_SPEF=$(TOP_ECO_DIR)/cfe_top_$$corner.spef LINK_SPEF=$(LINK_ECO_DIR)/cfe_link_$$corner.spef \
	    CFE_PERIOD_PS=$(GRADE_PERIOD_PS)); \
	  $(FLAT_RUN); \
	  if [ "$$(cat $$folder/status)" = 0 ] && tail -n 1 $$folder/summary.txt | grep -q '^PASS'; then \
	    echo "PASS $$run: $$(grep -h -m1 'register paths' $$folder/summary.txt)"; \
	  else \
	    echo "FAIL $$run (exit $$(cat $$folder/status)): $$(grep -h -m1 '^FAIL' $$folder/stdout.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# SIGN-OFF (grade)
# The checks that judge a round, each level into a folder of its own, and the
# whole run of both levels, the partition first, as for the base.
GRADE_CHECKS ?= slack,electrical,frozen
.PHONY: check-grade signoff-grade
check-grade: grade-link grade-top
	@status=0; \
	$(SIGNOFF) run signoff/cfe_link_$(GRADE).toml --only $(GRADE_CHECKS) --out $(BUILD)/signoff-link$(GRADE) \
	  -j $(GRADE_THREADS) || status=1; \
	$(SIGNOFF) run signoff/cfe_top_$(GRADE).toml --only $(GRADE_CHECKS) --out $(BUILD)/signoff-top$(GRADE) \
	  -j $(GRADE_THREADS) || status=1; \
	exit $$status

.PHONY: signoff-link-grade signoff-top-grade
signoff-grade: grade-link grade-top
	$(MAKE) -k $(SIGNOFF_STAMPS)/cfe_link_1g06.done $(SIGNOFF_STAMPS)/cfe_top_1g06.done

signoff-link-grade: grade-link
	$(MAKE) $(SIGNOFF_STAMPS)/cfe_link_1g06.done
signoff-top-grade: grade-top
	$(MAKE) $(SIGNOFF_STAMPS)/cfe_top_1g06.done

eco: grade-link grade-top eco-changes eco-frozen eco-equiv

# OWN CHECKS (grade)
# The base's own checks on the rounds' netlists and databases: scan shift and
# reset in four states, the layout targets and flat timing at 943 ps.
.PHONY: own-checks-grade scan-shift-grade reset-sim-grade check-layout-grade
own-checks-grade: scan-shift-grade reset-sim-grade eco-flat-timing check-layout-grade

scan-shift-grade: $(GATESIM)/cells.f $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	$(call gate_levels,scan_shift,$(GATESIM)$(GRADE),$(LINK_ECO_DIR)/cfe_link.v,$(TOP_ECO_DIR)/cfe_top.v)

reset-sim-grade: $(GATESIM)/cells.f $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	$(call gate_levels,reset_sim,$(GATESIM)$(GRADE),$(LINK_ECO_DIR)/cfe_link.v,$(TOP_ECO_DIR)/cfe_top.v)

check-layout-grade: $(LINK_ECO_DIR)/cfe_link.odb $(TOP_ECO_DIR)/cfe_top.odb
	$(call layout_levels,$(LAYOUT_LOGS)$(GRADE),$(LINK_ECO_DIR)/cfe_link.odb,$(TOP_ECO_DIR)/cfe_top.odb,_$(GRADE))
