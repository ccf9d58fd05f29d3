# HAND-OFF
# The views of each revision (base and the 1.06 GHz grade) and level, in
# build/handoff/REVISION/LEVEL: GDS, LEF abstract, Liberty and SPEF at SS, TT
# and FF, the final netlist, the SDC of each mode and the pin order. The
# Liberty views are the abstract stages' own, one session a corner from the
# constraints without input drivers.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func capture shift
HANDOFF_THREADS := 3
HANDOFF_SETTINGS = $(subst THREADS=$(THREADS),THREADS=$(HANDOFF_THREADS),$(COMMON_SETTINGS))

# $(call handoff_level,REVISION,LEVEL,LAYOUT_DIR,VIEW_DIR,PERIOD_PS,LIBRARIES,SDC)
define handoff_level
$(HANDOFF)/$(1)/$(2)/SHA256SUMS: $(3)/$(2).odb $(3)/final.gds $(foreach corner,$(LINK_CORNERS),$(4)/$(2)_$(corner).lib) \
    $(7) scripts/pin_order.py scripts/write_mode_sdc.tcl flow/common.tcl
	$$(call require_tool,PNR)
	rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	cp $(3)/final.gds $$(dir $$@)$(2).gds
	cp $(4)/$(2).lef $(3)/$(2).v $$(dir $$@)
	for corner in $(LINK_CORNERS); do \
	  cp $(4)/$(2)_$$$$corner.lib $(3)/$(2)_$$$$corner.spef $$(dir $$@); \
	done
	for mode in $(HANDOFF_MODES); do \
	  env $$(HANDOFF_SETTINGS) $(6) INPUT_DIR=$(3) DESIGN=$(2) SDC=$(7) CFE_MODE=$$$$mode PERIOD_PS=$(5) \
	    SDC_OUT=$$(dir $$@)$(2)_$$$$mode.sdc \
	    $$(PNR) -no_init -threads $(HANDOFF_THREADS) -log $$(dir $$@)sdc_$$$$mode.log -exit scripts/write_mode_sdc.tcl \
	    > /dev/null || { tail $$(dir $$@)sdc_$$$$mode.log; exit 1; }; \
	done
	rm -f $$(dir $$@)sdc_*.log
	$$(PYTHON) scripts/pin_order.py $(3)/$(2).def > $$(dir $$@)$(2).pins
	cd $$(dir $$@) && sha256sum $(2)* > SHA256SUMS
endef

$(eval $(call handoff_level,base,cfe_link,$(LINK)/final,$(LINK)/abstract,,$(LINK_LIBRARIES),$(LINK_SDC)))
$(eval $(call handoff_level,base,cfe_top,$(TOP)/final,$(TOP)/abstract,,$(TOP_LIBRARIES),$(TOP_SDC)))
$(eval $(call handoff_level,$(GRADE),cfe_link,$(LINK_ECO_DIR),$(LINK_GRADE)/abstract,$(GRADE_PERIOD_PS),$(LINK_LIBRARIES),$(LINK_SDC)))
$(eval $(call handoff_level,$(GRADE),cfe_top,$(TOP_ECO_DIR),$(TOP_GRADE)/abstract,$(GRADE_PERIOD_PS),$(TOP_GRADE_LIBRARIES),$(TOP_SDC)))

.PHONY: handoff
handoff: $(foreach revision,base $(GRADE),$(foreach level,cfe_link cfe_top,$(HANDOFF)/$(revision)/$(level)/SHA256SUMS))
