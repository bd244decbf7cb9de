# Netlist checks: scan shift, four-state reset and flat timing

TCLSH ?= tclsh
NS ?= $(BUILD)/netsim
NS_ABS = $(abspath $(NS))

# Netlists and parasitics under test
# The final netlists of both levels are the default. NETLIST_STAGE=placed takes the placed
# netlists and placement estimates that netlist-placed writes, with ideal clocks.
NETLIST_STAGE ?= final
ifeq ($(NETLIST_STAGE),placed)
NETLIST_TILE ?= $(NS)/placed/fcu_tile.v
NETLIST_FCU ?= $(NS)/placed/fcu.v
SPEF_TILE_SS ?= $(NS)/placed/fcu_tile.spef
SPEF_TILE_FF ?= $(NS)/placed/fcu_tile.spef
SPEF_FCU_SS ?= $(NS)/placed/fcu.spef
SPEF_FCU_FF ?= $(NS)/placed/fcu.spef
FLAT_CLOCKS ?= ideal
else
NETLIST_TILE ?= $(T)/final.v
NETLIST_FCU ?= $(U)/final.v
SPEF_TILE_SS ?= $(T)/fcu_tile_SS.spef
SPEF_TILE_FF ?= $(T)/fcu_tile_FF.spef
SPEF_FCU_SS ?= $(U)/views/fcu_SS.spef
SPEF_FCU_FF ?= $(U)/views/fcu_FF.spef
FLAT_CLOCKS ?= propagated
endif

SIM_MODELS := sim/fakeregfile_128x64.sv
SIM_RTL := $(FCU_RTL) sim/icg_cell.sv $(SIM_MODELS)
NS_CELLS := $(NS)/cells.v

.PHONY: netlist-checks netlist-faults netlist-placed scan-sim-tile scan-sim-fcu scan-sim-tile-faults \
  scan-sim-fcu-faults reset-sim reset-sim-faults flat-timing flat-timing-faults

netlist-checks: scan-sim-tile scan-sim-fcu reset-sim flat-timing
netlist-faults: scan-sim-tile-faults scan-sim-fcu-faults reset-sim-faults flat-timing-faults

# Stop with a message when an input file is missing
need = for file in $(1); do test -r $$file || { echo "$@: missing $$file"; echo "$@: FAIL"; exit 1; }; done

# Cell models for gate-level runs, from the platform's models
$(NS_CELLS): tests/scan/cell_models.tcl
	@mkdir -p $(@D)
	@$(TCLSH) tests/scan/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# ---------------------------------------------------------------------------------------------
# Placed netlists and estimated parasitics, until routed results exist

PLACED_TILE_DB ?= $(T)/5_place.odb
PLACED_FCU_DB ?= $(U)/5_place.odb

netlist-placed:
	@$(call need,$(PLACED_TILE_DB) $(PLACED_FCU_DB))
	@mkdir -p $(NS)/placed $(NS)/logs
	@echo "netlist-placed: netlists and parasitics from $(PLACED_TILE_DB) and $(PLACED_FCU_DB)"
	@PLACED_DB=$(PLACED_TILE_DB) NETLIST=$(NS)/placed/fcu_tile.v $(PNR_RUN) -log $(NS)/logs/placed_tile_netlist.log \
	  flow/common/netlist.tcl > /dev/null 2>&1 || { tail -5 $(NS)/logs/placed_tile_netlist.log; exit 1; }
	@PLACED_DB=$(PLACED_FCU_DB) NETLIST=$(NS)/placed/fcu.v $(PNR_RUN) -log $(NS)/logs/placed_fcu_netlist.log \
	  flow/common/netlist.tcl > /dev/null 2>&1 || { tail -5 $(NS)/logs/placed_fcu_netlist.log; exit 1; }
	@PLACED_DB=$(PLACED_TILE_DB) SPEF_FILE=$(NS)/placed/fcu_tile.spef SPEF_LIBS="$(LIBS_SS)" \
	  $(PNR_RUN) -log $(NS)/logs/placed_tile_spef.log flow/common/placed_parasitics.tcl > /dev/null 2>&1 \
	  || { tail -5 $(NS)/logs/placed_tile_spef.log; exit 1; }
	@PLACED_DB=$(PLACED_FCU_DB) SPEF_FILE=$(NS)/placed/fcu.spef SPEF_LIBS="$(LIBS_SS) $(SRAM_LIB)" \
	  $(PNR_RUN) -log $(NS)/logs/placed_fcu_spef.log flow/common/placed_parasitics.tcl > /dev/null 2>&1 \
	  || { tail -5 $(NS)/logs/placed_fcu_spef.log; exit 1; }
	@cat $(NS)/logs/placed_*.log | grep "^netlist:\|^parasitics:"

# ---------------------------------------------------------------------------------------------
# Scan shift simulation

# Trace the chains of a netlist
# $(1) top, $(2) folder, $(3) netlists, child level first
define scan_trace
	@mkdir -p $(2)
	@echo "$@: tracing the chains of $(1)"
	@$(TCLSH) tests/scan/trace_chains.tcl $(1) $(2)/chains.rpt $(2)/chains.args $(2)/chains.order $(3) \
	  > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.status
	@grep "^trace: \(chain\|ERROR\|PASS\|FAIL\)" $(2)/trace.log | head -60
endef

# Shift every chain in the simulator
# $(1) folder, $(2) argument file, $(3) defines, $(4) netlists
define scan_shift
	@echo "$@: shifting the chains in the simulator"
	@cd $(1) && $(call sim_run,scan_shift_tb,$(3),$(2)) $(NS_ABS)/cells.v $(abspath $(SIM_MODELS) $(4)) \
	  $(abspath tests/scan/scan_shift_tb.sv) > sim.log 2>&1; echo $$? > sim.status
	@grep "^scan: \(chain\|[0-9]* chains\)" $(1)/sim.log || tail -20 $(1)/sim.log
endef

# Pass only if the trace and the simulation both passed
# $(1) folder
define scan_verdict
	@if [ "$$(cat $(1)/trace.status)" = 0 ] && [ "$$(cat $(1)/sim.status)" = 0 ] \
	  && grep -q "^scan: [0-9]* chains, 0 failed" $(1)/sim.log; then echo "$@: PASS"; \
	  else echo "$@: FAIL"; exit 1; fi
endef

scan-sim-tile: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE))
	$(call scan_trace,fcu_tile,$(NS)/scan_tile,$(NETLIST_TILE))
	$(call scan_shift,$(NS)/scan_tile,chains.args,,$(NETLIST_TILE))
	$(call scan_verdict,$(NS)/scan_tile)

scan-sim-fcu: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE) $(NETLIST_FCU))
	$(call scan_trace,fcu,$(NS)/scan_fcu,$(NETLIST_TILE) $(NETLIST_FCU))
	$(call scan_shift,$(NS)/scan_fcu,chains.args,UNIT,$(NETLIST_TILE) $(NETLIST_FCU))
	$(call scan_verdict,$(NS)/scan_fcu)

# Faults: a cut chain and two swapped flops
# Each faulty copy must fail the trace with the fault named, and fail the simulation against
# the chains traced in the good netlist on exactly the chains it touches.
# $(1) folder, $(2) fault name, $(3) trace message, $(4) failing chains, $(5) defines, $(6) other netlists
define scan_fault
	$(call scan_trace,$(if $(filter UNIT,$(5)),fcu,fcu_tile),$(1)/$(2),$(6) $(1)/$(2).v)
	$(call scan_shift,$(1)/$(2),../good/chains.args,$(5),$(6) $(1)/$(2).v)
	@test "$$(cat $(1)/$(2)/trace.status)" != 0 || { echo "$@: the trace passed the $(2) case"; exit 1; }
	@grep -q "$(3)" $(1)/$(2)/trace.log || { echo "$@: the trace missed '$(3)'"; exit 1; }
	@test "$$(cat $(1)/$(2)/sim.status)" != 0 || { echo "$@: the simulation passed the $(2) case"; exit 1; }
	@for chain in $(4); do grep -q "^scan: chain *$$chain .*FAIL" $(1)/$(2)/sim.log \
	  || { echo "$@: the simulation missed chain $$chain"; exit 1; }; done
	@grep -q "^scan: [0-9]* chains, $(words $(4)) failed" $(1)/$(2)/sim.log \
	  || { echo "$@: other chains failed too"; exit 1; }
	@echo "$@: $(2) case failed as it must"
endef

scan-sim-tile-faults: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE))
	$(call scan_trace,fcu_tile,$(NS)/scan_tile_faults/good,$(NETLIST_TILE))
	@cd $(NS)/scan_tile_faults && $(TCLSH) $(CURDIR)/tests/cases/netsim_scan_faults.tcl cut good/chains.order \
	  $(abspath $(NETLIST_TILE)) cut.v 1 500
	@cd $(NS)/scan_tile_faults && $(TCLSH) $(CURDIR)/tests/cases/netsim_scan_faults.tcl swap good/chains.order \
	  $(abspath $(NETLIST_TILE)) swap.v 1 300 2 900
	$(call scan_fault,$(NS)/scan_tile_faults,cut,fcu_tile chain 1 ends at net,1,,)
	$(call scan_fault,$(NS)/scan_tile_faults,swap,fcu_tile chain 1 from scan_in\[1\] ends at scan_out\[2\],1 2,,)
	@echo "$@: PASS"

scan-sim-fcu-faults: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE) $(NETLIST_FCU))
	$(call scan_trace,fcu,$(NS)/scan_fcu_faults/good,$(NETLIST_TILE) $(NETLIST_FCU))
	@cd $(NS)/scan_fcu_faults && $(TCLSH) $(CURDIR)/tests/cases/netsim_scan_faults.tcl swap good/chains.order \
	  $(abspath $(NETLIST_FCU)) swap.v 33 200 36 700
	$(call scan_fault,$(NS)/scan_fcu_faults,swap,fcu chain 33 from scan_in\[33\] ends at scan_out\[36\],33 36,UNIT,$(NETLIST_TILE))
	@echo "$@: PASS"

# ---------------------------------------------------------------------------------------------
# Four-state reset simulation

# Run the reset testbench
# $(1) folder, $(2) defines, $(3) sources
define reset_run
	@mkdir -p $(1)
	@echo "$@: $(notdir $(1))"
	@cd $(1) && $(call sim_run,reset_tb,$(2),) $(abspath $(3) tests/reset/reset_tb.sv) > sim.log 2>&1; \
	  echo $$? > sim.status
	@grep "^reset:" $(1)/sim.log | head -20 || tail -20 $(1)/sim.log
endef

# $(1) folder
reset_passed = test "$$(cat $(1)/sim.status)" = 0 && grep -q "^reset: PASS" $(1)/sim.log

reset-sim: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE) $(NETLIST_FCU))
	$(call reset_run,$(NS)/reset/unit_rtl,,$(SIM_RTL))
	$(call reset_run,$(NS)/reset/unit_netlist,,$(NS_CELLS) $(SIM_MODELS) $(NETLIST_TILE) $(NETLIST_FCU))
	$(call reset_run,$(NS)/reset/tile_netlist,TILE,$(NS_CELLS) $(NETLIST_TILE))
	@failed=0; for run in unit_rtl unit_netlist tile_netlist; do \
	  if $(call reset_passed,$(NS)/reset/$$run); then echo "$@: $$run passed"; \
	  else echo "$@: $$run failed"; failed=$$((failed + 1)); fi; done; \
	  if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# Faults: the RTL without the reset of the core's acknowledge flag, and the unit netlist with
# tile 3's reset input tied high. Both must show unknown control outputs.
RESET_FAULT_RTL := rtl/fcu_reg_port.sv
reset-sim-faults: $(NS_CELLS)
	@$(call need,$(NETLIST_TILE) $(NETLIST_FCU))
	@mkdir -p $(NS)/reset_faults
	@$(TCLSH) tests/cases/netsim_reset_faults.tcl register $(RESET_FAULT_RTL) \
	  $(NS)/reset_faults/$(notdir $(RESET_FAULT_RTL)) ack_flag
	@$(TCLSH) tests/cases/netsim_reset_faults.tcl instance $(NETLIST_FCU) $(NS)/reset_faults/fcu.v u_tile_3
	$(call reset_run,$(NS)/reset_faults/unit_rtl,,$(filter-out $(RESET_FAULT_RTL),$(SIM_RTL)) \
	  $(NS)/reset_faults/$(notdir $(RESET_FAULT_RTL)))
	$(call reset_run,$(NS)/reset_faults/unit_netlist,,$(NS_CELLS) $(SIM_MODELS) $(NETLIST_TILE) $(NS)/reset_faults/fcu.v)
	@for run in unit_rtl unit_netlist; do \
	  if $(call reset_passed,$(NS)/reset_faults/$$run); then echo "$@: $$run passed a fault"; exit 1; fi; \
	  grep -q "unknown control output" $(NS)/reset_faults/$$run/sim.log \
	    || { echo "$@: $$run failed without an unknown control output"; exit 1; }; \
	  echo "$@: $$run failed as it must"; done
	@echo "$@: PASS"

# ---------------------------------------------------------------------------------------------
# Flat timing of the unit with its eight tiles

FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Time one mode at one corner
# $(1) mode, $(2) corner, $(3) folder, $(4) settings that replace the defaults
define flat_session
	@mkdir -p $(3)
	@echo "$@: $(1) at $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$(3)/$(1)_$(2).rpt \
	  FLAT_LIBS="$(call corner_libs,$(2))" SRAM_LIB=$(SRAM_LIB) FLAT_SDC=constraints/fcu.$(1).sdc \
	  UNIT_NETLIST=$(NETLIST_FCU) TILE_NETLIST=$(NETLIST_TILE) UNIT_SPEF=$(SPEF_FCU_$(2)) \
	  TILE_SPEF=$(SPEF_TILE_$(2)) $(4) $(PNR_RUN) -log $(3)/$(1)_$(2).log flow/common/flat_timing.tcl \
	  > /dev/null 2>&1; echo $$? > $(3)/$(1)_$(2).status
	@grep "^flat:" $(3)/$(1)_$(2).log || tail -20 $(3)/$(1)_$(2).log

endef

# Pass only if every session ran through, with propagated clocks and no negative slack
flat-timing:
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(NS)/flat)))
	@failed=0; \
	  printf "%-6s %-6s %12s %14s %12s %14s\n" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(NS)/flat/$${mode}_$${corner}.log; \
	    if [ "$$(cat $(NS)/flat/$${mode}_$${corner}.status)" != 0 ] || ! grep -q "^flat: .*: complete" $$log; then \
	      echo "$$mode $$corner: incomplete"; failed=$$((failed + 1)); continue; fi; \
	    set -- $$(sed -n 's/^flat: .*: setup WNS \(\S*\) ps TNS \(\S*\) ps, hold WNS \(\S*\) ps TNS \(\S*\) ps$$/\1 \2 \3 \4/p' $$log); \
	    printf "%-6s %-6s %9s ps %11s ps %9s ps %11s ps\n" $$mode $$corner $$1 $$2 $$3 $$4; \
	    case "$$1$$3" in *-*) failed=$$((failed + 1));; esac; \
	  done; done; \
	  if [ "$(FLAT_CLOCKS)" != propagated ]; then echo "$@: clocks are ideal, so skew is not measured"; \
	    failed=$$((failed + 1)); fi; \
	  if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# Faults: a missing parasitics file, a tile SPEF without some of its nets, and constraints that
# leave no path across a tile boundary. Each session must fail, naming its fault.
# $(1) fault name, $(2) message, $(3) settings
define flat_fault
	$(call flat_session,func,SS,$(NS)/flat_faults/$(1),$(3))
	@test "$$(cat $(NS)/flat_faults/$(1)/func_SS.status)" != 0 || { echo "$@: the $(1) case passed"; exit 1; }
	@grep -q "$(2)" $(NS)/flat_faults/$(1)/func_SS.log || { echo "$@: the $(1) case missed '$(2)'"; exit 1; }
	@echo "$@: $(1) case failed as it must"
endef

flat-timing-faults:
	@$(call need,$(SPEF_TILE_SS) constraints/fcu.func.sdc)
	@mkdir -p $(NS)/flat_faults
	@$(TCLSH) tests/cases/netsim_flat_faults.tcl spef $(SPEF_TILE_SS) $(NS)/flat_faults/fcu_tile.spef 20
	@$(TCLSH) tests/cases/netsim_flat_faults.tcl sdc constraints/fcu.func.sdc $(NS)/flat_faults/fcu.func.sdc
	$(call flat_fault,missing,missing input: TILE_SPEF,TILE_SPEF=$(NS)/flat_faults/absent.spef)
	$(call flat_fault,annotation,nets with loads have no parasitics,TILE_SPEF=$(NS)/flat_faults/fcu_tile.spef)
	$(call flat_fault,crossing,no setup path into the tiles,FLAT_SDC=$(NS)/flat_faults/fcu.func.sdc)
	@echo "$@: PASS"
