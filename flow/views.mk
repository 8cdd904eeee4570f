# hand-off views of each revision, from its final database
REVISIONS ?= rcal rcal_revb rcal_revc
VIEW_ROOT ?= build
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

LIB_TYP ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP ?= $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
view_libs_slow = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
view_libs_typ = $(LIB_TYP) $(MACRO_LIBS_TYP)
view_libs_fast = $(LIB_FAST) $(MACRO_LIBS_FAST)

# The kit's extraction rules are nominal. The slow and fast corners take 12% more and 12% less
# capacitance, as the finishing stage and the repair estimates do.
VIEW_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
view_capacitance_slow = 1.12
view_capacitance_fast = 0.88

# constraints of each mode by revision
VIEW_SDC_rcal_func ?= constraints/rcal_func.sdc
VIEW_SDC_rcal_shift ?= constraints/rcal_shift.sdc
VIEW_SDC_rcal_revb_func ?= constraints/rcal_revb_func.sdc
VIEW_SDC_rcal_revb_shift ?= constraints/rcal_shift.sdc
VIEW_SDC_rcal_revc_func ?= constraints/rcal_revb_func.sdc
VIEW_SDC_rcal_revc_shift ?= constraints/rcal_shift.sdc

# a mode's SDC can source another, so every SDC counts towards the views that read one
VIEW_SDC_FILES ?= $(wildcard constraints/*.sdc)

.PHONY: views

# GDS, abstract LEF, netlist and typical SPEF of one revision
define revision_views
.PHONY: views-$(1)
views: views-$(1)
views-$(1): $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef)
views-$(1): $(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc)

$(2)/work/gds.hash: build/$(1)/final.gds FORCE
	$$(call stamp,build/$(1)/final.gds,)
$(2)/$(1).gds: $(2)/work/gds.hash
	cp build/$(1)/final.gds $$@

$(2)/work/lef.hash: build/$(1)/final.gds FORCE
	$$(call stamp,build/$(1)/final.odb flow/views.tcl,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(2)/$(1).lef: $(2)/work/lef.hash
	VIEW=lef VIEW_DB=build/$(1)/final.odb VIEW_OUT=$$@ $(OPENROAD) flow/views.tcl > $$(@D)/work/lef.log 2>&1 || { tail -20 $$(@D)/work/lef.log; exit 1; }

$(2)/work/netlist.hash: build/$(1)/final.gds FORCE
	$$(call stamp,build/$(1)/final.odb flow/views.tcl,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(2)/$(1).v: $(2)/work/netlist.hash
	VIEW=netlist VIEW_DB=build/$(1)/final.odb VIEW_OUT=$$@ $(OPENROAD) flow/views.tcl > $$(@D)/work/netlist.log 2>&1 || { tail -20 $$(@D)/work/netlist.log; exit 1; }

$(2)/work/spef_typ.hash: build/$(1)/final.gds FORCE
	$$(call stamp,build/$(1)/final.odb flow/views.tcl $(VIEW_RULES),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(2)/$(1)_typ.spef: $(2)/work/spef_typ.hash
	VIEW=spef VIEW_DB=build/$(1)/final.odb VIEW_RULES=$(VIEW_RULES) VIEW_OUT=$$@ $(OPENROAD) flow/views.tcl > $$(@D)/work/spef_typ.log 2>&1 || { tail -20 $$(@D)/work/spef_typ.log; exit 1; }
endef

# slow and fast SPEF, the typical one with its capacitance unit scaled
define scaled_spef
$(2)/work/spef_$(3).hash: $(2)/$(1)_typ.spef FORCE
	$$(call stamp,$(2)/$(1)_typ.spef,$(view_capacitance_$(3)))
$(2)/$(1)_$(3).spef: $(2)/work/spef_$(3).hash
	sed -e '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(view_capacitance_$(3)) PF/' $(2)/$(1)_typ.spef > $$@
	grep -q '^\*C_UNIT $(view_capacitance_$(3)) PF$$$$' $$@
endef

# functional timing model at one corner, a session each
define corner_liberty
$(2)/work/liberty_$(3).hash: build/$(1)/final.gds $(2)/$(1)_$(3).spef $(VIEW_SDC_$(1)_func) FORCE
	$$(call stamp,build/$(1)/final.odb $(2)/$(1)_$(3).spef $(VIEW_SDC_FILES) flow/views.tcl,$(VIEW_SDC_$(1)_func) $(view_libs_$(3)))
$(2)/$(1)_$(3).lib: $(2)/work/liberty_$(3).hash
	VIEW=liberty VIEW_DB=build/$(1)/final.odb VIEW_SPEF=$(2)/$(1)_$(3).spef VIEW_SDC=$(VIEW_SDC_$(1)_func) \
	  VIEW_LIBS="$(view_libs_$(3))" VIEW_LIBRARY=$(1)_$(3) VIEW_WORK=$$(@D)/work VIEW_OUT=$$@ \
	  $(OPENROAD) flow/views.tcl > $$(@D)/work/liberty_$(3).log 2>&1 || { tail -20 $$(@D)/work/liberty_$(3).log; exit 1; }
endef

# constraints of one mode, written out with the layout and all three corners read
define mode_sdc
$(2)/work/sdc_$(3).hash: build/$(1)/final.gds $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).spef) $(VIEW_SDC_$(1)_$(3)) FORCE
	$$(call stamp,build/$(1)/final.odb $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).spef) $(VIEW_SDC_FILES) flow/views.tcl,$(VIEW_SDC_$(1)_$(3)) $(foreach corner,$(VIEW_CORNERS),$(view_libs_$(corner))))
$(2)/$(1)_$(3).sdc: $(2)/work/sdc_$(3).hash
	VIEW=sdc VIEW_DB=build/$(1)/final.odb VIEW_SDC=$(VIEW_SDC_$(1)_$(3)) \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(view_libs_$(corner))" VIEW_SPEF_$(corner)=$(2)/$(1)_$(corner).spef) \
	  VIEW_OUT=$$@ $(OPENROAD) flow/views.tcl > $$(@D)/work/sdc_$(3).log 2>&1 || { tail -20 $$(@D)/work/sdc_$(3).log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_views,$(revision),$(VIEW_ROOT)/$(revision)/views)))
$(foreach revision,$(REVISIONS),$(foreach corner,slow fast,$(eval $(call scaled_spef,$(revision),$(VIEW_ROOT)/$(revision)/views,$(corner)))))
$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_liberty,$(revision),$(VIEW_ROOT)/$(revision)/views,$(corner)))))
$(foreach revision,$(REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call mode_sdc,$(revision),$(VIEW_ROOT)/$(revision)/views,$(mode)))))

# revision B's frozen parts and record pins against revision A
REVB_FROZEN_START ?= $(BUILD_DIR)/final.odb
REVB_FROZEN_FINAL ?= build/$(DESIGN)_revb/final.odb
REVB_FROZEN_FAULTS ?= build/$(DESIGN)_revb/faults
.PHONY: revb-frozen revb-frozen-faults

# Each database is written by the GDS rule of its revision, which therefore stands for it here.
revb-frozen: $(dir $(REVB_FROZEN_START))final.gds $(dir $(REVB_FROZEN_FINAL))final.gds
	FROZEN_START=$(REVB_FROZEN_START) FROZEN_FINAL=$(REVB_FROZEN_FINAL) openroad -no_splash -exit tests/revb_frozen/check.tcl

revb-frozen-faults: $(dir $(REVB_FROZEN_START))final.gds $(dir $(REVB_FROZEN_FINAL))final.gds
	FROZEN_START=$(REVB_FROZEN_START) FROZEN_FINAL=$(REVB_FROZEN_FINAL) FROZEN_FAULTS=$(REVB_FROZEN_FAULTS) \
	  openroad -no_splash -exit tests/cases/revb_frozen/faults.tcl
