SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# TOOLS
# The tool commands come from the make include; the flow scripts keep to
# OpenROAD's commands and variables.
include tools/tools.mk
include tools/hooks.mk
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad

BUILD := build
LINK := $(BUILD)/cfe_link
TOP := $(BUILD)/cfe_top
STAMP = $(PYTHON) scripts/stamp.py

define require_tool
	@test -n "$($(1))" || { echo "$(1) is not set: tools/tools.mk must define it"; exit 1; }
endef

# Each stage runs in the place and route tool with its settings in the
# environment. The stage's stamp sums its inputs' content and its settings.
define run_stage
	$(call require_tool,PNR)
	@mkdir -p $(dir $@)
	env $(COMMON_SETTINGS) $(2) $(PNR) -no_init -threads $(THREADS) -log $(dir $@)$(or $(3),run).log -exit $(1)
endef

# COMMON SETTINGS
# The placer's and router's results depend on the thread count, which is part
# of every stage's stamp. The signed-off layouts are built with 8.
THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := R L SL
COMMON_SETTINGS = FLOW_DIR=flow THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  VT_TAGS='$(VT_TAGS)' PLACE_SITE=asap7sc7p5t CFE_MODE=func
COMMON_SCRIPTS := flow/common.tcl scripts/stamp.py

LINK_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LINK_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LINK_LIBRARIES = EXTRA_LEFS='$(LINK_MACRO_LEFS)' EXTRA_LIBS_SS='$(LINK_MACRO_LIBS)' \
  EXTRA_LIBS_FF='$(LINK_MACRO_LIBS)' EXTRA_LIBS_TT='$(LINK_MACRO_LIBS)'
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all FORCE
all: place-link abstract-link place-top
FORCE:

# SYNTHESIS
RTL_FILES := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v))
SYNTH_INPUTS = tools/synth.tcl tools/synth.sh tools/tools.mk $(wildcard designs/$(1).json) constraints/$(1).sdc $(RTL_FILES)

.PHONY: synth-link synth-top
synth-link: $(LINK)/synth/netlist.v
synth-top: $(TOP)/synth/netlist.v

$(LINK)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(call SYNTH_INPUTS,cfe_link) -- '$(SYNTH)'
$(LINK)/synth/netlist.v: $(LINK)/synth/inputs.sha
	$(call require_tool,SYNTH)
	$(call synth,cfe_link) $(LINK)/synth

# The top's synthesis reads the partition's slow timing view.
$(TOP)/synth/inputs.sha: $(LINK)/abstract/cfe_link_SS.lib FORCE
	@$(STAMP) $@ $(call SYNTH_INPUTS,cfe_top) $(LINK)/abstract/cfe_link_SS.lib -- '$(SYNTH)'
$(TOP)/synth/netlist.v: $(TOP)/synth/inputs.sha
	$(call require_tool,SYNTH)
	SYNTH_BLOCK_LIBS=$(LINK)/abstract/cfe_link_SS.lib $(call synth,cfe_top) $(TOP)/synth

# UNIT SIZES
# A second synthesis of each level keeps its units as modules, and the cell
# report is tallied per unit. Keeping the borders costs about 6% more cells
# than the flat netlist that the layout uses.
LINK_UNITS := rx_frame rx_crc rx_buffer rx_queue rx_hdrpool rx_check rx_req_check dsp_out \
  resp_skid tx_frame tx_crc retry_buffer ack_tracker link_ctrl
TOP_UNITS := dsp_match alloc4 req_xbar req_group_stage beat_fifo order_fifo rsp_match rsp_xbar \
  rsp_group_stage rsp_link_stage profile axi_regs cfg_core clk_rst tu_pipe

.PHONY: unit-sizes
unit-sizes:
	$(call require_tool,SYNTH)
	SYNTH_KEEP_UNITS='$(LINK_UNITS)' $(call synth,cfe_link) $(LINK)/units
	SYNTH_KEEP_UNITS='$(TOP_UNITS)' $(call synth,cfe_top) $(TOP)/units
	python3 scripts/unit_sizes.py $(LINK)/units/cells.txt --top cfe_link --units '$(LINK_UNITS)'
	python3 scripts/unit_sizes.py $(TOP)/units/cells.txt --top cfe_top --units '$(TOP_UNITS)'

# FLOORPLAN (cfe_link)
# 616 rows of 0.27 um and 2362 sites of 0.054 um give a core of 127.5 x 166.3 um
# (52% utilization of the netlist with its scan flops, taps and macros) and,
# with the margin, a die of 128.6 x 167.4 um.
LINK_NETLIST ?= $(LINK)/synth/netlist.v
LINK_SDC ?= constraints/cfe_link.sdc
LINK_FLOORPLAN = $(LINK_LIBRARIES) NETLIST=$(LINK_NETLIST) SDC=$(LINK_SDC) \
  CORE_ROWS=$(LINK_CORE_ROWS) CORE_SITES=$(LINK_CORE_SITES) CORE_SPACE=0.54 \
  RETRY_BANK_NAMES='$(LINK_RETRY_BANKS)' \
  MACRO_HALO_X=1.08 MACRO_HALO_Y=0.54 PIN_STRIP_WIDTH=3.0 \
  TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_R \
  PIN_LAYER_HORIZONTAL=M4 PIN_LAYER_VERTICAL=M5 PIN_CORNER_MARGIN=1.0 \
  SCAN_MAP='DFFHQNx SDFHx'
LINK_RETRY_BANKS ?= bank0 bank1
LINK_CORE_ROWS ?= 616
LINK_PLACE_SEED ?= 1
LINK_CORE_SITES ?= 2362

.PHONY: floorplan-link pdn-link place-link abstract-link ci-place
floorplan-link: $(LINK)/floorplan/cfe_link.odb

$(LINK)/floorplan/inputs.sha: $(LINK_NETLIST) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/floorplan.tcl $(LINK_NETLIST) $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_FLOORPLAN) '$(PNR)'
$(LINK)/floorplan/cfe_link.odb: $(LINK)/floorplan/inputs.sha
	$(call run_stage,flow/link/floorplan.tcl,$(LINK_FLOORPLAN) STAGE_DIR=$(dir $@))

# POWER GRID (cfe_link)
# M5 straps of 0.12 um in pairs every 5.4 um are the partition's supply pins.
LINK_PDN = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/floorplan \
  MACRO_HALO_X=1.08 MACRO_HALO_Y=0.54 \
  STRAP_WIDTH=0.12 STRAP_SPACING=0.072 STRAP_PITCH=5.4 STRAP_OFFSET=0.3
pdn-link: $(LINK)/pdn/cfe_link.odb

$(LINK)/pdn/inputs.sha: $(LINK)/floorplan/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/pdn.tcl $< -- $(COMMON_SETTINGS) $(LINK_PDN) '$(PNR)'
$(LINK)/pdn/cfe_link.odb: $(LINK)/pdn/inputs.sha
	$(call run_stage,flow/link/pdn.tcl,$(LINK_PDN) STAGE_DIR=$(dir $@))

# PLACEMENT (cfe_link)
LINK_PLACE = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/pdn SDC=$(LINK_SDC) \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 PLACE_DENSITY=0.70 PLACE_SEED=$(LINK_PLACE_SEED) \
  DONT_USE='$(DONT_USE_CELLS)' \
  SCAN_CHAINS=4 SCAN_BAND_HEIGHT=10 SCAN_SYNC_CELLS='*meta*' SCAN_LOCKUP_CELL=DLLx1_ASAP7_75t_R \
  SCAN_ENABLE_FANOUT=24 SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_R
place-link: $(LINK)/place/cfe_link.odb

$(LINK)/place/inputs.sha: $(LINK)/pdn/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/place.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_PLACE) '$(PNR)'
$(LINK)/place/cfe_link.odb: $(LINK)/place/inputs.sha
	$(call run_stage,flow/link/place.tcl,$(LINK_PLACE) PLACE_STOP=none STAGE_DIR=$(dir $@))

# The partition through global placement, as CI runs it. The stage scripts
# stop with an error on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-place: $(LINK)/ci_place/cfe_link.odb

$(LINK)/ci_place/inputs.sha: $(LINK)/pdn/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/place.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_PLACE) '$(PNR)'
$(LINK)/ci_place/cfe_link.odb: $(LINK)/ci_place/inputs.sha
	$(call run_stage,flow/link/place.tcl,$(LINK_PLACE) PLACE_STOP=global STAGE_DIR=$(dir $@))

# CLOCK TREE (cfe_link)
# Setup and hold are repaired with the slow and fast corners loaded together.
# The tree aims at 60 ps of clock-pin slew at the slow corner, the sign-off
# limit at the typical one.
REPAIR_CORNERS := SS FF
CTS_SETTINGS = CORNERS='$(REPAIR_CORNERS)' \
  CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_MACRO_BUFFER=BUFx8_ASAP7_75t_L CTS_MACRO_LEVELS=3 CTS_MAX_SLEW=60 CTS_MAX_SKEW=40 SETUP_MARGIN=10 HOLD_MARGIN=10 \
  PORT_BUFFER=BUFx4_ASAP7_75t_R DONT_USE='$(DONT_USE_CELLS)'
LINK_CTS = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/place SDC=$(LINK_SDC) $(CTS_SETTINGS) \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 MEMORY_MASTERS='fakeram_* fakeregfile_*'

.PHONY: cts-link route-link finish-link
cts-link: $(LINK)/cts/cfe_link.odb

$(LINK)/cts/inputs.sha: $(LINK)/place/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/cts.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_CTS) '$(PNR)'
$(LINK)/cts/cfe_link.odb: $(LINK)/cts/inputs.sha
	$(call run_stage,flow/link/cts.tcl,$(LINK_CTS) STAGE_DIR=$(dir $@))

# ROUTING (cfe_link)
# The partition routes on M2 to M5, under the top's M6 straps. Detailed
# routing runs on eight threads, in up to three calls of 40 minutes at most.
ROUTE_SETTINGS = PNR_HOOKS=$(PNR_HOOKS) CORNERS='$(REPAIR_CORNERS)' SETUP_MARGIN=5 HOLD_MARGIN=10 DONT_USE='$(DONT_USE_CELLS)' \
  ROUTING_ADJUSTMENT=0.25 ROUTE_THREADS=8 ROUTE_ITERATIONS=64 ROUTE_TIME_LIMIT=2400 ROUTE_ROUNDS=3 ROUTE_MIN_SLACK=-30 \
  FILL_CELLS='FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*'
LINK_ROUTE = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/cts SDC=$(LINK_SDC) $(ROUTE_SETTINGS) \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 PIN_EDGE_KEEPOUT=0.1
route-link: $(LINK)/route/cfe_link.odb

$(LINK)/route/inputs.sha: $(LINK)/cts/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/link/route.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_ROUTE) '$(PNR)'
$(LINK)/route/cfe_link.odb: $(LINK)/route/inputs.sha
	$(call run_stage,flow/link/route.tcl,$(LINK_ROUTE) STAGE_DIR=$(dir $@))

# ECO (cfe_link)
# The routed partition is repaired on its extracted wires: slews and hold in
# the shift mode, then setup and hold in func. Routed cells stay in place, and
# only the nets of new or resized cells, and of router markers, are routed
# again.
ECO_SETTINGS = PNR_HOOKS=$(PNR_HOOKS) CORNERS='$(REPAIR_CORNERS)' SETUP_MARGIN=5 DONT_USE='$(DONT_USE_CELLS)' \
  SLEW_BUFFER=BUFx4_ASAP7_75t_R \
  ROUTE_THREADS=8 ROUTE_ITERATIONS=64 ROUTE_TIME_LIMIT=1800 \
  FILL_CELLS='FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*'
# Sign-off times each corner in a session of its own, where the reference
# register of the port budgets can differ from the flow's by a few
# picoseconds of clock arrival, so the partition keeps 8 ps of hold.
LINK_ECO_HOLD_MARGIN ?= 8
LINK_ECO = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/route SDC=$(LINK_SDC) $(ECO_SETTINGS) DESIGN=cfe_link \
  HOLD_MARGIN=$(LINK_ECO_HOLD_MARGIN) ECO_REPAIR_DESIGN=1 \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 ROUTE_REPORT=$(LINK)/route/reports/drc_final.rpt
.PHONY: eco-link eco-top
eco-link: $(LINK)/eco/cfe_link.odb

$(LINK)/eco/inputs.sha: $(LINK)/route/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(LINK)/route/reports/drc_final.rpt $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_ECO) '$(PNR)'
$(LINK)/eco/cfe_link.odb: $(LINK)/eco/inputs.sha
	$(call run_stage,flow/eco.tcl,$(LINK_ECO) STAGE_DIR=$(dir $@))

# FINISH (cfe_link)
# The final database is the repaired one. Each corner gets its SPEF and timing
# reports, and the GDS takes the cells' layouts from the platform's libraries.
FINISH_CORNERS := SS TT FF
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
LINK_FINISH = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/eco SDC=$(LINK_SDC) CORNERS='$(FINISH_CORNERS)' \
  PHYSICAL_CELLS='$(PHYSICAL_CELLS)'
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The memories have no layout.
STREAM = klayout -b -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fake.*'
finish-link: $(LINK)/final/final.gds abstract-link

$(LINK)/final/inputs.sha: $(LINK)/eco/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/link/finish.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_FINISH) '$(PNR)'
$(LINK)/final/cfe_link.odb: $(LINK)/final/inputs.sha
	$(call run_stage,flow/link/finish.tcl,$(LINK_FINISH) STAGE_DIR=$(dir $@))

$(LINK)/final/stream.sha: $(LINK)/final/cfe_link.odb FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(LINK)/final/cfe_link.def -- '$(STREAM)' '$(CELL_GDS)' '$(CELL_LEFS) $(LINK_MACRO_LEFS)'
$(LINK)/final/final.gds: $(LINK)/final/stream.sha
	$(STREAM) -rd lefs='$(CELL_LEFS) $(LINK_MACRO_LEFS)' -rd def=$(LINK)/final/cfe_link.def \
	  -rd design=cfe_link -rd gds='$(CELL_GDS)' \
	  -rd out=$@ > $(LINK)/final/stream.log 2>&1 || { tail $(LINK)/final/stream.log; exit 1; }

# ABSTRACT (cfe_link)
# The views of the routed partition, with its extracted wires, one session a
# corner, so that no view takes another corner's delays.
LINK_CORNERS := SS TT FF
LINK_ABSTRACT = $(LINK_LIBRARIES) INPUT_DIR=$(LINK)/final SDC=$(LINK_SDC) CFE_PORT_DRIVERS=0 DESIGN=cfe_link
abstract-link: $(foreach corner,$(LINK_CORNERS),$(LINK)/abstract/cfe_link_$(corner).lib)

$(LINK)/abstract/inputs.sha: $(LINK)/final/cfe_link.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/abstract.tcl $< $(LINK_SDC) \
	  -- $(COMMON_SETTINGS) $(LINK_ABSTRACT) '$(PNR)'
$(LINK)/abstract/cfe_link_%.lib: $(LINK)/abstract/inputs.sha
	$(call run_stage,flow/abstract.tcl,$(LINK_ABSTRACT) CORNER=$* STAGE_DIR=$(dir $@),run_$*)
$(LINK)/abstract/cfe_link.lef: $(LINK)/abstract/cfe_link_SS.lib

# FLOORPLAN (cfe_top)
# 866 rows and 10998 sites give a core of 593.9 x 233.8 um (2.54:1). The four
# partitions 11.8 um apart and a side margin of 22 um for each profile replica
# take the width. The strip above the partitions is 64.3 um, because at 2.7:1
# (50.5 um) 16% of the die lay above the router's capacity. At 806 rows (a
# die of 598.2 x 221.9 um, 2.70:1, under the die area goal) global routing
# still overflowed at the strip's centre once the clock tree's stage had
# added its port and hold buffers. The core stands 2.16 um inside the die, a
# whole number of rows, sites and M4/M5 tracks, so that the rails and their
# vias stay in the die. The partitions stand eight rows above the core's
# south edge, where their PHY pins meet the top's.
TOP_NETLIST ?= $(TOP)/synth/netlist.v
TOP_SDC ?= constraints/cfe_top.sdc
TOP_BLOCK_LEFS = $(LINK)/abstract/cfe_link.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TOP_LIBRARIES = EXTRA_LEFS='$(TOP_BLOCK_LEFS)' \
  EXTRA_LIBS_SS='$(LINK)/abstract/cfe_link_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
  EXTRA_LIBS_FF='$(LINK)/abstract/cfe_link_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
  EXTRA_LIBS_TT='$(LINK)/abstract/cfe_link_TT.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'
TOP_FLOORPLAN = $(TOP_LIBRARIES) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  CORE_ROWS=$(TOP_CORE_ROWS) CORE_SITES=$(TOP_CORE_SITES) CORE_SPACE=$(TOP_CORE_SPACE) \
  PARTITION_NAMES='u_link0 u_link1 u_link2 u_link3' PARTITION_MARGIN=22 PARTITION_GAP=12 \
  PARTITION_LIFT=2.16 PROFILE_NAMES='$(TOP_PROFILE_REPLICAS)' CENTRE_PORTS_HALF_WIDTH=15 \
  MACRO_HALO_X=1.08 MACRO_HALO_Y=0.54 TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_R \
  PIN_LAYER_HORIZONTAL='M4 M6' PIN_LAYER_VERTICAL=M5 PIN_CORNER_MARGIN=2.0 \
  TU_STAGE_NAMES='$(TOP_TU_STAGES)' TU_STAGE_HEIGHT=30 SCAN_MAP='DFFHQNx SDFHx' \
  SCAN_PLAIN='u_clk_rst.u_port_hold u_clk_rst.u_port_open'
TOP_CORE_ROWS ?= 866
TOP_PLACE_SEED ?= 1
TOP_CORE_SPACE ?= 2.16
TOP_CORE_SITES ?= 10998
TOP_PROFILE_REPLICAS ?= rep[^0-9]*0 rep[^0-9]*1
TOP_TU_STAGES ?= west_q tu_out

.PHONY: floorplan-top pdn-top place-top
floorplan-top: $(TOP)/floorplan/cfe_top.odb

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(LINK)/abstract/cfe_link.lef FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC) \
	  $(LINK)/abstract/cfe_link.lef $(LINK)/abstract/cfe_link_SS.lib \
	  -- $(COMMON_SETTINGS) $(TOP_FLOORPLAN) '$(PNR)'
$(TOP)/floorplan/cfe_top.odb: $(TOP)/floorplan/inputs.sha
	$(call run_stage,flow/top/floorplan.tcl,$(TOP_FLOORPLAN) STAGE_DIR=$(dir $@))

# POWER GRID (cfe_top)
# M6 and M7 straps reach the partitions' M5 pins, and M8 and M9 carry the
# supply from the bumps.
TOP_PDN = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/floorplan MACRO_HALO_X=1.08 MACRO_HALO_Y=0.54
pdn-top: $(TOP)/pdn/cfe_top.odb

$(TOP)/pdn/inputs.sha: $(TOP)/floorplan/cfe_top.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/top/pdn.tcl flow/top/grid.tcl $< -- $(COMMON_SETTINGS) $(TOP_PDN) '$(PNR)'
$(TOP)/pdn/cfe_top.odb: $(TOP)/pdn/inputs.sha
	$(call run_stage,flow/top/pdn.tcl,$(TOP_PDN) STAGE_DIR=$(dir $@))

# PLACEMENT (cfe_top)
# At 24 loads a scan-enable leaf reached 370 ps of slew on the top's routed
# wires, over the 320 ps limit, and a leaf of 16 that spanned a channel and
# the partition's edge 354 ps; groups of loads are therefore also held to a
# span (width plus height) of 60 um. A branch of BUFx4 across a channel's
# length reached 272 ps on global routes, so the branches and joins take
# BUFx12f, and the trunk's 137 um arms reached 306 ps on extracted wires, so
# the arms are cut by repeaters. Pieces of up to 80 um still let one join
# drive 229 um of routed wire, two arms whose halfway repeaters the legalizer
# had moved out of a partition onto the strip's edge, 339 ps on extracted
# wires. Pieces are therefore held to 60 um. The test trees are held to
# Liberty's slew limit at SS in the shift mode at the end of every stage.
TEST_SLEW_LIMIT := 320
TOP_PLACE = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/pdn SDC=$(TOP_SDC) PNR_HOOKS=$(PNR_HOOKS) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.60 PLACE_SEED=$(TOP_PLACE_SEED) \
  DONT_USE='$(DONT_USE_CELLS)' PARTITION_NAMES='u_link0 u_link1 u_link2 u_link3' \
  SCAN_CHAINS=4 SCAN_CHAIN_OFFSET=16 SCAN_BAND_HEIGHT=10 SCAN_SYNC_CELLS='*meta*' SCAN_LOCKUP_CELL=DLLx1_ASAP7_75t_R \
  SCAN_ENABLE_FANOUT=16 TEST_MODE_FANOUT=4 TEST_TREE_BRANCHES=8 TEST_TREE_SPAN=60 TEST_TREE_HOP=60 SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_R \
  TEST_TREE_BRANCH_BUFFER=BUFx12f_ASAP7_75t_R \
  TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT)
place-top: $(TOP)/place/cfe_top.odb

$(TOP)/place/inputs.sha: $(TOP)/pdn/cfe_top.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/top/place.tcl $< $(TOP_SDC) \
	  -- $(COMMON_SETTINGS) $(TOP_PLACE) '$(PNR)'
$(TOP)/place/cfe_top.odb: $(TOP)/place/inputs.sha
	$(call run_stage,flow/top/place.tcl,$(TOP_PLACE) STAGE_DIR=$(dir $@))

# CLOCK TREE (cfe_top)
# The partitions stay on the tree, which reads their insertion delay from
# their timing views; the profile memories are hung on the register tree.
# The configuration clock's divider is clocked beside the root buffer, from
# the clock port through a buffer of its own, so that the divided clock
# reaches its registers about when clk_core reaches its own.
TOP_CTS = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/place SDC=$(TOP_SDC) $(CTS_SETTINGS) PNR_HOOKS=$(PNR_HOOKS) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 MEMORY_MASTERS='fakeram_*' \
  CLOCK_DIVIDERS='u_clk_rst.u_cfg_div.div_q*' DIVIDER_FLOP=SDFHx4_ASAP7_75t_SL DIVIDER_INVERTER=INVx8_ASAP7_75t_SL \
  CLOCK_MUX=u_clk_rst.u_cfg_clk_mux.u_cell DIVIDER_BUFFER=BUFx4f_ASAP7_75t_SL HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_MISSED_ONLY=1 SCAN_HOP_BUFFER=BUFx2_ASAP7_75t_R \
  TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT)
# Hold buffers at the top crowd the strip's centre, so hold is repaired to
# zero slack there and the margin for flat timing is left to the partition.
# Only the ends that miss are padded: padding the ends that met narrowly put
# 1,751 buffers on 18 failing endpoints in the ECO of run 010.
TOP_HOLD_MARGIN ?= 0

.PHONY: cts-top route-top finish-top
cts-top: $(TOP)/cts/cfe_top.odb

LINK_VIEWS := $(foreach corner,$(LINK_CORNERS),$(LINK)/abstract/cfe_link_$(corner).lib)
$(TOP)/cts/inputs.sha: $(TOP)/place/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/top/cts.tcl $< $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_CTS) '$(PNR)'
$(TOP)/cts/cfe_top.odb: $(TOP)/cts/inputs.sha
	$(call run_stage,flow/top/cts.tcl,$(TOP_CTS) STAGE_DIR=$(dir $@))

# ROUTING (cfe_top)
# Signals route on M2 to M7; M8 and M9 carry the supply alone.
# The strip's centre, above the channel between links 1 and 2, is full to
# the router's capacity, so global routing takes a smaller reserve there.
TOP_ROUTE = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/cts SDC=$(TOP_SDC) $(ROUTE_SETTINGS) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTING_ADJUSTMENT=0.1 \
  ROUTE_REPAIR_DESIGN=0 ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) ROUTE_MIN_SLACK=$(TOP_ROUTE_MIN_SLACK) ROUTE_ROUNDS=2 ROUTE_TIME_LIMIT=900 \
  ROUTE_THREADS=$(THREADS) HOLD_MISSED_ONLY=1 TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT)
# The first pass routes the top as the tree's stage left it, without the
# repair on global routes, and with the setup miss that the detours bring.
# Detailed routing gets two calls of 15 minutes at most, on the stage's own
# thread count. The worst global-route path is the table-update bus from the
# west stage to the east one across the die, which the rounds after routing
# mend (-224.8 ps here and +15.3 ps after them, run 024). With the port nets
# kept at the tree's stage it read -250.7 ps, so the stage stops below
# -260 ps.
TOP_ROUTE_REPAIR ?= 0
TOP_ROUTE_MIN_SLACK ?= -260
route-top: $(TOP)/route/cfe_top.odb

$(TOP)/route/inputs.sha: $(TOP)/cts/cfe_top.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/top/route.tcl $< $(TOP_SDC) \
	  -- $(COMMON_SETTINGS) $(TOP_ROUTE) '$(PNR)'
$(TOP)/route/cfe_top.odb: $(TOP)/route/inputs.sha
	$(call run_stage,flow/top/route.tcl,$(TOP_ROUTE) STAGE_DIR=$(dir $@))

# ECO (cfe_top)
# The top keeps no margin beyond the partitions' own (see TOP_HOLD_MARGIN).
# Its design repair on routed or global-routed wires buffered 4,900 to
# 24,000 nets for length and for the partitions' pins, and overflowed, so
# only the nets over a slew limit get a buffer here.
TOP_ECO = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/route SDC=$(TOP_SDC) $(ECO_SETTINGS) DESIGN=cfe_top \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 ROUTE_REPORT=$(TOP)/route/reports/drc_final.rpt HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_REPAIR_DESIGN=0 HOLD_MISSED_ONLY=1 SETUP_SIZING_ONLY=1 ROUTE_THREADS=$(THREADS) TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT)
# At 2 ps, sign-off read hold misses of 1.5 to 3.3 ps at FF on a few port and
# register-block paths, which the flow's corners together had passed. The
# partition's 8 ps covers that difference.
TOP_ECO_HOLD_MARGIN ?= 8
eco-top: $(TOP)/eco4/cfe_top.odb

$(TOP)/eco/inputs.sha: $(TOP)/route/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(TOP)/route/reports/drc_final.rpt $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ECO) '$(PNR)'
$(TOP)/eco/cfe_top.odb: $(TOP)/eco/inputs.sha
	$(call run_stage,flow/eco.tcl,$(TOP_ECO) STAGE_DIR=$(dir $@))

# A second round mends the few setup misses that the first round's hold cells
# and new wires leave; it changes few cells, so its routing is short. It may
# buffer too, a few cells at a time, and aims 30 ps past the clock, because
# the rerouted wires came out about 30 ps slower than its estimates: at 5 ps
# it left -23.7 ps in the flow and at 30 ps -17.8 ps; 45 ps gave -45.6 ps.
TOP_ECO2 = $(subst INPUT_DIR=$(TOP)/route,INPUT_DIR=$(TOP)/eco,$(subst $(TOP)/route/reports,$(TOP)/eco/reports,$(TOP_ECO))) \
  SETUP_FEW_CELLS=1 SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN)
TOP_ECO2_SETUP_MARGIN ?= 30
$(TOP)/eco2/inputs.sha: $(TOP)/eco/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(TOP)/eco/reports/drc_final.rpt $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ECO2) '$(PNR)'
$(TOP)/eco2/cfe_top.odb: $(TOP)/eco2/inputs.sha
	$(call run_stage,flow/eco.tcl,$(TOP_ECO2) STAGE_DIR=$(dir $@))

# A third round, alike, starts from the second's extracted wires, and took the
# flow's worst setup from -11.9 to +20.1 ps. It keeps 12 ps of hold: the
# finish's session, with the typical corner loaded too, put the mean clock
# arrival that the input budgets count from 8.5 ps earlier at FF than the ECO
# did, and read -0.2 ps on PHY inputs that the ECO had left at +8.3 ps. At
# 12 ps the finish reads +3.7 ps of hold and +1.4 ps of setup.
TOP_ECO3 = $(subst INPUT_DIR=$(TOP)/eco,INPUT_DIR=$(TOP)/eco2,$(subst $(TOP)/eco/reports,$(TOP)/eco2/reports,$(TOP_ECO2))) \
  HOLD_MARGIN=$(TOP_ECO3_HOLD_MARGIN)
TOP_ECO3_HOLD_MARGIN ?= 12
$(TOP)/eco3/inputs.sha: $(TOP)/eco2/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(TOP)/eco2/reports/drc_final.rpt $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ECO3) '$(PNR)'
$(TOP)/eco3/cfe_top.odb: $(TOP)/eco3/inputs.sha
	$(call run_stage,flow/eco.tcl,$(TOP_ECO3) STAGE_DIR=$(dir $@))

# A last round mends only the slews that the third round's rerouted nets
# left (six pins at 487 ps at SS behind u_link2's dsp_data outputs, which
# sign-off failed): its setup margin lies far below the clock, so setup
# repair changes nothing, and hold is padded only where it misses. Buffering
# every net over 250 ps instead of 320 (ECO_SLEW_LIMIT_PS) was tried: it
# added 573 slew buffers in shift and 887 hold cells, and the rerouting left
# slews up to 1,172 ps and hold at -6.2 ps, so the round keeps 320 ps.
# Each violating load gets a buffer of its own (SLEW_PER_LOAD): buffered at
# the loads' centroid, a net whose loads lay on both sides of its driver got
# a buffer beside the driver in each round and kept one pin at 385 ps at
# sign-off (run 016). Where the routed wire went round a congested box, the
# buffer stands amid the detour: halfway between the pins, in the band above
# link 1, the rerouted wire went round again (482 ps, run 017).
TOP_ECO4 = $(subst INPUT_DIR=$(TOP)/eco2,INPUT_DIR=$(TOP)/eco3,$(subst $(TOP)/eco2/reports,$(TOP)/eco3/reports,$(TOP_ECO3))) \
  SETUP_MARGIN=-1000 SLEW_PER_LOAD=1
$(TOP)/eco4/inputs.sha: $(TOP)/eco3/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $< $(TOP)/eco3/reports/drc_final.rpt $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ECO4) '$(PNR)'
$(TOP)/eco4/cfe_top.odb: $(TOP)/eco4/inputs.sha
	$(call run_stage,flow/eco.tcl,$(TOP_ECO4) STAGE_DIR=$(dir $@))

# GRID AFTER ROUTING (cfe_top)
# The grid is drawn again on the fourth round's routed top, with the M8 pair
# under the partitions (flow/top/grid.tcl), and the nets that the new shapes
# cut are routed again.
TOP_REGRID = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/eco4 SDC=$(TOP_SDC) CORNERS='$(REPAIR_CORNERS)' DESIGN=cfe_top \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 MACRO_HALO_X=1.08 MACRO_HALO_Y=0.54 STRIP_M8_PAIR=1 \
  ROUTE_THREADS=$(THREADS) ROUTE_ITERATIONS=64 ROUTE_TIME_LIMIT=1800
$(TOP)/regrid/inputs.sha: $(TOP)/eco4/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/top/regrid.tcl flow/top/grid.tcl $< $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_REGRID) '$(PNR)'
$(TOP)/regrid/cfe_top.odb: $(TOP)/regrid/inputs.sha
	$(call run_stage,flow/top/regrid.tcl,$(TOP_REGRID) STAGE_DIR=$(dir $@))

# ROUNDS AFTER THE GRID (cfe_top)
# On the mended RTL's layout the 1,034 nets that the new grid cut took the
# worst setup from +20.1 ps after the fourth round to -21.2 ps (u_link3's
# dsp_data into the request stages). Three more rounds on the regridded top
# mend that, as the second to fourth rounds did after routing: two with the
# third round's settings for setup and hold (the first of them left -6.2 ps
# on a response header input), then one with the fourth round's for slews.
TOP_ECO5 = $(subst INPUT_DIR=$(TOP)/eco2,INPUT_DIR=$(TOP)/regrid,$(subst $(TOP)/eco2/reports,$(TOP)/regrid/reports,$(TOP_ECO3)))
TOP_ECO6 = $(subst INPUT_DIR=$(TOP)/regrid,INPUT_DIR=$(TOP)/eco5,$(subst $(TOP)/regrid/reports,$(TOP)/eco5/reports,$(TOP_ECO5)))
TOP_ECO7 = $(subst INPUT_DIR=$(TOP)/eco5,INPUT_DIR=$(TOP)/eco6,$(subst $(TOP)/eco5/reports,$(TOP)/eco6/reports,$(TOP_ECO6))) \
  SETUP_MARGIN=-1000 SLEW_PER_LOAD=1
TOP_ECO_INPUT_eco5 := regrid
TOP_ECO_INPUT_eco6 := eco5
TOP_ECO_INPUT_eco7 := eco6
$(TOP)/eco5/inputs.sha $(TOP)/eco6/inputs.sha $(TOP)/eco7/inputs.sha: $(TOP)/%/inputs.sha: $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) $(PNR_HOOKS) flow/eco.tcl $(TOP)/$(TOP_ECO_INPUT_$*)/cfe_top.odb \
	  $(TOP)/$(TOP_ECO_INPUT_$*)/reports/drc_final.rpt $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ECO$(subst eco,,$*)) '$(PNR)'
$(TOP)/eco5/inputs.sha: $(TOP)/regrid/cfe_top.odb
$(TOP)/eco6/inputs.sha: $(TOP)/eco5/cfe_top.odb
$(TOP)/eco7/inputs.sha: $(TOP)/eco6/cfe_top.odb
$(TOP)/eco5/cfe_top.odb $(TOP)/eco6/cfe_top.odb $(TOP)/eco7/cfe_top.odb: $(TOP)/%/cfe_top.odb: $(TOP)/%/inputs.sha
	$(call run_stage,flow/eco.tcl,$(TOP_ECO$(subst eco,,$*)) STAGE_DIR=$(dir $@))

# FINISH (cfe_top)
# The top's GDS takes the partition's own GDS for each of its four instances.
# The final reports count the setup endpoints within 40 ps of the clock,
# which the 1.06 GHz clock (943 ps) would take.
TOP_FINISH = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/eco7 SDC=$(TOP_SDC) CORNERS='$(FINISH_CORNERS)' \
  PHYSICAL_CELLS='$(PHYSICAL_CELLS)' TEST_SLEW_LIMIT=$(TEST_SLEW_LIMIT) NEAR_SLACK=40
finish-top: $(TOP)/final/final.gds abstract-top

$(TOP)/final/inputs.sha: $(TOP)/eco7/cfe_top.odb $(LINK_VIEWS) FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/top/finish.tcl $< $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_FINISH) '$(PNR)'
$(TOP)/final/cfe_top.odb: $(TOP)/final/inputs.sha
	$(call run_stage,flow/top/finish.tcl,$(TOP_FINISH) STAGE_DIR=$(dir $@))

$(TOP)/final/stream.sha: $(TOP)/final/cfe_top.odb $(LINK)/final/final.gds FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(TOP)/final/cfe_top.def $(LINK)/final/final.gds \
	  -- '$(STREAM)' '$(CELL_GDS)' '$(CELL_LEFS) $(TOP_BLOCK_LEFS)'
$(TOP)/final/final.gds: $(TOP)/final/stream.sha
	$(STREAM) -rd lefs='$(CELL_LEFS) $(TOP_BLOCK_LEFS)' -rd def=$(TOP)/final/cfe_top.def -rd design=cfe_top \
	  -rd gds='$(CELL_GDS) $(LINK)/final/final.gds' -rd out=$@ > $(TOP)/final/stream.log 2>&1 \
	  || { tail $(TOP)/final/stream.log; exit 1; }

# ABSTRACT (cfe_top)
# The views that chip integration places the top with, made as the
# partition's are.
TOP_ABSTRACT = $(TOP_LIBRARIES) INPUT_DIR=$(TOP)/final SDC=$(TOP_SDC) CFE_PORT_DRIVERS=0 DESIGN=cfe_top
.PHONY: abstract-top
abstract-top: $(foreach corner,$(LINK_CORNERS),$(TOP)/abstract/cfe_top_$(corner).lib)

$(TOP)/abstract/inputs.sha: $(TOP)/final/cfe_top.odb FORCE
	@$(STAMP) $@ $(COMMON_SCRIPTS) flow/abstract.tcl $< $(TOP_SDC) $(LINK_VIEWS) \
	  -- $(COMMON_SETTINGS) $(TOP_ABSTRACT) '$(PNR)'
$(TOP)/abstract/cfe_top_%.lib: $(TOP)/abstract/inputs.sha
	$(call run_stage,flow/abstract.tcl,$(TOP_ABSTRACT) CORNER=$* STAGE_DIR=$(dir $@),run_$*)
$(TOP)/abstract/cfe_top.lef: $(TOP)/abstract/cfe_top_SS.lib

# ALL STAGES
.PHONY: final
final: finish-link finish-top

# FLOORPLAN AND SCAN CHECK
# The placed partition and the flow's settings are held to the floorplan and
# scan targets of the specification.
CHECK_LINK_DB ?= $(LINK)/place/cfe_link.odb
LINK_UTILIZATION ?= 52
CHECK_LINK = $(LINK_LIBRARIES) CHECK_DB=$(CHECK_LINK_DB) CHECK_LEVEL=link \
  TARGET_UTILIZATION=$(LINK_UTILIZATION) UTILIZATION_TOLERANCE=5 MIN_MACRO_HALO=0.5 \
  DIE_SHAPE=tall DIE_RATIO=1.3 RATIO_TOLERANCE=0.1 \
  MACRO_ORIENTATIONS='$(LINK_MACRO_PLAN)' \
  SCAN_CHAINS=4 SCAN_BALANCE=10 SCAN_SYNC_CELLS='*meta*' \
  SIGNAL_LAYERS=M2-M5 MAX_ROUTING_LAYER=M5
LINK_MACRO_PLAN ?= fakeregfile_128x64 MY $(word 1,$(LINK_RETRY_BANKS)).*fakeram_256x128 R0 \
  $(word 2,$(LINK_RETRY_BANKS)).*fakeram_256x128 MY
CHECK_TOP_DB ?= $(TOP)/place/cfe_top.odb
CHECK_TOP = $(TOP_LIBRARIES) CHECK_DB=$(CHECK_TOP_DB) CHECK_LEVEL=top \
  MIN_MACRO_HALO=0.5 MACRO_ORIENTATIONS='$(TOP_MACRO_PLAN)' \
  DIE_SHAPE=wide DIE_RATIO=2.5 RATIO_TOLERANCE=0.1 \
  PARTITION_NAMES='u_link0 u_link1 u_link2 u_link3' CENTRE_PORTS_HALF_WIDTH=15 MAX_CHANNEL=12 \
  SCAN_CHAINS=4 SCAN_CHAIN_OFFSET=16 SCAN_BALANCE=10 SCAN_SYNC_CELLS='*meta*' \
  SIGNAL_LAYERS=M2-M7 MAX_ROUTING_LAYER=M7
TOP_MACRO_PLAN ?= cfe_link R0 $(word 1,$(TOP_PROFILE_REPLICAS)).*fakeram_256x64 MY \
  $(word 2,$(TOP_PROFILE_REPLICAS)).*fakeram_256x64 R0

.PHONY: check-floorplan check-floorplan-top test-check-floorplan
check-floorplan: $(CHECK_LINK_DB)
	$(call require_tool,PNR)
	env $(COMMON_SETTINGS) $(CHECK_LINK) $(PNR) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: $(CHECK_TOP_DB)
	$(call require_tool,PNR)
	env $(COMMON_SETTINGS) $(CHECK_TOP) $(PNR) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a broken setting. Each case holds the setting on its
# first line and the check that must fail on its second.
CHECK_CASES := $(wildcard tests/cases/check_floorplan/*.case)
test-check-floorplan: $(CHECK_LINK_DB)
	$(call require_tool,PNR)
	@for case in $(CHECK_CASES); do \
	  setting=$$(sed -n 1p $$case); expected=$$(sed -n 2p $$case); eval "broken=($$setting)"; \
	  log=$(LINK)/check_$$(basename $$case .case).log; \
	  if env $(COMMON_SETTINGS) $(CHECK_LINK) "$${broken[@]}" \
	       $(PNR) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed $$setting"; exit 1; \
	  elif ! grep -q "^FAIL $$expected:" $$log; then \
	    echo "FAIL $$case: no failure of $$expected"; exit 1; \
	  else \
	    echo "PASS $$case: $$(grep -m1 "^FAIL $$expected:" $$log)"; \
	  fi; \
	done

# PICTURES
.PHONY: picture
# Each picture stays under about 300 KB.
PICTURE = $(COMMON_SETTINGS) QT_QPA_PLATFORM=offscreen
picture: $(LINK)/place/cfe_link.odb
	env $(PICTURE) $(LINK_LIBRARIES) PICTURE_WIDTH=420 PICTURE_DEF=$(LINK)/place/cfe_link.def \
	  PICTURE_PNG=doc/cfe_link_place.png $(OPENROAD) -no_init -exit scripts/picture.tcl
	if [ -f $(TOP)/place/cfe_top.def ]; then \
	  env $(PICTURE) $(TOP_LIBRARIES) PICTURE_WIDTH=1000 PICTURE_DEF=$(TOP)/place/cfe_top.def \
	    PICTURE_PNG=doc/cfe_top_place.png $(OPENROAD) -no_init -exit scripts/picture.tcl; \
	fi

# The routed layouts, from the final databases.
.PHONY: picture-final
picture-final: $(LINK)/final/cfe_link.odb $(TOP)/final/cfe_top.odb
	env $(PICTURE) $(LINK_LIBRARIES) PICTURE_WIDTH=420 PICTURE_DEF=$(LINK)/final/cfe_link.def \
	  PICTURE_PNG=doc/cfe_link_final.png $(OPENROAD) -no_init -exit scripts/picture.tcl
	env $(PICTURE) $(TOP_LIBRARIES) PICTURE_WIDTH=1000 PICTURE_DEF=$(TOP)/final/cfe_top.def \
	  PICTURE_PNG=doc/cfe_top_final.png $(OPENROAD) -no_init -exit scripts/picture.tcl

# MODEL
.PHONY: model
model:
	python3 model/response_rates.py
	model/murphi/run.sh
	python3 model/dispatch_rates.py

# SIGN-OFF
# The early check runs on each level's placed layout, the whole sign-off on
# the final layouts, the partition first, since the top's check of its levels
# reads the partition's report.
.PHONY: signoff-early signoff
signoff-early: $(LINK)/ci_place/cfe_link.odb
	$(SIGNOFF) run signoff/cfe_link.toml --early $(LINK)/ci_place/cfe_link.def
	if [ -f $(TOP)/place/cfe_top.def ]; then \
	  $(SIGNOFF) run signoff/cfe_top.toml --early $(TOP)/place/cfe_top.def; \
	else \
	  $(SIGNOFF) run signoff/cfe_top.toml --early $(TOP)/synth/netlist.v; \
	fi
# The whole runs go to the command's own folders (build/signoff/NAME), where
# a top's check of its levels finds its partition's report. make signoff
# builds both revisions (the base and the 1.06 GHz rounds), runs the four
# whole runs on the schedule of mk/signoff.mk, then the own checks of both
# revisions and their runs on broken inputs, and ends with each run's
# verdict and times.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-base signoff-link-base signoff-top-base
signoff: final eco
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-grade || status=1; \
	$(MAKE) -k own-check-cases || status=1; \
	$(MAKE) signoff-summary || status=1; \
	exit $$status

signoff-base: final
	$(MAKE) -k $(SIGNOFF_STAMPS)/cfe_link.done $(SIGNOFF_STAMPS)/cfe_top.done
signoff-link-base: final
	$(MAKE) $(SIGNOFF_STAMPS)/cfe_link.done
signoff-top-base: final
	$(MAKE) $(SIGNOFF_STAMPS)/cfe_top.done

# The project's own checks of what the command does not measure.
.PHONY: own-checks
own-checks: scan-shift reset-sim flat-timing check-layout

# Each own check on its broken inputs, where it must fail (the test- targets).
.PHONY: own-check-cases
own-check-cases: test-scan-shift test-reset-sim test-flat-timing test-check-layout test-eco-changes test-eco-frozen \
  test-eco-equiv

.PHONY: clean
clean:
	rm -rf $(LINK) $(TOP)

# CONTINUOUS INTEGRATION
# The project's test command: design and bench checks, the partition through
# global placement, equivalence, early sign-off and the floorplan check.
.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS
# Gate-level simulation of scan shift and reset, the layout targets and flat
# timing across the hierarchy.
include mk/gatesim.mk mk/layout.mk mk/flat.mk

.DEFAULT_GOAL := all

# 1.06 GHZ GRADE
include mk/eco.mk
include mk/signoff.mk
include mk/handoff.mk
