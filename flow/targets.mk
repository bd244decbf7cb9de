# Targets that the sign-off command does not measure, power and IR maps

VERILATOR ?= verilator
TARGETS_DIR := $(BUILD)/targets

.PHONY: activity

# Workload activity
# The bench's sustained workload run, traced only over its measured window into a SAIF of the
# whole unit, tiles included.
ACTIVITY_DIR := $(TARGETS_DIR)/activity
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_SEED ?= 1
ACTIVITY_SOURCES := $(RTL) sim/fakeregfile_128x64.sv sim/icg_cell.sv tb/fcu_ref_model.sv tb/fcu_tb.sv \
  flow/targets/workload_monitor.sv
activity: $(ACTIVITY_SAIF)
$(ACTIVITY_DIR)/bench.sig: FORCE
	$(call stamp,$(ACTIVITY_SOURCES) flow/targets/workload_main.cpp,$(VERILATOR) $(ACTIVITY_SEED))
$(ACTIVITY_DIR)/obj/Vfcu_tb: $(ACTIVITY_DIR)/bench.sig
	@echo "activity: building the bench with SAIF tracing"
	@rm -rf $(ACTIVITY_DIR)/obj
	@$(VERILATOR) --cc --exe --build --timing --trace-saif --trace-underscore -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module fcu_tb -Mdir $(ACTIVITY_DIR)/obj -o Vfcu_tb \
	  $(ACTIVITY_SOURCES) $(CURDIR)/flow/targets/workload_main.cpp > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -30 $(ACTIVITY_DIR)/build.log; exit 1; }
$(ACTIVITY_SAIF): $(ACTIVITY_DIR)/obj/Vfcu_tb
	@echo "activity: workload run, seed $(ACTIVITY_SEED)"
	@rm -f $@ $(ACTIVITY_DIR)/workload.log
	@$(ACTIVITY_DIR)/obj/Vfcu_tb +test=workload +seed=$(ACTIVITY_SEED) +saif=$@ > $(ACTIVITY_DIR)/workload.log 2>&1; \
	  status=$$?; grep "^ACTIVITY\|^FIGURE\|^BENCH\|activity:" $(ACTIVITY_DIR)/workload.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log && test -s $@ \
	  || { rm -f $@; echo "activity: the workload run failed"; exit 1; }

# Databases, the final ones unless given
TARGET_TILE_DB ?= $(T)/final.odb
TARGET_TILE_SCAN_DB ?= $(T)/4_scan.odb
TARGET_FCU_DB ?= $(U)/10_final.odb
TARGET_FCU_DEF ?= $(U)/final.def
TARGET_TILE_LEF ?= $(TILE_LEF)
# Tile timing view by corner (% is the corner)
TARGET_TILE_LIB ?= $(T)/abstract/fcu_tile_%.lib
TARGET_BUMPS ?= $(U)/bumps/fcu_bumps.csv
# Extracted parasitics of the tile by corner (% is the corner); empty takes placement estimates
TARGET_TILE_SPEF ?= $(T)/fcu_tile_%.spef

TARGET_TILES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
TARGET_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SCRIPTS=$(CURDIR)/flow/targets \
  ACTIVITY_SAIF=$(ACTIVITY_SAIF) ACTIVITY_SCOPE=TOP/fcu_tb/dut TILE_INSTANCES="$(TARGET_TILES)"

.PHONY: power-tile power-fcu ir-maps

# Power of each tile instance on the workload, at the typical and slow corners
POWER_DIR := $(TARGETS_DIR)/power
power-tile: $(POWER_DIR)/tile_power_TT.txt $(POWER_DIR)/tile_power_SS.txt
$(POWER_DIR)/tile_power_%.txt: $(TARGET_TILE_DB) $(ACTIVITY_SAIF) flow/fcu/tile_power.tcl flow/targets/activity.tcl
	@mkdir -p $(POWER_DIR)
	@echo "power: tiles at $*"
	@$(TARGET_ENV) CORNER=$* TILE_PLACED=$(TARGET_TILE_DB) TILE_SDC_FILE=$(TILE_SDC) REPORTS_DIR=$(POWER_DIR) \
	  TILE_SPEF=$(subst %,$*,$(TARGET_TILE_SPEF)) $(PNR_RUN) -log $(POWER_DIR)/tile_power_$*.log \
	  flow/fcu/tile_power.tcl > /dev/null 2>&1; status=$$?; grep "^power:" $(POWER_DIR)/tile_power_$*.log; \
	  test $$status -eq 0 && grep -q "^worst," $@ || { rm -f $@; echo "power: tile power at $* failed"; \
	  tail -5 $(POWER_DIR)/tile_power_$*.log; exit 1; }

# SRAM view without power, since each SRAM is counted at the specification's fixed figure
SRAM_MW := 2.0
SRAM_POWER_LIB := $(POWER_DIR)/fakeregfile_128x64_no_power.lib
$(SRAM_POWER_LIB): $(SRAM_LIB) flow/targets/sram_power_lib.tcl
	@mkdir -p $(@D)
	@tclsh flow/targets/sram_power_lib.tcl $(SRAM_LIB) $@

# Unit power: the top's cells on the workload, each tile's own power and 2.0 mW a SRAM
TARGET_FCU_SPEF ?= $(U)/views/fcu_%.spef
FCU_POWER_ENV = $(TARGET_ENV) FCU_DB=$(TARGET_FCU_DB) FCU_SDC_FILE=$(FCU_SDC) SRAM_POWER_LIB=$(SRAM_POWER_LIB) \
  SRAM_MASTER=fakeregfile_128x64 SRAM_MW=$(SRAM_MW) REPORTS_DIR=$(POWER_DIR)
power-fcu: $(POWER_DIR)/fcu_power_TT.txt $(POWER_DIR)/fcu_power_SS.txt
$(POWER_DIR)/fcu_power_%.txt: $(TARGET_FCU_DB) $(POWER_DIR)/tile_power_%.txt $(SRAM_POWER_LIB) $(ACTIVITY_SAIF) \
  flow/targets/fcu_power.tcl flow/targets/activity.tcl
	@echo "power: unit at $*"
	@$(FCU_POWER_ENV) CORNER=$* TILE_LIB=$(subst %,$*,$(TARGET_TILE_LIB)) TILE_POWER=$(POWER_DIR)/tile_power_$*.txt \
	  FCU_SPEF=$(subst %,$*,$(TARGET_FCU_SPEF)) $(PNR_RUN) -log $(POWER_DIR)/fcu_power_$*.log \
	  flow/targets/fcu_power.tcl > /dev/null 2>&1; status=$$?; grep "^power:" $(POWER_DIR)/fcu_power_$*.log; \
	  test $$status -eq 0 && grep -q "^unit," $@ || { rm -f $@; echo "power: unit power at $* failed"; \
	  tail -5 $(POWER_DIR)/fcu_power_$*.log; exit 1; }

# IR maps at the margin load: the tile fed at its M5 pins, the unit fed only at its bumps
IR_DIR := $(TARGETS_DIR)/ir
IR_MARGIN := 1.25
IR_SUPPLY := 0.70
limit_of = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(1).limits.toml)
TILE_FEED_PITCH := 4.32
ir-maps: $(IR_DIR)/fcu_tile/ir_fcu_tile.txt $(IR_DIR)/fcu/ir_fcu.txt
$(IR_DIR)/fcu_tile/ir_fcu_tile.txt: $(TARGET_TILE_DB) $(POWER_DIR)/tile_power_TT.txt $(ACTIVITY_SAIF) \
  flow/targets/tile_ir.tcl flow/targets/drop_map.tcl flow/targets/activity.tcl signoff/fcu_tile.limits.toml
	@mkdir -p $(@D)
	@echo "ir: tile at $(IR_MARGIN) times the workload"
	@$(TARGET_ENV) TILE_PLACED=$(TARGET_TILE_DB) TILE_SDC_FILE=$(TILE_SDC) TILE_SPEF=$(subst %,TT,$(TARGET_TILE_SPEF)) \
	  TILE_POWER=$(POWER_DIR)/tile_power_TT.txt REPORTS_DIR=$(@D) IR_MARGIN=$(IR_MARGIN) SUPPLY_VOLTAGE=$(IR_SUPPLY) \
	  IR_LIMIT_PCT=$(call limit_of,fcu_tile) FEED_PITCH=$(TILE_FEED_PITCH) $(PNR_RUN) -log $(@D)/tile_ir.log \
	  flow/targets/tile_ir.tcl > /dev/null 2>&1; status=$$?; grep "^ir:" $(@D)/tile_ir.log; \
	  test $$status -eq 0 && test $$(grep -c "^fcu_tile V" $@) -eq 2 || { rm -f $@; echo "ir: tile analysis failed"; \
	  tail -5 $(@D)/tile_ir.log; exit 1; }
$(IR_DIR)/fcu/ir_fcu.txt: $(TARGET_FCU_DB) $(TARGET_BUMPS) $(POWER_DIR)/tile_power_TT.txt $(SRAM_POWER_LIB) \
  $(ACTIVITY_SAIF) flow/fcu/ir.tcl flow/targets/drop_map.tcl flow/targets/activity.tcl signoff/fcu.limits.toml
	@mkdir -p $(@D)
	@echo "ir: unit at $(IR_MARGIN) times the workload"
	@$(FCU_POWER_ENV) REPORTS_DIR=$(@D) TILE_LIB=$(subst %,TT,$(TARGET_TILE_LIB)) FCU_SPEF=$(subst %,TT,$(TARGET_FCU_SPEF)) \
	  TILE_POWER=$(POWER_DIR)/tile_power_TT.txt BUMP_MAP=$(TARGET_BUMPS) IR_MARGIN=$(IR_MARGIN) \
	  SUPPLY_VOLTAGE=$(IR_SUPPLY) IR_LIMIT_PCT=$(call limit_of,fcu) $(PNR_RUN) -log $(@D)/ir.log \
	  flow/fcu/ir.tcl > /dev/null 2>&1; status=$$?; grep "^ir:" $(@D)/ir.log; \
	  test $$status -eq 0 && test $$(grep -c "^fcu V" $@) -eq 2 || { rm -f $@; echo "ir: unit analysis failed"; \
	  tail -5 $(@D)/ir.log; exit 1; }

# Logic cells by class and stage, and hold cells by the pin that they finally feed
# Each level's scan database comes first, since its cells are taken as the synthesized ones.
CELLS_DIR := $(TARGETS_DIR)/cells
CELL_STAGES_fcu_tile := scan $(T)/4_scan.odb global $(T)/5_1_global.odb place $(T)/5_place.odb tree $(T)/6_cts.odb \
  route $(T)/8_route.odb eco $(T)/9_eco.odb
CELL_STAGES_fcu := scan $(U)/4_scan.odb place $(U)/5_place.odb tree $(U)/6_cts.odb route $(U)/8_detail_route.odb \
  eco $(U)/9_eco.odb

.PHONY: cell-classes
cell-classes: $(CELLS_DIR)/cells_fcu_tile.csv $(CELLS_DIR)/cells_fcu.csv
$(CELLS_DIR)/cells_fcu_tile.csv: $(filter %.odb,$(CELL_STAGES_fcu_tile))
$(CELLS_DIR)/cells_fcu.csv: $(filter %.odb,$(CELL_STAGES_fcu))
$(CELLS_DIR)/cells_%.csv: flow/targets/cell_classes.tcl
	@mkdir -p $(@D) && rm -f $@
	@echo "cells: $*"
	@CELL_LEVEL=$* CELL_STAGES="$(CELL_STAGES_$*)" CELL_CSV=$@ $(PNR_RUN) -log $(@D)/cells_$*.log \
	  flow/targets/cell_classes.tcl > /dev/null 2>&1; status=$$?; grep "^cells:" $(@D)/cells_$*.log; \
	  test $$status -eq 0 && test -s $@ || { rm -f $@; echo "cells: the count of $* failed"; \
	  tail -5 $(@D)/cells_$*.log; exit 1; }

# ---------------------------------------------------------------------------------------------
# Target checks: each prints its figure, the limit and PASS or FAIL, and fails when it can't measure

.PHONY: targets target-util target-channels target-slvt target-ir targets-faults target-util-faults \
  target-channels-faults target-slvt-faults target-ir-faults
targets: target-util target-channels target-slvt target-ir
targets-faults: target-util-faults target-channels-faults target-slvt-faults target-ir-faults
CHECK_DIR := $(TARGETS_DIR)/checks

# Tile utilization at RTL freeze: the scan netlist's cells over the tile's core
UTIL_TARGET := 66.0
UTIL_TOLERANCE := 1.0
UTIL_ENV = UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) UNIT_STACK=flow/common/unit_stack.tcl
target-util: $(TARGET_TILE_SCAN_DB)
	@mkdir -p $(CHECK_DIR)
	@$(UTIL_ENV) SCAN_DB=$(TARGET_TILE_SCAN_DB) $(PNR_RUN) -log $(CHECK_DIR)/util.log flow/targets/check_util.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^util:" $(CHECK_DIR)/util.log; \
	  test $$status -eq 0 && grep -q "^util: utilization .*: PASS" $(CHECK_DIR)/util.log

# The same check on a copy with a fifth of the cells removed
target-util-faults: $(TARGET_TILE_SCAN_DB)
	@mkdir -p $(CHECK_DIR)/faults
	@SCAN_DB=$(TARGET_TILE_SCAN_DB) FAULT_DB=$(CHECK_DIR)/faults/util.odb $(PNR_RUN) \
	  -log $(CHECK_DIR)/faults/util_plant.log tests/cases/targets_util_fault.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CHECK_DIR)/faults/util_plant.log; exit 1; }
	@grep "^faults:" $(CHECK_DIR)/faults/util_plant.log
	@$(UTIL_ENV) SCAN_DB=$(CHECK_DIR)/faults/util.odb $(PNR_RUN) -log $(CHECK_DIR)/faults/util.log \
	  flow/targets/check_util.tcl > /dev/null 2>&1; status=$$?; grep "^util:" $(CHECK_DIR)/faults/util.log; \
	  test $$status -ne 0 && grep -q "^util: utilization .*: FAIL" $(CHECK_DIR)/faults/util.log \
	  || { echo "util: the check passed a planted fault"; exit 1; }

# Plain channels between stacked tiles, from the unit's DEF
CHANNEL_LIMIT_UM := 10.0
target-channels: $(TARGET_FCU_DEF) $(TARGET_TILE_LEF)
	@tclsh flow/targets/check_channels.tcl $(TARGET_FCU_DEF) $(TARGET_TILE_LEF) $(CHANNEL_LIMIT_UM) 8

# The same check with u_tile_1 moved 5.5 um up, which it must fail on both of its channels
target-channels-faults: $(TARGET_FCU_DEF) $(TARGET_TILE_LEF)
	@mkdir -p $(CHECK_DIR)/faults
	@tclsh tests/cases/targets_channels_fault.tcl $(TARGET_FCU_DEF) $(CHECK_DIR)/faults/channels.def 5.5
	@tclsh flow/targets/check_channels.tcl $(CHECK_DIR)/faults/channels.def $(TARGET_TILE_LEF) $(CHANNEL_LIMIT_UM) 8 \
	  > $(CHECK_DIR)/faults/channels.log; status=$$?; cat $(CHECK_DIR)/faults/channels.log; \
	  test $$status -ne 0 && grep -q "u_tile_1 to u_tile_0: .* FAIL, the outlines overlap" $(CHECK_DIR)/faults/channels.log \
	  && grep -q "u_tile_2 to u_tile_1: .* FAIL$$" $(CHECK_DIR)/faults/channels.log \
	  || { echo "channels: the check missed a planted fault"; exit 1; }

# SLVT share of cells: the tile, the top's own logic and the whole unit with every tile copy
SLVT_LIMIT_PCT := 35.0
target-slvt: $(CHECK_DIR)/counts_fcu_tile.txt $(CHECK_DIR)/counts_fcu.txt
	@tclsh flow/targets/check_slvt.tcl $^ $(SLVT_LIMIT_PCT)
$(CHECK_DIR)/counts_fcu_tile.txt: $(TARGET_TILE_DB) flow/targets/cell_counts.tcl
	@mkdir -p $(@D) && rm -f $@
	@COUNT_DB=$< COUNT_FILE=$@ $(PNR_RUN) -log $(@D)/counts_fcu_tile.log flow/targets/cell_counts.tcl > /dev/null 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/counts_fcu_tile.log; exit 1; }
$(CHECK_DIR)/counts_fcu.txt: $(TARGET_FCU_DB) flow/targets/cell_counts.tcl
	@mkdir -p $(@D) && rm -f $@
	@COUNT_DB=$< COUNT_FILE=$@ $(PNR_RUN) -log $(@D)/counts_fcu.log flow/targets/cell_counts.tcl > /dev/null 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/counts_fcu.log; exit 1; }

# The same check with two of every three RVT and LVT tile cells turned SLVT
target-slvt-faults: $(TARGET_TILE_DB) $(CHECK_DIR)/counts_fcu.txt
	@mkdir -p $(CHECK_DIR)/faults
	@COUNT_DB=$(TARGET_TILE_DB) FAULT_DB=$(CHECK_DIR)/faults/slvt.odb $(PNR_RUN) \
	  -log $(CHECK_DIR)/faults/slvt_plant.log tests/cases/targets_slvt_fault.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CHECK_DIR)/faults/slvt_plant.log; exit 1; }
	@grep "^faults:" $(CHECK_DIR)/faults/slvt_plant.log
	@COUNT_DB=$(CHECK_DIR)/faults/slvt.odb COUNT_FILE=$(CHECK_DIR)/faults/counts_fcu_tile.txt $(PNR_RUN) \
	  -log $(CHECK_DIR)/faults/counts.log flow/targets/cell_counts.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CHECK_DIR)/faults/counts.log; exit 1; }
	@tclsh flow/targets/check_slvt.tcl $(CHECK_DIR)/faults/counts_fcu_tile.txt $(CHECK_DIR)/counts_fcu.txt \
	  $(SLVT_LIMIT_PCT) > $(CHECK_DIR)/faults/slvt.log; status=$$?; cat $(CHECK_DIR)/faults/slvt.log; \
	  test $$status -ne 0 && grep -q "^slvt: fcu_tile: .*: FAIL" $(CHECK_DIR)/faults/slvt.log \
	  || { echo "slvt: the check passed a planted fault"; exit 1; }

# IR drop at the margin load, each level against its share and both together against the total
IR_TOTAL_PCT := 3.0
IR_CHECK = tclsh flow/targets/check_ir.tcl $(1) $(2) signoff/fcu_tile.limits.toml signoff/fcu.limits.toml \
  $(IR_MARGIN) $(IR_TOTAL_PCT)
target-ir: $(IR_DIR)/fcu_tile/ir_fcu_tile.txt $(IR_DIR)/fcu/ir_fcu.txt
	@$(call IR_CHECK,$(IR_DIR)/fcu_tile/ir_fcu_tile.txt,$(IR_DIR)/fcu/ir_fcu.txt)

# The same check on planted summaries: a tile drop over its share, and a unit summary without VSS
target-ir-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@$(call IR_CHECK,tests/cases/targets_ir_over_fcu_tile.txt,tests/cases/targets_ir_over_fcu.txt) \
	  > $(CHECK_DIR)/faults/ir_over.log; status=$$?; cat $(CHECK_DIR)/faults/ir_over.log; \
	  test $$status -ne 0 && grep -q "^ir: fcu_tile VDD .*: FAIL" $(CHECK_DIR)/faults/ir_over.log \
	  || { echo "ir: the check passed a drop over the tile's share"; exit 1; }
	@$(call IR_CHECK,tests/cases/targets_ir_over_fcu_tile.txt,tests/cases/targets_ir_missing_fcu.txt) \
	  > $(CHECK_DIR)/faults/ir_missing.log; status=$$?; cat $(CHECK_DIR)/faults/ir_missing.log; \
	  test $$status -ne 0 && grep -q "^ir: FAIL, no VSS drop" $(CHECK_DIR)/faults/ir_missing.log \
	  || { echo "ir: the check passed a summary without VSS"; exit 1; }
