# Register port crossing under a core reset

TCLSH ?= tclsh
CROSSING ?= $(BUILD)/crossing
CROSSING_RTL := rtl/fcu_pkg.sv rtl/fcu_sync.sv rtl/fcu_reset.sv rtl/fcu_reg_port.sv rtl/fcu_reg_file.sv
CROSSING_TB := tests/crossing/reg_port_crossing_tb.sv

.PHONY: reg-port-crossing reg-port-crossing-faults

# Run the crossing testbench
# $(1) folder, $(2) sources
define crossing_run
	@mkdir -p $(1)
	@echo "$@: $(notdir $(1))"
	@cd $(1) && $(call sim_run,reg_port_crossing_tb,,) $(abspath $(2) $(CROSSING_TB)) > sim.log 2>&1; \
	  echo $$? > sim.status
	@grep "^crossing: .*ns, [0-9]* positions, \|^crossing: \(PASS\|FAIL\)" $(1)/sim.log || tail -20 $(1)/sim.log
endef

# $(1) folder
crossing_passed = test "$$(cat $(1)/sim.status)" = 0 && grep -q "^crossing: PASS" $(1)/sim.log

reg-port-crossing:
	$(call crossing_run,$(CROSSING)/rtl,$(CROSSING_RTL))
	@if $(call crossing_passed,$(CROSSING)/rtl); then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# Fault: the register file's reset returns to clk without the reg_clk register behind the
# synchronizer, as before that register was added. Some position must fail at a delay of 1.0 ns.
CROSSING_FAULT_RTL := rtl/fcu_reset.sv
reg-port-crossing-faults:
	@mkdir -p $(CROSSING)/faults
	@$(TCLSH) tests/cases/crossing/file_reset_bypass.tcl $(CROSSING_FAULT_RTL) \
	  $(CROSSING)/faults/$(notdir $(CROSSING_FAULT_RTL))
	$(call crossing_run,$(CROSSING)/faults,$(filter-out $(CROSSING_FAULT_RTL),$(CROSSING_RTL)) \
	  $(CROSSING)/faults/$(notdir $(CROSSING_FAULT_RTL)))
	@if $(call crossing_passed,$(CROSSING)/faults); then echo "$@: the bypassed file reset passed"; exit 1; fi
	@grep -q "^crossing: delay 1.00 ns, [0-9]* positions, [0-9]* acknowledged by the second edge, [1-9][0-9]* failed" \
	  $(CROSSING)/faults/sim.log || { echo "$@: no position failed at a delay of 1.00 ns"; exit 1; }
	@echo "$@: bypassed file reset failed as it must"
	@echo "$@: PASS"
