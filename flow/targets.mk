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
