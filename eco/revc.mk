# revision C: reflectivity rounded to nearest, by a script on revision B's final database
REVC_DIR ?= build/$(DESIGN)_revc
REVC_SOURCE ?= $(REVC_DIR)/source
REVC_PATCHES ?= eco/revc_rtl.patch eco/revc_bench.patch
REVC_RTL_FILES = $(sort $(patsubst rtl/%,$(REVC_SOURCE)/rtl/%,$(RTL_FILES)) $(REVC_SOURCE)/rtl/$(DESIGN)_round.sv)

.PHONY: revc-source revc-synth revc-function revc-registers-fault revc-netlist-compare

revc-source: $(REVC_SOURCE)/patched

# The copy of the RTL and bench that the patches change; revisions A and B build from rtl/ and tb/.
$(REVC_SOURCE)/source.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(REVC_PATCHES),)
$(REVC_SOURCE)/patched: $(REVC_SOURCE)/source.hash
	rm -rf $(REVC_SOURCE)/rtl $(REVC_SOURCE)/tb
	mkdir -p $(REVC_SOURCE)/rtl $(REVC_SOURCE)/tb
	cp $(RTL_FILES) $(REVC_SOURCE)/rtl/
	cp $(wildcard tb/*.sv) $(REVC_SOURCE)/tb/
	for patch in $(REVC_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(REVC_SOURCE) < $$patch || exit 1; done
	touch $@

# synthesis of the patched copy with revision A's script and settings
revc-synth: $(REVC_DIR)/synth.v
$(REVC_DIR)/synth.hash: $(REVC_SOURCE)/patched FORCE
	$(call stamp,$(REVC_RTL_FILES) flow/synth.tcl,$(REVC_RTL_FILES) $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF))
$(REVC_DIR)/synth.v: $(REVC_DIR)/synth.hash
	BUILD_DIR=$(REVC_DIR) RTL_FILES="$(REVC_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(REVC_DIR)/synth.log 2>&1 || { tail -20 $(REVC_DIR)/synth.log; exit 1; }
	@tail -1 $(REVC_DIR)/synth_stat.txt

# bench, coverage and mutants on the patched copy
# the synthesized netlist against the patched RTL, on traffic in which rounding changes records
revc-netlist-compare: $(REVC_DIR)/synth.v
	COMPARE_NETLIST=$< COMPARE_DIR=$(REVC_DIR)/netlist_compare COMPARE_DESIGN=design_revc.json COMPARE_BASELINE=design.json \
	  tests/netlist_compare/run.sh

revc-function: $(REVC_SOURCE)/patched
	signoff run signoff/$(DESIGN)_revc.toml --only lock,design,bench,coverage,mutants --out build/signoff/revc_function -j $(THREADS)

# the bench's write check under lookups, on a copy whose table banks drop such writes
revc-registers-fault: $(REVC_SOURCE)/patched
	FAULT_DESIGN=design_revc.json FAULT_DIR=$(REVC_DIR)/registers_fault tests/cases/registers_fault.sh

# The rounding module synthesized alone, mapped for delay after the rounding bit, for the ECO to place.
REVC_ROUND_DELAY_PS ?= 100
$(REVC_DIR)/round.hash: $(REVC_SOURCE)/patched FORCE
	$(call stamp,$(REVC_SOURCE)/rtl/$(DESIGN)_round.sv eco/revc_round.tcl,$(LIB_SLOW) $(CLOCK_PERIOD_PS) $(REVC_ROUND_DELAY_PS) $(ABC_DRIVER) $(ABC_LOAD_FF))
$(REVC_DIR)/round.v: $(REVC_DIR)/round.hash
	REVC_DIR=$(REVC_DIR) REVC_ROUND_RTL=$(REVC_SOURCE)/rtl/$(DESIGN)_round.sv REVC_ROUND_DELAY_PS=$(REVC_ROUND_DELAY_PS) \
	  $(YOSYS) -c eco/revc_round.tcl > $(REVC_DIR)/round.log 2>&1 || { tail -20 $(REVC_DIR)/round.log; exit 1; }

# the ECO on revision B's final database; its settings go on its own recipe line
REVC_SDC_FUNC ?= constraints/$(DESIGN)_revb_func.sdc
REVC_WINDOW ?= 60
REVC_DIODE_LENGTH ?= 300
REVC_CELL_LIMIT ?= 1500
# The estimates read the unchanged logic ahead of the record registers about a nanosecond faster
# than its extraction does, so the first stage's repair aims well above zero.
REVC_SETUP_MARGIN ?= 1.5
# Revision B's record wires fill the east strip. With the routing stage's adjustments the global router
# sent the new nets 800 um west and back (0.4 pF each), so the ECO's few hundred nets get each
# layer's whole capacity.
REVC_ROUTE_ADJUST_METAL2 ?= 0.0
REVC_ROUTE_ADJUST_METAL3 ?= 0.0
REVC_ROUTE_ADJUST_UPPER ?= 0.0
# The detailed router's result follows its thread count, so both stages run on a fixed number.
REVC_THREADS ?= 8
REVC_SIZE_ROUNDS ?= 40
# The sizing aims 0.4 ns above zero, which it seldom reaches, since the router that reconnects the
# resized cells also moves neighbouring wires. A pass that ends under the floor on its extracted
# parasitics is followed by another, up to the number of passes.
REVC_SIZE_MARGIN ?= 0.4
REVC_SIZE_FLOOR ?= 0.02
REVC_SIZE_PASSES ?= 4
.PHONY: revc revc-picture revc-signoff

revc: $(REVC_DIR)/final.gds

# Revision B's final database is written by its GDS rule, which therefore stands for it here.
REVC_SCRIPTS = eco/revc_setup.tcl eco/revc_route.tcl flow/common.tcl flow/wire_rc.tcl
REVC_ENV = BUILD_DIR=$(REVC_DIR) REVC_START=$(REVB_DIR) SDC_FUNC=$(REVC_SDC_FUNC) THREADS=$(REVC_THREADS) \
  ROUTE_ADJUST_METAL2=$(REVC_ROUTE_ADJUST_METAL2) ROUTE_ADJUST_METAL3=$(REVC_ROUTE_ADJUST_METAL3) ROUTE_ADJUST_UPPER=$(REVC_ROUTE_ADJUST_UPPER)

# the rounding cells placed, repaired on estimates and routed
$(REVC_DIR)/revc.hash: $(REVB_DIR)/final.gds $(REVC_DIR)/synth.v $(REVC_DIR)/round.v FORCE
	$(call stamp,$(REVB_DIR)/final.odb $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_fast.spef $(REVC_DIR)/round.v $(REVC_SOURCE)/rtl/$(DESIGN)_output.sv $(REVC_SDC_FUNC) $(SDC_FUNC) eco/revc.tcl $(REVC_SCRIPTS),$(REVC_WINDOW) $(REVC_DIODE_LENGTH) $(REVC_CELL_LIMIT) $(REVC_SETUP_MARGIN) $(REVC_ROUTE_ADJUST_METAL2) $(REVC_ROUTE_ADJUST_METAL3) $(REVC_ROUTE_ADJUST_UPPER) $(REVC_THREADS) $(ROUTE_ITERATIONS) $(ROUTE_REPAIR_ROUNDS) $(ECO_HOLD_MARGIN) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
$(REVC_DIR)/routed.odb: $(REVC_DIR)/revc.hash
	$(REVC_ENV) REVC_ROUND=$(REVC_DIR)/round.v REVC_OUTPUT_RTL=$(REVC_SOURCE)/rtl/$(DESIGN)_output.sv \
	  REVC_WINDOW=$(REVC_WINDOW) REVC_DIODE_LENGTH=$(REVC_DIODE_LENGTH) REVC_CELL_LIMIT=$(REVC_CELL_LIMIT) REVC_SETUP_MARGIN=$(REVC_SETUP_MARGIN) \
	  openroad -no_splash -threads $(REVC_THREADS) -exit eco/revc.tcl > $(REVC_DIR)/revc.log 2>&1 || { tail -30 $(REVC_DIR)/revc.log; rm -f $@; exit 1; }
	@cat $(REVC_DIR)/reports/revc_routed.txt

# the new cells sized on the routed parasitics and their nets routed again
$(REVC_DIR)/size.hash: $(REVC_DIR)/routed.odb FORCE
	$(call stamp,$(REVC_DIR)/routed.odb $(REVC_DIR)/routed_slow.spef $(REVC_DIR)/routed_fast.spef $(REVB_DIR)/final.odb $(REVB_DIR)/final_slow.spef $(REVB_DIR)/final_fast.spef $(REVC_SDC_FUNC) $(SDC_FUNC) eco/revc_size.tcl $(REVC_SCRIPTS) $(GDS_FILES),$(REVC_SIZE_ROUNDS) $(REVC_SIZE_MARGIN) $(REVC_SIZE_FLOOR) $(REVC_SIZE_PASSES) $(REVC_CELL_LIMIT) $(REVC_ROUTE_ADJUST_METAL2) $(REVC_ROUTE_ADJUST_METAL3) $(REVC_ROUTE_ADJUST_UPPER) $(REVC_THREADS) $(ROUTE_ITERATIONS) $(ROUTE_REPAIR_ROUNDS) $(ECO_HOLD_MARGIN) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
$(REVC_DIR)/stream.gds: $(REVC_DIR)/size.hash
	rm -f $(REVC_DIR)/final.odb $(REVC_DIR)/size_*.log $(REVC_DIR)/reports/revc_final_pass*.txt
	for pass in $$(seq $(REVC_SIZE_PASSES)); do \
	  $(REVC_ENV) REVC_SIZE_PASS=$$pass REVC_SIZE_ROUNDS=$(REVC_SIZE_ROUNDS) REVC_SIZE_MARGIN=$(REVC_SIZE_MARGIN) REVC_SIZE_FLOOR=$(REVC_SIZE_FLOOR) \
	    REVC_CELL_LIMIT=$(REVC_CELL_LIMIT) openroad -no_splash -threads $(REVC_THREADS) -exit eco/revc_size.tcl \
	    > $(REVC_DIR)/size_$$pass.log 2>&1 || { tail -30 $(REVC_DIR)/size_$$pass.log; exit 1; }; \
	  cp $(REVC_DIR)/reports/revc_final.txt $(REVC_DIR)/reports/revc_final_pass$$pass.txt; \
	  grep -q '^sizing pass .* held' $(REVC_DIR)/reports/revc_final.txt && break; \
	done; \
	grep '^sizing pass .* held' $(REVC_DIR)/reports/revc_final.txt || { tail -1 $(REVC_DIR)/reports/revc_final.txt; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  -e 's|<map-file>.*</map-file>|<map-file>$(abspath $(PLATFORM_DIR)/sg13g2.map)</map-file>|' \
	  $(PLATFORM_DIR)/sg13g2.lyt > $(REVC_DIR)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(REVC_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(REVC_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVC_DIR)/stream.log 2>&1 || { tail -20 $(REVC_DIR)/stream.log; rm -f $@; exit 1; }
	@cat $(REVC_DIR)/reports/revc_final.txt
$(eval $(call fill_rule,$(REVC_DIR),$(REVC_SDC_FUNC)))

REVC_PICTURE ?= runs/$(DESIGN)_revc_route.png
revc-picture: $(REVC_DIR)/final.gds
	@mkdir -p $(dir $(REVC_PICTURE))
	BUILD_DIR=$(REVC_DIR) PICTURE=$(REVC_PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LIMIT=$(PICTURE_LIMIT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture_routed.tcl > $(REVC_DIR)/picture_routed.log 2>&1 || { tail -20 $(REVC_DIR)/picture_routed.log; exit 1; }
	@ls -l $(REVC_PICTURE)

revc-signoff: $(REVC_DIR)/final.gds
	signoff run signoff/$(DESIGN)_revc.toml -j $(THREADS)

revc-early: $(BUILD_DIR)/global_place.odb $(REVC_SOURCE)/patched signoff/$(DESIGN)_revc.toml
	signoff run signoff/$(DESIGN)_revc.toml --early $< --out $(REVC_DIR)/early -j $(THREADS)

# revision C's frozen parts and ECO cells against revision B
REVC_FROZEN_START ?= $(REVB_DIR)/final.odb
REVC_FROZEN_FINAL ?= $(REVC_DIR)/final.odb
REVC_FROZEN_FAULTS ?= $(REVC_DIR)/faults
.PHONY: revc-early revc-frozen revc-frozen-faults revc-checks revc-check-faults revc-signoff-run

# Each database is written by the GDS rule of its revision, which therefore stands for it here.
revc-frozen: $(dir $(REVC_FROZEN_START))final.gds $(dir $(REVC_FROZEN_FINAL))final.gds
	FROZEN_START=$(REVC_FROZEN_START) FROZEN_FINAL=$(REVC_FROZEN_FINAL) FROZEN_LIMIT=$(REVC_CELL_LIMIT) \
	  openroad -no_splash -exit -threads 4 tests/revc_frozen/check.tcl

revc-frozen-faults: $(dir $(REVC_FROZEN_START))final.gds $(dir $(REVC_FROZEN_FINAL))final.gds
	FROZEN_START=$(REVC_FROZEN_START) FROZEN_FINAL=$(REVC_FROZEN_FINAL) FROZEN_FAULTS=$(REVC_FROZEN_FAULTS) \
	  openroad -no_splash -exit -threads 4 tests/cases/revc_frozen/faults.tcl

# Revision C's final layout gets revision B's own checks and a scan shift, its final netlist is
# compared with the patched RTL, and its synthesized netlist gets the four-state reset simulation. On
# a final netlist, revision A's as well, the scan outputs stay unknown after reset, since chains end on
# flops that no reset clears.
revc-checks: revc-frozen
	$(MAKE) --no-print-directory final-floorplan insertion-delay outline tm2-spacing density fill-timing idle-power \
	  FINAL_DIR=$(REVC_DIR) RECORD_EDGE=north FILL_SDC_FUNC=$(REVC_SDC_FUNC)
	SCAN_DB=$(REVC_DIR)/final.odb SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.txt SCAN_DIR=$(REVC_DIR)/scan_shift \
	  tests/scan_shift/run.sh
	NETLIST=$(REVC_DIR)/synth.v XSIM_DIR=$(REVC_DIR)/reset_xsim tests/reset_xsim/run.sh
	COMPARE_NETLIST=$(REVC_DIR)/final.odb COMPARE_DIR=$(REVC_DIR)/final_netlist_compare COMPARE_DESIGN=design_revc.json \
	  COMPARE_BASELINE=design.json tests/netlist_compare/run.sh

revc-check-faults: revc-frozen-faults
	$(MAKE) --no-print-directory final-floorplan-faults FINAL_DIR=$(REVC_DIR) RECORD_EDGE=north

revc-signoff-run:
	signoff run signoff/$(DESIGN)_revc.toml -j $(THREADS) --record
