# Cero-FCU build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad

export PLATFORM_DIR THREADS

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all tile tile-synth tile-place tile-cts tile-route tile-final tile-gds tile-views tile-clock tile-abstract \
  tile-image tile-image-routed check-floorplan-tile check-floorplan-tile-faults \
  equiv-tile   fcu-synth clean-tile clean-fcu-synth FORCE
FORCE:

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# Cells that synthesis leaves alone: weak and delay cells, scan flops (placed by the scan step),
# and flops without a scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Synthesis effort and the leakage price of the faster thresholds
# A price of 0.01 trades leakage for speed. The tile then has about a fifth of its cells in
# SLVT, under the specification's 35%.
SYNTH_EFFORT := high
SYNTH_LEAK_PRICE := 0.01

# Sources, package first
RTL_PACKAGE := rtl/fcu_pkg.sv
RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
TILE_RTL ?= $(RTL_PACKAGE) rtl/fcu_clock_gate.sv $(sort $(wildcard rtl/fcu_tile*.sv))
FCU_RTL ?= $(RTL)

# Stage stamps
# A stamp holds the hash of a stage's input files, settings and tool versions. Its date moves only
# when that hash changes, so make redoes a stage on a change of content, never of dates alone.
# Settings name paths inside the checkout relative to it, so that a build folder serves any
# checkout of the same commit.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(subst $(CURDIR)/,,$(strip $(2)))' '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

all: tile fcu-synth

# ---------------------------------------------------------------------------------------------
# Tile

T := $(BUILD)/fcu_tile
TILE_SDC := constraints/fcu_tile.func.sdc
TILE_SHIFT_SDC := constraints/fcu_tile.shift.sdc
TILE_SETUP := flow/fcu_tile/setup.tcl
TILE_STAGE_REPORT := flow/fcu_tile/stage_report.tcl

tile: tile-place tile-cts tile-route tile-final tile-gds tile-views tile-clock
tile-synth: $(T)/1_synth.v
tile-place: $(T)/5_place.odb $(T)/reports/5_place_timing.rpt
tile-cts: $(T)/6_cts.odb
tile-route: $(T)/9_eco.odb
tile-final: $(T)/final.odb
tile-gds: $(T)/final.gds
tile-views: $(T)/abstract/fcu_tile.lef $(T)/abstract/fcu_tile_SS.lib $(T)/abstract/fcu_tile_TT.lib \
  $(T)/abstract/fcu_tile_FF.lib
tile-abstract: tile-views
tile-clock: $(T)/reports/clock_final.rpt

# Synthesis
TILE_SYNTH_ENV = SYNTH_TOP=fcu_tile SYNTH_NETLIST=$(T)/1_synth.v SYNTH_REPORTS=$(T)/reports/synth \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)
$(T)/1_synth.sig: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT),$(TILE_SYNTH_ENV))
$(T)/1_synth.v: $(T)/1_synth.sig
	@mkdir -p $(T)/logs
	@echo "tile: synthesis"
	@$(TILE_SYNTH_ENV) $(SYNTH_RUN) > $(T)/logs/1_synth.log 2>&1 || { tail -20 $(T)/logs/1_synth.log; exit 1; }
	@grep "^synth:\|FLOW-040" $(T)/logs/1_synth.log

# Layout stages: each reads the database of the stage before and writes its own
TILE_PNR_ENV = RESULTS_DIR=$(T) REPORTS_DIR=$(T)/reports SDC_FILE=$(TILE_SDC) SHIFT_SDC_FILE=$(TILE_SHIFT_SDC) \
  PNR_SETTINGS=$(CURDIR)/$(PNR_SETTINGS)
# $(1) stage, $(2) inputs, $(3) script, $(4) other files, $(5) settings of the stage alone
# Each stage's wall time goes into logs/stage_times.txt.
define tile_stage
$(T)/$(1).sig: $(2) FORCE
	$$(call stamp,$(2) $(TILE_SETUP) $(PNR_SETTINGS) flow/fcu_tile/$(3).tcl $(TILE_SDC) $(4),$(TILE_PNR_ENV) $(5) $(THREADS))
$(T)/$(1).odb: $(T)/$(1).sig
	@mkdir -p $(T)/logs $(T)/reports
	@echo "tile: $(1)"
	@start=$$$$(date +%s); $(TILE_PNR_ENV) $(5) $$(PNR_RUN) -log $(T)/logs/$(1).log flow/fcu_tile/$(3).tcl \
	  > /dev/null 2>&1 || { tail -30 $(T)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(($$$$(date +%s) - start)) s $(THREADS) threads" >> $(T)/logs/stage_times.txt
	@grep "^fcu_tile:" $(T)/logs/$(1).log || true
endef
$(eval $(call tile_stage,2_floorplan,$(T)/1_synth.v,floorplan,flow/fcu_tile/pins.tcl flow/common/unit_stack.tcl \
  flow/fcu_tile/fill_budget.tcl))
$(eval $(call tile_stage,3_pdn,$(T)/2_floorplan.odb,pdn,))
$(eval $(call tile_stage,4_scan,$(T)/3_pdn.odb,scan,))
$(eval $(call tile_stage,5_1_global,$(T)/4_scan.odb,global_place,flow/fcu_tile/pins.tcl))
$(eval $(call tile_stage,5_2_stitch,$(T)/5_1_global.odb,stitch,))
$(eval $(call tile_stage,5_place,$(T)/5_2_stitch.odb,detail_place,$(TILE_STAGE_REPORT)))

# Clock tree, routing, ECO and fill, with the slow and fast corners loaded together
# A detailed route that has not converged after the time limit stops with its violations.
TILE_ROUTE_CORNERS := CORNERS="SS FF"
TILE_ROUTE_TIME_LIMIT := 900
$(eval $(call tile_stage,6_cts,$(T)/5_place.odb,cts,$(TILE_STAGE_REPORT) flow/common/scan_reorder.tcl,$(TILE_ROUTE_CORNERS)))
$(eval $(call tile_stage,7_grt,$(T)/6_cts.odb,global_route,$(TILE_STAGE_REPORT),$(TILE_ROUTE_CORNERS)))
$(eval $(call tile_stage,8_route,$(T)/7_grt.odb,detail_route,$(TILE_STAGE_REPORT),\
  $(TILE_ROUTE_CORNERS) ROUTE_TIME_LIMIT=$(TILE_ROUTE_TIME_LIMIT)))
$(eval $(call tile_stage,9_eco,$(T)/8_route.odb,eco,$(TILE_STAGE_REPORT),\
  $(TILE_ROUTE_CORNERS) ROUTE_TIME_LIMIT=$(TILE_ROUTE_TIME_LIMIT)))
$(eval $(call tile_stage,final,$(T)/9_eco.odb,final,$(TILE_STAGE_REPORT),$(TILE_ROUTE_CORNERS)))

# GDS: the routed DEF with the kit's cell layouts, through the technology's layer map
# The LEF files are named to the reader, because the technology file finds its own relative to
# the DEF's folder and would drop the vias.
KLAYOUT ?= klayout
TILE_GDS := $(T)/final.gds
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(T)/gds.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.def flow/common/gds_merge.py $(KLAYOUT_TECH) $(TILE_CELL_GDS),$(TECH_LEF) $(CELL_LEFS))
$(TILE_GDS): $(T)/gds.sig
	@echo "tile: GDS"
	@start=$$(date +%s); $(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(T)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(TILE_CELL_GDS)" \
	  -rd top_name=fcu_tile > $(T)/logs/gds.log 2>&1 || { tail -20 $(T)/logs/gds.log; rm -f $@; exit 1; }; \
	  echo "gds $$(($$(date +%s) - start)) s 1 thread" >> $(T)/logs/stage_times.txt
	@grep "^gds:" $(T)/logs/gds.log

# Clock skew and insertion delay of the routed tile at every corner
$(T)/reports/clock_final.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.odb $(TILE_SETUP) flow/common/clock_report.tcl $(TILE_SDC),$(TILE_PNR_ENV))
$(T)/reports/clock_final.rpt: $(T)/reports/clock_final.sig
	@echo "tile: clock report"
	@$(TILE_PNR_ENV) CORNERS="SS TT FF" LEVEL_SETUP=$(TILE_SETUP) CLOCK_DB=$(T)/final.odb CLOCK_REPORT=$@.new \
	  $(PNR_RUN) -log $(T)/logs/clock_final.log flow/common/clock_report.tcl > /dev/null 2>&1 \
	  || { grep "^clock:" $(T)/logs/clock_final.log; tail -5 $(T)/logs/clock_final.log; exit 1; }
	@mv -f $@.new $@
	@grep "^clock:" $(T)/logs/clock_final.log

# Placed timing at the slow corner
$(T)/reports/5_place_timing.sig: $(T)/5_place.odb FORCE
	$(call stamp,$(T)/5_place.odb $(TILE_SETUP) flow/fcu_tile/report.tcl $(TILE_SDC),$(TILE_PNR_ENV))
$(T)/reports/5_place_timing.rpt: $(T)/reports/5_place_timing.sig
	@echo "tile: placed timing"
	@$(TILE_PNR_ENV) $(PNR_RUN) -log $(T)/logs/5_place_timing.log flow/fcu_tile/report.tcl > /dev/null 2>&1 \
	  || { tail -30 $(T)/logs/5_place_timing.log; exit 1; }
	@grep "^fcu_tile:" $(T)/logs/5_place_timing.log || true

# Abstract for the unit from the routed tile: LEF, and a timing view written for each corner in
# a session of its own with that corner's parasitics
TILE_ABSTRACT_SOURCE := $(T)/final.odb
$(T)/abstract/fcu_tile.sig: $(TILE_ABSTRACT_SOURCE) FORCE
	$(call stamp,$(TILE_ABSTRACT_SOURCE) $(TILE_SETUP) flow/fcu_tile/abstract_lef.tcl,$(TILE_PNR_ENV))
$(T)/abstract/fcu_tile.lef: $(T)/abstract/fcu_tile.sig
	@mkdir -p $(@D)
	@echo "tile: abstract LEF"
	@$(TILE_PNR_ENV) ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) $(PNR_RUN) -log $(T)/logs/abstract_lef.log \
	  flow/fcu_tile/abstract_lef.tcl > /dev/null 2>&1 || { tail -30 $(T)/logs/abstract_lef.log; exit 1; }
$(T)/abstract/fcu_tile_%.sig: $(TILE_ABSTRACT_SOURCE) FORCE
	$(call stamp,$(TILE_ABSTRACT_SOURCE) $(T)/fcu_tile_$*.spef $(TILE_SETUP) flow/fcu_tile/abstract_lib.tcl $(TILE_SDC),$(TILE_PNR_ENV) $*)
$(T)/abstract/fcu_tile_%.lib: $(T)/abstract/fcu_tile_%.sig
	@mkdir -p $(@D)
	@echo "tile: timing view $*"
	@$(TILE_PNR_ENV) CORNER=$* ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) ABSTRACT_SPEF=$(T)/fcu_tile_$*.spef $(PNR_RUN) \
	  -log $(T)/logs/abstract_lib_$*.log flow/fcu_tile/abstract_lib.tcl > /dev/null 2>&1 \
	  || { tail -30 $(T)/logs/abstract_lib_$*.log; exit 1; }
.PRECIOUS: $(T)/abstract/fcu_tile_%.sig

# Views that the unit's flow reads
TILE_LEF := $(T)/abstract/fcu_tile.lef
TILE_LIB_SS := $(T)/abstract/fcu_tile_SS.lib
TILE_LIB_TT := $(T)/abstract/fcu_tile_TT.lib
TILE_LIB_FF := $(T)/abstract/fcu_tile_FF.lib
TILE_NETLIST := $(T)/final.v

# Placed picture for the documents, from the DEF, since the viewer reads no database of the router
tile-image: doc/images/fcu_tile_placed.png
$(T)/image.sig: $(T)/5_place.odb FORCE
	$(call stamp,$(T)/5_place.def flow/fcu_tile/image.tcl,$(OPENROAD))
doc/images/fcu_tile_placed.png: $(T)/image.sig
	@mkdir -p $(@D) $(T)/logs
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(T)/5_place.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit flow/fcu_tile/image.tcl > $(T)/logs/image.log 2>&1 \
	  || { tail -20 $(T)/logs/image.log; exit 1; }

# The clock report on a database that can't be read and on one whose clock reaches no register,
# each of which it must fail on
.PHONY: check-clock-report-faults
check-clock-report-faults: $(T)/6_cts.odb
	@mkdir -p $(T)/faults $(T)/logs && rm -f $(T)/faults/6_cts.odb
	@echo "tile: clock report faults"
	@$(TILE_PNR_ENV) SOURCE_DB=$(T)/6_cts.odb FAULT_DB=$(T)/faults/6_cts.odb $(PNR_RUN) \
	  -log $(T)/logs/clock_faults.log tests/cases/tile_clock_faults.tcl > /dev/null 2>&1 \
	  || { tail -20 $(T)/logs/clock_faults.log; exit 1; }
	@grep "^faults:" $(T)/logs/clock_faults.log
	@for case in "$(T)/faults/missing.odb:cannot read" "$(T)/faults/6_cts.odb:reaches no register clock pin"; do \
	  db=$${case%%:*}; expected=$${case#*:}; \
	  $(TILE_PNR_ENV) LEVEL_SETUP=$(TILE_SETUP) CLOCK_DB=$$db CLOCK_REPORT=$(T)/faults/clock.rpt $(PNR_RUN) \
	    -log $(T)/logs/clock_fault_case.log flow/common/clock_report.tcl > /dev/null 2>&1 \
	    && { echo "tile: the clock report passed $$db"; exit 1; }; \
	  grep "^clock: FAIL" $(T)/logs/clock_fault_case.log | head -1; \
	  grep -q "^clock: FAIL.*$$expected" $(T)/logs/clock_fault_case.log || { echo "missed: $$expected"; exit 1; }; \
	done

# Routed picture, from the final DEF
tile-image-routed: doc/images/fcu_tile_routed.png
$(T)/image_routed.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.def flow/fcu_tile/image_routed.tcl,$(OPENROAD))
doc/images/fcu_tile_routed.png: $(T)/image_routed.sig
	@mkdir -p $(@D) $(T)/logs
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(T)/final.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit flow/fcu_tile/image_routed.tcl > $(T)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(T)/logs/image_routed.log; exit 1; }

# Floorplan and scan targets of the placed tile
# The check passes only when the session ends cleanly and counts no failed item.
check-floorplan-tile: $(T)/5_place.odb
	@mkdir -p $(T)/logs && rm -f $(T)/logs/check_floorplan.log
	@echo "tile: floorplan and scan check"
	@$(TILE_PNR_ENV) PLACED_DB=$(T)/5_place.odb $(PNR_RUN) -log $(T)/logs/check_floorplan.log \
	  flow/fcu_tile/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep "^check:" $(T)/logs/check_floorplan.log; \
	  test $$status -eq 0 && grep -q "^check: [0-9]* items, 0 failed" $(T)/logs/check_floorplan.log

# The same check on a copy of the placed tile with a pin on the wrong edge, a cut chain and M7
# allowed, which it must fail on each of the three items
check-floorplan-tile-faults: $(T)/5_place.odb
	@mkdir -p $(T)/faults $(T)/logs && rm -f $(T)/faults/5_place.odb $(T)/logs/check_floorplan_faults.log
	@echo "tile: floorplan faults"
	@$(TILE_PNR_ENV) PLACED_DB=$(T)/5_place.odb FAULT_DB=$(T)/faults/5_place.odb $(PNR_RUN) \
	  -log $(T)/logs/floorplan_faults.log tests/cases/tile_floorplan_faults.tcl > /dev/null 2>&1 \
	  || { tail -20 $(T)/logs/floorplan_faults.log; exit 1; }
	@grep "^faults:" $(T)/logs/floorplan_faults.log
	@$(TILE_PNR_ENV) PLACED_DB=$(T)/faults/5_place.odb $(PNR_RUN) -log $(T)/logs/check_floorplan_faults.log \
	  flow/fcu_tile/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep "^check:" $(T)/logs/check_floorplan_faults.log; \
	  test $$status -ne 0 && for item in "lane pins" "scan chains" "routing layers"; do \
	    grep -q "^check: FAIL  $$item:" $(T)/logs/check_floorplan_faults.log || { echo "missed: $$item"; exit 1; }; \
	  done && test $$(grep -c "^check: FAIL" $(T)/logs/check_floorplan_faults.log) -eq 3

# Placed netlist, and the equivalence of the final netlist with the RTL
# The final netlist holds the stitched chains, the clock tree and every repair buffer. The check
# holds scan_en at 0 and leaves scan_out out of both designs.
$(T)/5_place.v.sig: $(T)/5_place.odb FORCE
	$(call stamp,$(T)/5_place.odb flow/common/netlist.tcl,netlist)
$(T)/5_place.v: $(T)/5_place.v.sig
	@mkdir -p $(T)/logs
	@echo "tile: placed netlist"
	@PLACED_DB=$(T)/5_place.odb NETLIST=$@ $(PNR_RUN) -log $(T)/logs/5_place_netlist.log flow/common/netlist.tcl \
	  > /dev/null 2>&1 || { tail -20 $(T)/logs/5_place_netlist.log; exit 1; }
TILE_EQUIV_ENV = EQUIV_TOP=fcu_tile EQUIV_NETLIST=$(TILE_NETLIST) EQUIV_SOURCES="$(TILE_RTL)" \
  EQUIV_LIBS="$(LIBS_SS)" EQUIV_STAGES=$(T)/reports/synth/stages EQUIV_DIR=$(T)/equiv EQUIV_CLOCKS=clk \
  EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=1800
equiv-tile: $(T)/final.odb
	@$(TILE_EQUIV_ENV) $(EQUIV_RUN)

clean-tile:
	rm -rf $(T)

# ---------------------------------------------------------------------------------------------
# Unit synthesis, with the tile as a black box

U := $(BUILD)/fcu
FCU_SDC := constraints/fcu.func.sdc
FCU_NETLIST := $(U)/1_synth.v

fcu-synth: $(FCU_NETLIST)

FCU_SYNTH_ENV = SYNTH_TOP=fcu SYNTH_NETLIST=$(FCU_NETLIST) SYNTH_REPORTS=$(U)/reports/synth \
  SYNTH_LIBS="$(LIBS_SS) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$(FCU_RTL)" SYNTH_BLACKBOXES=fcu_tile \
  SYNTH_SDC=$(FCU_SDC) SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)
$(U)/1_synth.sig: FORCE
	$(call stamp,$(FCU_RTL) $(FCU_SDC) $(SYNTH_SCRIPT),$(FCU_SYNTH_ENV))
$(FCU_NETLIST): $(U)/1_synth.sig
	@mkdir -p $(U)/logs
	@echo "fcu: synthesis"
	@$(FCU_SYNTH_ENV) $(SYNTH_RUN) > $(U)/logs/1_synth.log 2>&1 || { tail -20 $(U)/logs/1_synth.log; exit 1; }
	@grep "^synth:\|FLOW-040" $(U)/logs/1_synth.log

clean-fcu-synth:
	rm -rf $(U)/1_synth.v $(U)/1_synth.sig $(U)/reports/synth

# ---------------------------------------------------------------------------------------------
# Unit layout and protocol models

-include flow/fcu.mk
-include flow/handoff.mk
-include protocol/model.mk
-include flow/targets.mk
-include tests/netlist.mk
-include tests/crossing.mk
-include ci.mk

# Unit's final netlist against its RTL, with the tile as a black box
# The test inputs are held at their functional values, and both resets for the specification's
# minimum length in clk cycles. Two clocks leave glitches and crossings unchecked here, and the
# crossings are checked at sign-off.
FCU_FINAL_NETLIST := $(U)/final.v
FCU_EQUIV_ENV = EQUIV_TOP=fcu EQUIV_NETLIST=$(FCU_FINAL_NETLIST) EQUIV_SOURCES="$(FCU_RTL)" \
  EQUIV_LIBS="$(LIBS_SS) $(SRAM_LIB)" EQUIV_BLACKBOXES=fcu_tile EQUIV_STAGES=$(U)/reports/synth/stages \
  EQUIV_DIR=$(U)/equiv EQUIV_CLOCKS="clk reg_clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
  EQUIV_REMOVE_PORTS=scan_out EQUIV_RESETS="rst_n=0 reg_rst_n=0" EQUIV_RESET_CYCLES=16 \
  EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=1800
.PHONY: equiv-fcu
equiv-fcu: $(U)/10_final.odb
	@$(FCU_EQUIV_ENV) $(EQUIV_RUN)
