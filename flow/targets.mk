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
