# Unit layout

FCU_SETUP := flow/fcu/setup.tcl
FCU_SHIFT_SDC := constraints/fcu.shift.sdc
FCU_TT_VOLTAGE := 0.70

.PHONY: fcu fcu-floorplan fcu-place fcu-cts fcu-route fcu-final fcu-gds fcu-views fcu-clock-report fcu-routed-image fcu-bumps fcu-tracks fcu-image clean-fcu
# IR maps come from ir-maps, on the workload activity and the routed tile
fcu: fcu-place check-fcu-bumps fcu-tracks fcu-cts fcu-route fcu-final fcu-gds fcu-views
fcu-floorplan: $(U)/2_floorplan.odb
fcu-place: $(U)/5_place.odb
fcu-cts: $(U)/6_cts.odb
fcu-route: $(U)/8_detail_route.odb
fcu-final: $(U)/10_final.odb
fcu-bumps: $(U)/bumps/fcu_bumps.csv
fcu-tracks: $(U)/reports/m7_tracks.txt
fcu-image: doc/images/fcu_placed.png

# Layout stages: each reads the database of the stage before and writes its own
FCU_PNR_ENV = RESULTS_DIR=$(U) REPORTS_DIR=$(U)/reports SDC_FILE=$(FCU_SDC) SHIFT_SDC_FILE=$(FCU_SHIFT_SDC) \
  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_TT=$(TILE_LIB_TT) \
  TILE_LIB_FF=$(TILE_LIB_FF)
# $(1) stage, $(2) inputs, $(3) script, $(4) other files it reads, $(5) settings
define fcu_stage
$(U)/$(1).sig: $(2) FORCE
	$$(call stamp,$(2) $(FCU_SETUP) flow/fcu/$(3).tcl $(FCU_SDC) $(4),$(FCU_PNR_ENV) $(5) $(THREADS))
$(U)/$(1).odb: $(U)/$(1).sig
	@mkdir -p $(U)/logs $(U)/reports
	@echo "fcu: $(1)"
	@start=$$$$(date +%s); $(FCU_PNR_ENV) $(5) $$(PNR_RUN) -log $(U)/logs/$(1).log flow/fcu/$(3).tcl > /dev/null 2>&1 \
	  || { tail -30 $(U)/logs/$(1).log; exit 1; }; \
	  echo "fcu: $(1) took $$$$(( $$$$(date +%s) - start )) s" >> $(U)/logs/$(1).log
	@grep "^fcu:" $(U)/logs/$(1).log || true
endef
$(eval $(call fcu_stage,2_floorplan,$(FCU_NETLIST) $(TILE_LEF) $(TILE_LIB_SS),floorplan,\
  flow/fcu/spine.tcl flow/common/unit_stack.tcl))
$(eval $(call fcu_stage,3_pdn,$(U)/2_floorplan.odb,pdn))
$(eval $(call fcu_stage,4_scan,$(U)/3_pdn.odb,scan))
$(eval $(call fcu_stage,5_place,$(U)/4_scan.odb,place))
$(eval $(call fcu_stage,6_cts,$(U)/5_place.odb $(TILE_LIB_SS) $(TILE_LIB_FF) $(T)/reports/clock_final.rpt,cts,\
  flow/common/scan_reorder.tcl,CORNERS="SS FF" TILE_CLOCK_REPORT=$(T)/reports/clock_final.rpt))
$(eval $(call fcu_stage,7_global_route,$(U)/6_cts.odb,global_route,,CORNERS="SS FF"))
$(eval $(call fcu_stage,8_detail_route,$(U)/7_global_route.odb,detail_route,,CORNERS="SS FF"))
$(eval $(call fcu_stage,9_eco,$(U)/8_detail_route.odb,eco,,CORNERS="SS FF"))
$(eval $(call fcu_stage,9_hold,$(U)/9_eco.odb $(U)/reports/9_port_setup.txt,hold,,\
  CORNERS=FF PORT_SETUP=$(U)/reports/9_port_setup.txt))
$(eval $(call fcu_stage,10_final,$(U)/9_hold.odb,final,))

# Reports that read a stage's database and write no database of their own
# $(1) output, $(2) inputs, $(3) script, $(4) settings
define fcu_report
$(1:%=%.sig): $(2) FORCE
	$$(call stamp,$(2) $(FCU_SETUP) flow/fcu/$(3).tcl,$(FCU_PNR_ENV) $(4))
$(1): $(1:%=%.sig)
	@mkdir -p $(U)/logs $(U)/reports
	@echo "fcu: $(3)"
	$(FCU_PNR_ENV) $(4) $$(PNR_RUN) -log $(U)/logs/$(3).log flow/fcu/$(3).tcl > /dev/null 2>&1 \
	  || { tail -30 $(U)/logs/$(3).log; exit 1; }
	@grep "^fcu:" $(U)/logs/$(3).log || true
endef
$(eval $(call fcu_report,$(U)/bumps/fcu_bumps.csv,$(U)/3_pdn.odb,bump_map,SUPPLY_VOLTAGE=$(FCU_TT_VOLTAGE)))
$(eval $(call fcu_report,$(U)/reports/m7_tracks.txt,$(U)/3_pdn.odb,tracks,))
$(eval $(call fcu_report,$(U)/reports/9_port_setup.txt,$(U)/9_eco.odb,port_setup,CORNERS=SS))

# Sign-off feed points at the bumps, committed as signoff/fcu.bumps.toml
# The grid is fixed at floorplan, so the committed copy stays valid until the outline or the grid
# changes, and check-fcu-bumps fails from then until fcu-bumps-toml is run again.
FCU_BUMPS_TOML ?= signoff/fcu.bumps.toml
.PHONY: fcu-bumps-toml check-fcu-bumps
fcu-bumps-toml: $(U)/bumps/fcu_bumps.csv
	cp $(U)/bumps/power_sources.toml $(FCU_BUMPS_TOML)
	@echo "fcu: $(FCU_BUMPS_TOML) written from the bump map"
check-fcu-bumps: $(U)/bumps/fcu_bumps.csv
	@echo "fcu: feed points of $(FCU_BUMPS_TOML) against the bump map"
	@test -s $(U)/bumps/power_sources.toml || { echo "fcu: no feed points from the bump map"; exit 1; }
	@cmp -s $(U)/bumps/power_sources.toml $(FCU_BUMPS_TOML) \
	  || { diff $(U)/bumps/power_sources.toml $(FCU_BUMPS_TOML) | cut -c1-120 | head -6; \
	  echo "fcu: $(FCU_BUMPS_TOML) differs from the bump map, run make fcu-bumps-toml"; exit 1; }

# Placed picture for the documents, from the DEF, since the viewer reads no database of the router
doc/images/fcu_placed.png: $(U)/5_place.odb flow/fcu/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(U)/5_place.def IMAGE_FILE=$@ TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -no_splash -exit flow/fcu/image.tcl > $(U)/logs/image.log 2>&1 \
	  || { tail -20 $(U)/logs/image.log; exit 1; }

# GDS of the unit: the final DEF with the kit's cells and the tiles' GDS
# The SRAMs have no layout in the kit and stay empty abstracts. The tile's GDS must be given
# (TILE_GDS), and the merge fails while it is missing.
TILE_GDS ?= $(T)/final.gds
FCU_GDS_ENV = DEF_FILE=$(U)/final.def TECH_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt TOP=fcu OUTPUT=$(U)/final.gds \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)" ALLOW_EMPTY='^fakeregfile_128x64$$' \
  GDS_FILES="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)"
fcu-gds: $(U)/final.gds
$(U)/final.gds.sig: $(U)/10_final.odb FORCE
	$(call stamp,$(U)/final.def $(TILE_GDS) $(TILE_LEF) flow/fcu/gds_merge.py,$(FCU_GDS_ENV))
$(U)/final.gds: $(U)/final.gds.sig
	@echo "fcu: GDS merge"
	@$(FCU_GDS_ENV) python3 flow/fcu/gds_merge.py > $(U)/logs/gds_merge.log 2>&1 \
	  || { rm -f $@; tail -20 $(U)/logs/gds_merge.log; exit 1; }
	@grep "^gds:" $(U)/logs/gds_merge.log | tail -3

# Hand-off views: abstract and netlist, and the parasitics and timing view of each corner, each
# in a session of its own
FCU_VIEWS := $(U)/views/fcu.lef $(foreach corner,SS TT FF,$(U)/views/fcu_$(corner).lib)
fcu-views: $(FCU_VIEWS)
.PRECIOUS: $(U)/views/fcu_%.lib.sig
$(U)/views/fcu.lef.sig: $(U)/10_final.odb FORCE
	$(call stamp,$(U)/10_final.odb $(FCU_SETUP) flow/fcu/views.tcl,$(FCU_PNR_ENV) lef)
$(U)/views/fcu.lef: $(U)/views/fcu.lef.sig
	@mkdir -p $(@D)
	@echo "fcu: abstract and netlist"
	@$(FCU_PNR_ENV) VIEW=lef $(PNR_RUN) -log $(U)/logs/views_lef.log flow/fcu/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(U)/logs/views_lef.log; exit 1; }
$(U)/views/fcu_%.lib.sig: $(U)/10_final.odb $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) FORCE
	$(call stamp,$(U)/10_final.odb $(FCU_SETUP) flow/fcu/views.tcl $(FCU_SDC) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF),$(FCU_PNR_ENV) lib $*)
$(U)/views/fcu_%.lib: $(U)/views/fcu_%.lib.sig
	@mkdir -p $(@D)
	@echo "fcu: parasitics and timing view $*"
	@$(FCU_PNR_ENV) VIEW=lib CORNER=$* $(PNR_RUN) -log $(U)/logs/views_$*.log flow/fcu/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(U)/logs/views_$*.log; exit 1; }

# Clock skew and insertion delay after the tree and on the final wires, one corner a session
fcu-clock-report: $(foreach corner,SS FF,$(U)/reports/clock_cts_$(corner).txt $(U)/reports/clock_final_$(corner).txt)
.PRECIOUS: $(U)/reports/clock_cts_%.txt.sig $(U)/reports/clock_final_%.txt.sig
$(U)/reports/clock_cts_%.txt.sig: $(U)/6_cts.odb FORCE
	$(call stamp,$(U)/6_cts.odb $(FCU_SETUP) flow/fcu/clock_report.tcl $(FCU_SDC),$(FCU_PNR_ENV) cts $*)
$(U)/reports/clock_cts_%.txt: $(U)/reports/clock_cts_%.txt.sig
	@echo "fcu: clock report after the tree, $*"
	@$(FCU_PNR_ENV) CORNER=$* CLOCK_STAGE=cts CLOCK_DB=$(U)/6_cts.odb $(PNR_RUN) -log $(U)/logs/clock_cts_$*.log \
	  flow/fcu/clock_report.tcl > /dev/null 2>&1 || { tail -20 $(U)/logs/clock_cts_$*.log; exit 1; }
	@grep "^clock:" $(U)/logs/clock_cts_$*.log
$(U)/reports/clock_final_%.txt.sig: $(U)/10_final.odb $(U)/views/fcu_%.lib FORCE
	$(call stamp,$(U)/10_final.odb $(U)/views/fcu_$*.spef $(FCU_SETUP) flow/fcu/clock_report.tcl $(FCU_SDC),$(FCU_PNR_ENV) final $*)
$(U)/reports/clock_final_%.txt: $(U)/reports/clock_final_%.txt.sig
	@echo "fcu: clock report on the final wires, $*"
	@$(FCU_PNR_ENV) CORNER=$* CLOCK_STAGE=final CLOCK_DB=$(U)/10_final.odb CLOCK_SPEF=$(U)/views/fcu_$*.spef \
	  $(PNR_RUN) -log $(U)/logs/clock_final_$*.log flow/fcu/clock_report.tcl > /dev/null 2>&1 \
	  || { tail -20 $(U)/logs/clock_final_$*.log; exit 1; }
	@grep "^clock:" $(U)/logs/clock_final_$*.log

# Routed picture for the documents, from the final DEF
fcu-routed-image: doc/images/fcu_routed.png
doc/images/fcu_routed.png: $(U)/10_final.odb flow/fcu/image_routed.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(U)/final.def IMAGE_FILE=$@ TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -no_splash -exit flow/fcu/image_routed.tcl > $(U)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(U)/logs/image_routed.log; exit 1; }

clean-fcu:
	rm -rf $(U)/2_* $(U)/3_* $(U)/4_* $(U)/5_* $(U)/bumps $(U)/reports/5_* \
	  $(U)/reports/m7_tracks.txt $(U)/logs/[2-5]_*.log

# Floorplan and scan targets of the placed unit
# The check passes only when the session ends cleanly and counts no failed item.
.PHONY: check-floorplan-fcu check-floorplan-fcu-faults
check-floorplan-fcu: $(U)/5_place.odb
	@mkdir -p $(U)/logs && rm -f $(U)/logs/check_floorplan.log
	@echo "fcu: floorplan and scan check"
	@PLACED_DB=$(U)/5_place.odb $(PNR_RUN) -log $(U)/logs/check_floorplan.log flow/fcu/check_floorplan.tcl \
	  > /dev/null 2>&1; status=$$?; \
	  grep "^check:" $(U)/logs/check_floorplan.log | grep -v "^check: chain"; \
	  test $$status -eq 0 && grep -q "^check: [0-9]* items, 0 failed" $(U)/logs/check_floorplan.log

# The same check on a copy of the placed unit with an SRAM turned by 90 degrees, a tile moved, a
# north pin on the west edge, a tile chain fed from its neighbour, a synchronizer's first stage at
# a chain end, a register clock flop on a core clock chain, a flop without scan and M8 allowed for
# signals, which it must fail on exactly the items listed
FCU_FAULT_ITEMS := "SRAM turns" "orientation u_group_3.*" "SRAM columns" "keep-out u_group_*" "tile stack" "tile channels" \
  "keep-out u_tile_*" "register and test pins" "pins level with tiles" "full scan" "scan chains" \
  "tile chains" "scan domains" "routing layers"
check-floorplan-fcu-faults: $(U)/5_place.odb
	@mkdir -p $(U)/faults $(U)/logs && rm -f $(U)/faults/5_place.odb $(U)/logs/check_floorplan_faults.log
	@echo "fcu: floorplan faults"
	@PLACED_DB=$(U)/5_place.odb FAULT_DB=$(U)/faults/5_place.odb $(PNR_RUN) -log $(U)/logs/floorplan_faults.log \
	  tests/cases/fcu_floorplan_faults.tcl > /dev/null 2>&1 || { tail -20 $(U)/logs/floorplan_faults.log; exit 1; }
	@grep "^faults:" $(U)/logs/floorplan_faults.log
	@PLACED_DB=$(U)/faults/5_place.odb $(PNR_RUN) -log $(U)/logs/check_floorplan_faults.log \
	  flow/fcu/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep "^check:" $(U)/logs/check_floorplan_faults.log | grep -v "^check: chain"; \
	  test $$status -ne 0 || { echo "fcu: the check passed a faulty database"; exit 1; }; \
	  expected=0; for item in $(FCU_FAULT_ITEMS); do \
	    grep -qF "check: FAIL  $$item:" $(U)/logs/check_floorplan_faults.log || { echo "missed: $$item"; exit 1; }; \
	    expected=$$((expected + 1)); \
	  done; \
	  grep -q "ends on synchronizer stage u_reset.u_core_sync.stage1" $(U)/logs/check_floorplan_faults.log \
	    || { echo "missed: chain end on a synchronizer"; exit 1; }; \
	  test $$(grep -c "^check: FAIL" $(U)/logs/check_floorplan_faults.log) -eq $$expected \
	    || { echo "fcu: other items failed too"; exit 1; }
