# revision B: the record interface moved to the north edge by a script on revision A's final database
REVB_DIR ?= build/$(DESIGN)_revb
REVB_SDC_FUNC ?= constraints/$(DESIGN)_revb_func.sdc
REVB_REPEATER_SPAN ?= 600
REVB_POINT_MARGIN ?= 0.15
REVB_DIODE_LENGTH ?= 300
export REVB_REPEATER_SPAN REVB_POINT_MARGIN REVB_DIODE_LENGTH

.PHONY: revb revb-picture revb-early revb-signoff

revb: $(REVB_DIR)/final.gds

# Revision A's final database is written by its GDS rule, which therefore stands for it here.
$(REVB_DIR)/revb.hash: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef $(REVB_SDC_FUNC) $(SDC_FUNC) eco/revb.tcl flow/common.tcl flow/wire_rc.tcl $(GDS_FILES),$(REVB_REPEATER_SPAN) $(REVB_POINT_MARGIN) $(REVB_DIODE_LENGTH) $(ROUTE_ADJUST_METAL2) $(ROUTE_ADJUST_METAL3) $(ROUTE_ADJUST_UPPER) $(ROUTE_ITERATIONS) $(ROUTE_REPAIR_ROUNDS) $(ECO_HOLD_MARGIN) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
$(REVB_DIR)/stream.gds: $(REVB_DIR)/revb.hash
	BUILD_DIR=$(REVB_DIR) REVB_START=$(BUILD_DIR) SDC_FUNC=$(REVB_SDC_FUNC) $(OPENROAD) eco/revb.tcl > $(REVB_DIR)/revb.log 2>&1 || { tail -30 $(REVB_DIR)/revb.log; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  -e 's|<map-file>.*</map-file>|<map-file>$(abspath $(PLATFORM_DIR)/sg13g2.map)</map-file>|' \
	  $(PLATFORM_DIR)/sg13g2.lyt > $(REVB_DIR)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(REVB_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(REVB_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVB_DIR)/stream.log 2>&1 || { tail -20 $(REVB_DIR)/stream.log; rm -f $@; exit 1; }
	@cat $(REVB_DIR)/reports/revb.txt
$(eval $(call fill_rule,$(REVB_DIR),$(REVB_SDC_FUNC)))

REVB_PICTURE ?= runs/$(DESIGN)_revb_route.png
revb-picture: $(REVB_DIR)/final.gds
	@mkdir -p $(dir $(REVB_PICTURE))
	BUILD_DIR=$(REVB_DIR) PICTURE=$(REVB_PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LIMIT=$(PICTURE_LIMIT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture_routed.tcl > $(REVB_DIR)/picture_routed.log 2>&1 || { tail -20 $(REVB_DIR)/picture_routed.log; exit 1; }
	@ls -l $(REVB_PICTURE)

revb-early: $(BUILD_DIR)/global_place.odb signoff/$(DESIGN)_revb.toml
	signoff run signoff/$(DESIGN)_revb.toml --early $< --out $(REVB_DIR)/early -j $(THREADS)

revb-signoff: $(REVB_DIR)/final.gds
	signoff run signoff/$(DESIGN)_revb.toml -j $(THREADS)
