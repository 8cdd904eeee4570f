# the kit and the flow's platform views, where this machine keeps them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

DESIGN ?= rcal
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc

# kit views, read where they lie
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM ?= RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS ?= $(PLATFORM_DIR)/lef/$(SRAM).lef
# the kit's own SRAM Liberty: the flow platform's copy gives the read outputs a max_capacitance of 6.4e-14 pF
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_LIBS_SLOW ?= $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
MACRO_LIBS_FAST ?= $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# synthesis
CLOCK_PERIOD_PS ?= 7143
ABC_DRIVER ?= sg13g2_buf_4
ABC_LOAD_FF ?= 6
TIEHI_CELL ?= sg13g2_tiehi L_HI
TIELO_CELL ?= sg13g2_tielo L_LO

# floorplan
UTILIZATION ?= 0.53
ASPECT ?= 1.4

# placement
PLACE_DENSITY ?= 0.55
TIMING_DRIVEN ?= 0
ROUTE_ESTIMATE ?= 1
SLEW_MARGIN ?= 60
CAP_MARGIN ?= 20
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 0.03
REBUFFER_CHAIN ?= 4

# floorplan checks read place.odb, or CHECK_STAGE=global_place
CHECK_STAGE ?= place

export DESIGN BUILD_DIR THREADS RTL_FILES SDC_FUNC SDC_SHIFT TECH_LEF CELL_LEF LIB_SLOW LIB_FAST SRAM
export MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIEHI_CELL TIELO_CELL
export PLATFORM_DIR UTILIZATION ASPECT PLACE_DENSITY TIMING_DRIVEN ROUTE_ESTIMATE SLEW_MARGIN CAP_MARGIN
export SETUP_MARGIN HOLD_MARGIN REBUFFER_CHAIN
export TMPDIR = /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -threads $(THREADS) -exit
TOOLS := $(shell $(YOSYS) -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | head -1)

# A stage reruns when the hash of its inputs, its scripts and its settings changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOLS)'; echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn global-place place layout-picture routed-picture check-floorplan check-floorplan-faults
.PHONY: early function ci clean FORCE check-reset-fanin check-reset-fanin-faults reset-xsim reset-xsim-faults
.PHONY: scan-shift scan-shift-faults own-checks own-check-faults netlist-compare netlist-compare-fault

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF))
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@tail -1 $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v $(SDC_FUNC) FORCE
	$(call stamp,$(BUILD_DIR)/synth.v $(BUILD_DIR)/hierarchy.tsv $(SDC_FUNC) flow/floorplan.tcl flow/common.tcl,$(UTILIZATION) $(ASPECT) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }

$(BUILD_DIR)/scan.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/floorplan.odb flow/scan.tcl flow/common.tcl,)
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.hash
	$(OPENROAD) flow/scan.tcl > $(BUILD_DIR)/scan.log 2>&1 || { tail -20 $(BUILD_DIR)/scan.log; exit 1; }

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/scan.odb flow/pdn.tcl flow/common.tcl,)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || { tail -20 $(BUILD_DIR)/pdn.log; exit 1; }

# both modes' constraints are checked on each placed database
$(BUILD_DIR)/global_place.hash: $(BUILD_DIR)/pdn.odb $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(BUILD_DIR)/pdn.odb $(BUILD_DIR)/hierarchy.tsv $(BUILD_DIR)/floorplan.tsv $(SDC_FUNC) $(SDC_SHIFT) flow/global_place.tcl flow/stitch.tcl flow/check_mode.tcl flow/common.tcl flow/wire_rc.tcl,$(PLACE_DENSITY) $(TIMING_DRIVEN))
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	$(OPENROAD) flow/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || { tail -30 $(BUILD_DIR)/global_place.log; exit 1; }
	STAGE=global_place MODE=shift MODE_SDC=$(SDC_SHIFT) $(OPENROAD) flow/check_mode.tcl > $(BUILD_DIR)/global_place_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/global_place_shift.log; exit 1; }
	@cat $(BUILD_DIR)/reports/global_place.txt

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/global_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/global_place.odb flow/place.tcl flow/legalize.tcl flow/check_mode.tcl flow/common.tcl flow/wire_rc.tcl,$(ROUTE_ESTIMATE) $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(REBUFFER_CHAIN) $(LIB_FAST) $(MACRO_LIBS_FAST))
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(OPENROAD) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || { tail -30 $(BUILD_DIR)/place.log; exit 1; }
	STAGE=place MODE=shift MODE_SDC=$(SDC_SHIFT) $(OPENROAD) flow/check_mode.tcl > $(BUILD_DIR)/place_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/place_shift.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place.txt

include flow/post_place.mk
include eco/revb.mk
include eco/revc.mk

PICTURE ?= runs/$(DESIGN)_place.png
PICTURE_WIDTH ?= 560
PICTURE_LIMIT ?= 300000
layout-picture: $(BUILD_DIR)/place.odb
	@mkdir -p $(dir $(PICTURE))
	PICTURE=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LIMIT=$(PICTURE_LIMIT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	@ls -l $(PICTURE)

# cells and area by unit, at synthesis and in the final database
.PHONY: unit-cells
unit-cells: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.gds
	UNIT_STAGE=synth THREADS=1 openroad -no_splash -exit flow/unit_cells.tcl | sed -n '/^unit/,$$p'
	UNIT_STAGE=final THREADS=1 openroad -no_splash -exit flow/unit_cells.tcl | sed -n '/^unit/,$$p'

# feed points of the grid for the IR drop check, where the SoC's TopMetal2 straps cross the block's
POWER_FEED_PITCH ?= 200
.PHONY: power-sources
power-sources: $(BUILD_DIR)/pdn.odb
	POWER_FEED_PITCH=$(POWER_FEED_PITCH) POWER_SOURCES=signoff/$(DESIGN)_sources.toml $(OPENROAD) flow/power_sources.tcl

ROUTED_PICTURE ?= runs/$(DESIGN)_route.png
routed-picture: $(BUILD_DIR)/final.gds
	@mkdir -p $(dir $(ROUTED_PICTURE))
	PICTURE=$(ROUTED_PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LIMIT=$(PICTURE_LIMIT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture_routed.tcl > $(BUILD_DIR)/picture_routed.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_routed.log; exit 1; }
	@ls -l $(ROUTED_PICTURE)

# Metal2 and Metal3 fill beside a kept-clear Metal3 wire of the register port's worst path
FILL_PICTURE ?= runs/$(DESIGN)_fill_keepout.png
FILL_PICTURE_WINDOW ?= 940 425 1010 460
.PHONY: fill-picture
fill-picture: $(BUILD_DIR)/final.gds
	PICTURE_WINDOW="$(FILL_PICTURE_WINDOW)" PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LIMIT=$(PICTURE_LIMIT) \
	  $(PYTHON_EXE) flow/picture_fill.py $< $(BUILD_DIR)/fill_keepout.txt $(FILL_PICTURE)
	@ls -l $(FILL_PICTURE)

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$< openroad -no_splash -exit flow/check_floorplan.tcl

# the check must fail on each broken copy of the database
check-floorplan-faults: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$< openroad -no_splash -exit tests/cases/check_floorplan_faults.tcl

early: $(BUILD_DIR)/global_place.odb signoff/$(DESIGN).toml
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD_DIR)/early -j $(THREADS)

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# own checks: reset fan-in of the macro pins, four-state reset, scan shift, netlist against RTL
check-reset-fanin: $(BUILD_DIR)/synth.v $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_DESIGN=$(BUILD_DIR)/synth.v openroad -no_splash -exit flow/check_reset_fanin.tcl
	CHECK_DESIGN=$(BUILD_DIR)/$(CHECK_STAGE).odb openroad -no_splash -exit flow/check_reset_fanin.tcl

check-reset-fanin-faults: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_DESIGN=$< openroad -no_splash -exit tests/cases/reset_fanin_faults.tcl

reset-xsim: $(BUILD_DIR)/synth.v
	NETLIST=$< XSIM_DIR=$(BUILD_DIR)/reset_xsim tests/reset_xsim/run.sh

reset-xsim-faults: $(BUILD_DIR)/synth.v
	NETLIST=$< XSIM_DIR=$(BUILD_DIR)/reset_xsim_faults tests/cases/reset_xsim_faults.sh

scan-shift: $(BUILD_DIR)/$(CHECK_STAGE).odb
	SCAN_DB=$< SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.txt SCAN_DIR=$(BUILD_DIR)/scan_shift tests/scan_shift/run.sh

scan-shift-faults: $(BUILD_DIR)/$(CHECK_STAGE).odb
	SCAN_DB=$< SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.txt openroad -no_splash -exit tests/cases/scan_shift_faults.tcl

netlist-compare: $(BUILD_DIR)/synth.v
	COMPARE_NETLIST=$< COMPARE_DIR=$(BUILD_DIR)/netlist_compare tests/netlist_compare/run.sh

netlist-compare-fault: $(BUILD_DIR)/synth.v
	COMPARE_NETLIST=$< COMPARE_DIR=$(BUILD_DIR)/netlist_compare_fault tests/cases/netlist_compare_fault.sh

own-checks: check-reset-fanin reset-xsim scan-shift netlist-compare
own-check-faults: check-reset-fanin-faults reset-xsim-faults scan-shift-faults netlist-compare-fault

# own checks of the final layout: insertion delay, outline, TopMetal2 spacing, density, timing with fill, idle power
PYTHON_EXE ?= python3
FINAL_DIR ?= $(BUILD_DIR)
FINAL_DB ?= $(FINAL_DIR)/final.odb
.PHONY: insertion-delay insertion-delay-fault outline outline-fault tm2-spacing tm2-spacing-fault
.PHONY: idle-power idle-power-fault final-netlist-compare final-checks final-check-faults signoff

insertion-delay:
	FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_DIR)/final_slow.spef openroad -no_splash -exit tests/final_layout/insertion.tcl

insertion-delay-fault:
	! FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_DIR)/final_slow.spef INSERTION_EXTRA=tests/cases/insertion_fault.tcl \
	  openroad -no_splash -exit tests/final_layout/insertion.tcl

OUTLINE_START ?= $(BUILD_DIR)/scan.odb
outline:
	FINAL_DB=$(FINAL_DB) START_DB=$(OUTLINE_START) openroad -no_splash -exit tests/final_layout/outline.tcl

outline-fault:
	! FINAL_DB=$(FINAL_DB) START_DB=$(OUTLINE_START) OUTLINE_EXTRA=tests/cases/outline_fault.tcl \
	  openroad -no_splash -exit tests/final_layout/outline.tcl

tm2-spacing:
	$(PYTHON_EXE) tests/final_layout/tm2_spacing.py $(FINAL_DIR)/final.gds

# The kit's density rules, which the sign-off command leaves out, on a final GDS. The fault case runs
# them on the stream before fill, which misses them.
KIT_DRC ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS ?= $(FINAL_DIR)/final.gds
DENSITY_DIR ?= $(FINAL_DIR)/density
.PHONY: density density-fault
density:
	rm -rf $(DENSITY_DIR)
	$(PYTHON_EXE) $(KIT_DRC) --path=$(DENSITY_GDS) --topcell=$(DESIGN) --run_dir=$(abspath $(DENSITY_DIR)) \
	  --density_only --density_thr=$(THREADS) > $(DENSITY_DIR).log 2>&1 || true
	$(PYTHON_EXE) tests/final_layout/density.py $(DENSITY_DIR) $(DENSITY_DIR).log

# the check must report broken rules, not merely fail
density-fault:
	rm -rf $(FINAL_DIR)/density_fault
	$(PYTHON_EXE) $(KIT_DRC) --path=$(FINAL_DIR)/stream.gds --topcell=$(DESIGN) --run_dir=$(abspath $(FINAL_DIR))/density_fault \
	  --density_only --density_thr=$(THREADS) > $(FINAL_DIR)/density_fault.log 2>&1 || true
	! $(PYTHON_EXE) tests/final_layout/density.py $(FINAL_DIR)/density_fault $(FINAL_DIR)/density_fault.log > $(FINAL_DIR)/density_fault.txt
	cat $(FINAL_DIR)/density_fault.txt
	grep -q 'rules broken' $(FINAL_DIR)/density_fault.txt

# Setup, hold, clock insertion delay, clock-pin slew and the Liberty slew and capacitance limits of
# both modes at every corner, with the final GDS's fill in the parasitics as grounded wires. The
# sign-off command extracts the database, which holds no fill. The fault case runs the check on a fill
# that is kept clear of no net, and each of the four kinds of figure must fail.
FILL_WORK ?= $(FINAL_DIR)/fill_timing
FILL_GDS ?= $(FINAL_DIR)/final.gds
FILL_SDC_FUNC ?= $(SDC_FUNC)
FILL_SDC_SHIFT ?= $(SDC_SHIFT)
fill_sdc_func = $(FILL_SDC_FUNC)
fill_sdc_shift = $(FILL_SDC_SHIFT)
fill_scale_slow = 1.12
fill_scale_typ = 1
fill_scale_fast = 0.88
.PHONY: fill-timing fill-timing-fault
fill-timing:
	rm -rf $(FILL_WORK)
	mkdir -p $(FILL_WORK)
	$(PYTHON_EXE) tests/final_layout/fill_shapes.py $(FILL_GDS) $(FILL_WORK)/shapes.txt
	FINAL_DB=$(FINAL_DB) FILL_SHAPES=$(FILL_WORK)/shapes.txt FILL_SPEF=$(FILL_WORK)/with_fill.spef \
	  openroad -no_splash -threads $(THREADS) -exit tests/final_layout/fill_extract.tcl > $(FILL_WORK)/extract.log 2>&1 \
	  || { tail -20 $(FILL_WORK)/extract.log; exit 1; }
	@pids=""; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	FINAL_DB=$(FINAL_DB) FILL_WORK=$(FILL_WORK) FILL_SPEF=$(FILL_WORK)/with_fill.spef TIMING_MODE=$(mode) TIMING_CORNER=$(corner) \
	  TIMING_SDC=$(fill_sdc_$(mode)) TIMING_LIBS="$(view_libs_$(corner))" TIMING_SCALE=$(fill_scale_$(corner)) \
	  openroad -no_splash -threads 2 -exit tests/final_layout/fill_timing.tcl > $(FILL_WORK)/$(mode)_$(corner).log 2>&1 & pids="$$pids $$!"; \
	)) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $(foreach mode,func shift,$(foreach corner,slow typ fast,$(FILL_WORK)/$(mode)_$(corner).log)); do \
	  grep -h '^FILL TIMING' $$log || { echo "FILL TIMING FAIL: $$log holds no result"; tail -5 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

fill-timing-fault:
	rm -rf $(FINAL_DIR)/fill_timing_fault
	mkdir -p $(FINAL_DIR)/fill_timing_fault/reports
	touch $(FINAL_DIR)/fill_timing_fault/no_keepout.txt
	$(PYTHON_EXE) flow/fill.py $(DESIGN) $(FINAL_DIR)/stream.gds $(FINAL_DIR)/final.def $(FINAL_DIR)/fill_timing_fault/final.gds \
	  $(FINAL_DIR)/fill_timing_fault/reports/fill.txt $(FINAL_DIR)/fill_timing_fault/no_keepout.txt > $(FINAL_DIR)/fill_timing_fault/fill.log 2>&1
	! $(MAKE) --no-print-directory fill-timing FILL_GDS=$(FINAL_DIR)/fill_timing_fault/final.gds FILL_WORK=$(FINAL_DIR)/fill_timing_fault/timing \
	  > $(FINAL_DIR)/fill_timing_fault/timing.log 2>&1
	grep '^FILL TIMING' $(FINAL_DIR)/fill_timing_fault/timing.log
	grep -q '^FILL TIMING FAIL: func slow: func  slow setup -' $(FINAL_DIR)/fill_timing_fault/timing.log
	grep -q '^FILL TIMING FAIL: func slow: func  slow clk insertion delay .*, over 3.0 ns' $(FINAL_DIR)/fill_timing_fault/timing.log
	grep -q '^FILL TIMING FAIL: func typ: func  typ  clock-pin slew .* [1-9][0-9]* of [0-9]* pins over 150 ps' $(FINAL_DIR)/fill_timing_fault/timing.log
	grep -q '^FILL TIMING FAIL: func slow: limit broken at ' $(FINAL_DIR)/fill_timing_fault/timing.log

tm2-spacing-fault:
	mkdir -p $(FINAL_DIR)/tm2_cases
	$(PYTHON_EXE) tests/cases/tm2_spacing_layout.py bad $(FINAL_DIR)/tm2_cases/bad.gds
	$(PYTHON_EXE) tests/cases/tm2_spacing_layout.py good $(FINAL_DIR)/tm2_cases/good.gds
	! $(PYTHON_EXE) tests/final_layout/tm2_spacing.py $(FINAL_DIR)/tm2_cases/bad.gds
	$(PYTHON_EXE) tests/final_layout/tm2_spacing.py $(FINAL_DIR)/tm2_cases/good.gds

idle-power:
	POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_DIR)/final.spef POWER_DIR=$(FINAL_DIR)/idle_power tests/idle_power/run.sh

idle-power-fault:
	POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_DIR)/final.spef POWER_DIR=$(FINAL_DIR)/idle_power_fault tests/cases/idle_power_fault.sh

final-netlist-compare:
	COMPARE_NETLIST=$(FINAL_DB) COMPARE_DIR=$(FINAL_DIR)/final_netlist_compare tests/netlist_compare/run.sh

# floorplan and pin sides on the routed database; records east, or north in revision B
RECORD_EDGE ?= east
.PHONY: final-floorplan final-floorplan-faults
final-floorplan:
	CHECK_DB=$(FINAL_DB) CHECK_ROUTED=1 RECORD_EDGE=$(RECORD_EDGE) openroad -no_splash -exit flow/check_floorplan.tcl

final-floorplan-faults:
	CHECK_DB=$(FINAL_DB) CHECK_ROUTED=1 RECORD_EDGE=$(RECORD_EDGE) openroad -no_splash -exit tests/cases/check_floorplan_faults.tcl

final-checks: final-floorplan insertion-delay outline tm2-spacing density fill-timing idle-power final-netlist-compare
final-check-faults: final-floorplan-faults insertion-delay-fault outline-fault tm2-spacing-fault density-fault fill-timing-fault idle-power-fault

# Revision B's final layout gets the same own checks, its frozen parts are compared with revision A's,
# and the pin check's faults run again with the records on the north edge.
.PHONY: revb-checks revb-check-faults revb-signoff-run
revb-checks: revb-frozen
	$(MAKE) --no-print-directory final-floorplan insertion-delay outline tm2-spacing density fill-timing idle-power \
	  FINAL_DIR=$(REVB_DIR) RECORD_EDGE=north FILL_SDC_FUNC=$(REVB_SDC_FUNC)

revb-check-faults: revb-frozen-faults
	$(MAKE) --no-print-directory final-floorplan-faults FINAL_DIR=$(REVB_DIR) RECORD_EDGE=north

revb-signoff-run:
	signoff run signoff/$(DESIGN)_revb.toml -j $(THREADS) --record

# Each revision's delivered files by a checksum of their content. The database, DEF and netlist carry
# no date, and the SPEF's date line is left out of its sum.
.PHONY: release-checksums
release-checksums: $(BUILD_DIR)/final.gds $(REVB_DIR)/final.gds $(REVC_DIR)/final.gds
	@for dir in $(BUILD_DIR) $(REVB_DIR) $(REVC_DIR); do \
	  sha256sum $$dir/final.odb $$dir/final.def $$dir/final.v; \
	  echo "$$(grep -v '^\*DATE' $$dir/final.spef | sha256sum | cut -d' ' -f1)  $$dir/final.spef without its date line"; \
	done

# The whole sign-off: the three revisions rebuilt as needed up to the GDS and their views, the command
# on each level with --record and then --release, and the own checks on each final layout. Every part
# runs; any failure fails the whole. Builds and own checks run one after the other, since parallel
# makes would race on the stage hashes. The command judges a level beside them as soon as that level
# is built, one record at a time, since each record rewrites runs/signoff.csv, and the three release
# runs, which read that file, start once the last record is written. The builds never wait for it.
SIGNOFF_THREADS ?= 4
signoff:
	@status=build/signoff/status; rm -rf $$status; mkdir -p $$status; \
	check() { echo "== $$1"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 CHECK_STAGE=final; then echo passed > $$status/$$1; else echo failed > $$status/$$1; fi; \
	  echo "== $$1: $$(cat $$status/$$1), $$(( $$(date +%s) - start )) s"; }; \
	judge() { echo "== $$1 $$2"; start=$$(date +%s); \
	  if signoff run signoff/$$1.toml $$2 -j $(SIGNOFF_THREADS) --out build/signoff/$$1$$3 > build/signoff/$$1$$3.log 2>&1 \
	    && tail -1 build/signoff/$$1$$3.log | grep -q '^SIGNOFF PASS'; \
	  then echo passed > $$status/$$1$$3; else echo failed > $$status/$$1$$3; fi; \
	  echo "== $$1 $$2: $$(tail -1 build/signoff/$$1$$3.log), $$(( $$(date +%s) - start )) s"; }; \
	built() { until [ -e build/signoff/built/$$1 ]; do sleep 10; done; [ "$$(cat build/signoff/built/$$1)" = passed ]; }; \
	build() { name=$$1; shift; \
	  if $(MAKE) --no-print-directory "$$@"; then echo passed > build/signoff/built/$$name; else echo failed > build/signoff/built/$$name; fi; \
	  [ "$$(cat build/signoff/built/$$name)" = passed ]; }; \
	rm -rf build/signoff/built; mkdir -p build/signoff/built; \
	{ built $(DESIGN) && judge $(DESIGN) --record; \
	  built $(DESIGN)_revb && judge $(DESIGN)_revb --record; \
	  built $(DESIGN)_revc && judge $(DESIGN)_revc --record \
	  && for name in $(DESIGN) $(DESIGN)_revb $(DESIGN)_revc; do judge $$name --release .release & done; \
	  wait; } & judging=$$!; \
	build $(DESIGN) finish && build $(DESIGN)_revb revb && build $(DESIGN)_revc revc views release-checksums; \
	for name in $(DESIGN) $(DESIGN)_revb $(DESIGN)_revc; do \
	  [ -e build/signoff/built/$$name ] || echo failed > build/signoff/built/$$name; \
	done; \
	if grep -q failed build/signoff/built/*; then wait $$judging; echo "signoff: a build failed"; exit 1; fi; \
	for part in own-checks own-check-faults final-checks final-check-faults revb-checks revb-check-faults revc-checks revc-check-faults; do \
	  check $$part; \
	done; \
	wait $$judging; \
	failed=$$(grep -l failed $$status/* | xargs -r -n1 basename | tr '\n' ' '); \
	passed=$$(grep -l passed $$status/* | wc -l); \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "signoff failed: $$failed"; fi; \
	echo "signoff: $$passed passed, $$count failed"; \
	[ -z "$$failed" ] && [ $$((passed + count)) -eq 14 ]

.PHONY: signoff-run
signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record

# The release bars of the three levels, once make signoff has recorded each, side by side.
RELEASE_THREADS ?= 4
.PHONY: signoff-release
signoff-release:
	@mkdir -p build/signoff; \
	pids=""; \
	for name in $(DESIGN) $(DESIGN)_revb $(DESIGN)_revc; do \
	  signoff run signoff/$$name.toml --release -j $(RELEASE_THREADS) --out build/signoff/$$name.release \
	    > build/signoff/$$name.release.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for name in $(DESIGN) $(DESIGN)_revb $(DESIGN)_revc; do echo "$$name: $$(tail -1 build/signoff/$$name.release.log)"; done; \
	[ $$failed -eq 0 ]

# Each part runs even when another has failed, except those that need the global placement; any
# failure fails the whole.
ci:
	@failed=""; passed=0; \
	run() { echo "== $$1"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 CHECK_STAGE=global_place; then passed=$$((passed + 1)); else failed="$$failed $$1"; fi; \
	  echo "== $$1: $$(( $$(date +%s) - start )) s"; }; \
	run function; \
	run revc-function; \
	run revc-netlist-compare; \
	run global-place; \
	case "$$failed" in \
	  *global-place*) failed="$$failed early revb-early revc-early check-floorplan check-floorplan-faults own-checks own-check-faults";; \
	  *) run early; run revb-early; run revc-early; run check-floorplan; run check-floorplan-faults; run own-checks; run own-check-faults;; \
	esac; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; fi; \
	echo "ci: $$passed passed, $$count failed"; \
	[ -z "$$failed" ]

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include flow/views.mk
