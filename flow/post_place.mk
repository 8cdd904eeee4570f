# clock tree
CTS_SEGMENT_LENGTH ?= 400
CTS_TAP_SINKS ?= 64
CTS_ENABLE_DELAY ?= 0.35
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 100

# routing
ROUTE_ADJUST_METAL2 ?= 0.65
ROUTE_ADJUST_METAL3 ?= 0.5
ROUTE_ADJUST_UPPER ?= 0.15
ROUTE_REPAIR ?= 1
ROUTE_SETUP_MARGIN ?= 0.35
ROUTE_HOLD_MARGIN ?= 0.12
ROUTE_ITERATIONS ?= 16
ROUTE_REPAIR_ROUNDS ?= 3

# ECO on the routed database
ECO_HOLD_MARGIN ?= 0.02
ECO_CLOCK_SLEW ?= 0.20
ECO_CLOCK_LATENCY ?= 2.95

# finishing
GDS_FILES ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds
KLAYOUT ?= klayout
# The SRAM's layout leaves some of its own cells empty.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

export CTS_SEGMENT_LENGTH CTS_TAP_SINKS CTS_ENABLE_DELAY CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_REPAIR ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_ITERATIONS ROUTE_REPAIR_ROUNDS
export ECO_HOLD_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_LATENCY

.PHONY: cts route eco finish

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/place.odb $(SDC_FUNC) FORCE
	$(call stamp,$(BUILD_DIR)/place.odb $(BUILD_DIR)/floorplan.tsv $(SDC_FUNC) flow/cts.tcl flow/legalize.tcl flow/common.tcl flow/wire_rc.tcl,$(CTS_SEGMENT_LENGTH) $(CTS_TAP_SINKS) $(CTS_ENABLE_DELAY) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LIB_FAST) $(MACRO_LIBS_FAST))
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || { tail -30 $(BUILD_DIR)/cts.log; exit 1; }
	@cat $(BUILD_DIR)/reports/cts.txt

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/cts.odb $(SDC_FUNC) flow/route.tcl flow/legalize.tcl flow/common.tcl flow/wire_rc.tcl,$(ROUTE_ADJUST_METAL2) $(ROUTE_ADJUST_METAL3) $(ROUTE_ADJUST_UPPER) $(ROUTE_REPAIR) $(ROUTE_ITERATIONS) $(ROUTE_REPAIR_ROUNDS) $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN))
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash
	$(OPENROAD) flow/route.tcl > $(BUILD_DIR)/route.log 2>&1 || { tail -30 $(BUILD_DIR)/route.log; exit 1; }
	@cat $(BUILD_DIR)/reports/route.txt

# Slew, capacitance and hold repaired on extracted parasitics, and the touched nets routed again.
$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(BUILD_DIR)/route.odb $(SDC_FUNC) flow/eco.tcl flow/legalize.tcl flow/common.tcl flow/wire_rc.tcl,$(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_LATENCY) $(ROUTE_ITERATIONS) $(ROUTE_REPAIR_ROUNDS) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/eco_extract.log 2>&1 || { tail -30 $(BUILD_DIR)/eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || { tail -30 $(BUILD_DIR)/eco.log; exit 1; }
	@cat $(BUILD_DIR)/reports/eco.txt

# The stream reads the LEFs named in its own technology file, so that vias and pins survive from any folder.
$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/eco.odb $(SDC_FUNC) flow/finish.tcl flow/common.tcl flow/wire_rc.tcl $(GDS_FILES),$(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
$(BUILD_DIR)/stream.gds: $(BUILD_DIR)/finish.hash
	$(OPENROAD) flow/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || { tail -30 $(BUILD_DIR)/finish.log; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  -e 's|<map-file>.*</map-file>|<map-file>$(abspath $(PLATFORM_DIR)/sg13g2.map)</map-file>|' \
	  $(PLATFORM_DIR)/sg13g2.lyt > $(BUILD_DIR)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/stream.log 2>&1 || { tail -20 $(BUILD_DIR)/stream.log; rm -f $@; exit 1; }
	@cat $(BUILD_DIR)/reports/final.txt

# Activ and metal fill on each revision's stream, to the kit's density rules, kept clear of the clock
# nets, the nets on the paths that have the least setup slack without it and the nets near a slew or
# capacitance limit
FILL_GUARD ?= 0.5
LIMIT_GUARD ?= 0.8
LIMIT_TIGHT ?= 0.95
define fill_rule
$(1)/keepout.hash: $(1)/stream.gds FORCE
	$$(call stamp,$(1)/final.odb $(1)/final_slow.spef $(wildcard constraints/*.sdc) flow/fill_keepout.tcl flow/common.tcl,$(2) $(FILL_GUARD) $(LIMIT_GUARD) $(LIMIT_TIGHT) $(LIB_SLOW) $(MACRO_LIBS_SLOW))
$(1)/fill_keepout.txt: $(1)/keepout.hash
	BUILD_DIR=$(1) FINAL_DB=$(1)/final.odb FINAL_SPEF=$(1)/final_slow.spef FILL_SDC=$(2) FILL_GUARD=$(FILL_GUARD) LIMIT_GUARD=$(LIMIT_GUARD) LIMIT_TIGHT=$(LIMIT_TIGHT) \
	  FILL_KEEPOUT=$$@ FILL_KEEPOUT_REPORT=$(1)/reports/fill_keepout.txt \
	  $$(OPENROAD) flow/fill_keepout.tcl > $(1)/fill_keepout.log 2>&1 || { tail -20 $(1)/fill_keepout.log; rm -f $$@; exit 1; }
	@cat $(1)/reports/fill_keepout.txt
$(1)/fill.hash: $(1)/stream.gds $(1)/fill_keepout.txt FORCE
	$$(call stamp,$(1)/stream.gds $(1)/final.def $(1)/fill_keepout.txt flow/fill.py,)
$(1)/final.gds: $(1)/fill.hash
	$$(PYTHON_EXE) flow/fill.py $$(DESIGN) $(1)/stream.gds $(1)/final.def $$@ $(1)/reports/fill.txt $(1)/fill_keepout.txt > $(1)/fill.log 2>&1 \
	  || { tail -20 $(1)/fill.log; rm -f $$@; exit 1; }
	@cat $(1)/reports/fill.txt
endef
$(eval $(call fill_rule,$(BUILD_DIR),$(SDC_FUNC)))
