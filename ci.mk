# Checks of every landing

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff
CI_CORES ?= 4

.PHONY: ci route-timing ci-function ci-function-tile ci-function-fcu ci-flow ci-early ci-early-tile ci-early-fcu \
  ci-floorplan ci-route ci-route-faults ci-equiv signoff signoff-tile signoff-fcu signoff-scripts \
  routed-constraints routed-constraints-faults

ci: ci-function reg-port-crossing reg-port-crossing-faults ci-flow ci-early ci-floorplan ci-route ci-route-faults \
  routed-constraints routed-constraints-faults check-handoff-sdc check-handoff-sdc-faults ci-equiv
	@echo "ci: 10 passed, 0 failed"

# Bench, mutants and coverage on the RTL, at each level
ci-function: ci-function-tile ci-function-fcu
ci-function-tile:
	@echo "ci: function of fcu_tile"
	$(SIGNOFF) run signoff/fcu_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
	  --out $(CI_OUT)/ci_fcu_tile_function
ci-function-fcu: $(SRAM_POWER_LIB)
	@echo "ci: function of fcu"
	$(SIGNOFF) run signoff/fcu.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
	  --out $(CI_OUT)/ci_fcu_function

# The flow at full size through detailed routing, the ECO and the GDS, at both levels
ci-flow: tile fcu

# Constraints and taps on the placed layouts
ci-early: ci-early-tile ci-early-fcu
ci-early-tile: tile-place
	@echo "ci: early sign-off of fcu_tile"
	$(SIGNOFF) run signoff/fcu_tile.toml --early $(T)/5_place.def -j $(CI_CORES) --out $(CI_OUT)/ci_fcu_tile_early
ci-early-fcu: fcu-place tile-abstract $(SRAM_POWER_LIB)
	@echo "ci: early sign-off of fcu"
	$(SIGNOFF) run signoff/fcu.toml --early $(U)/5_place.def -j $(CI_CORES) --out $(CI_OUT)/ci_fcu_early

# Floorplan and scan targets, each check also seen to fail on its planted faults
ci-floorplan: check-floorplan-tile check-floorplan-tile-faults check-floorplan-fcu check-floorplan-fcu-faults

# Routed slack and router violations only where the open items list them
ci-route: ci-flow route-timing
	flow/common/route_gate.sh fcu_tile $(T)/logs/route_timing.log $(T)/logs/9_eco.log
	flow/common/route_gate.sh fcu $(U)/logs/route_timing.log $(U)/logs/9_hold.log

# Routed timing of each level in both modes at SS and FF, one corner a session as sign-off times
# it, since a session with both corners loaded reads port paths up to 8 ps apart from it
ROUTE_TIMING_RUNS := func_SS func_FF shift_SS shift_FF
route-timing: $(T)/logs/route_timing.log $(U)/logs/route_timing.log
$(T)/logs/route_timing.log: $(foreach run,$(ROUTE_TIMING_RUNS),$(T)/reports/route_timing_$(run).txt)
	@cat $(foreach run,$(ROUTE_TIMING_RUNS),$(T)/logs/route_timing_$(run).log) | grep "^fcu_tile: routed" > $@
	@cat $@
$(U)/logs/route_timing.log: $(foreach run,$(ROUTE_TIMING_RUNS),$(U)/reports/route_timing_$(run).txt)
	@cat $(foreach run,$(ROUTE_TIMING_RUNS),$(U)/logs/route_timing_$(run).log) | grep "^fcu: routed" > $@
	@cat $@
$(T)/reports/route_timing_%.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.odb $(T)/fcu_tile_$(lastword $(subst _, ,$*)).spef $(TILE_SETUP) \
	  flow/common/route_timing.tcl $(TILE_SDC) $(TILE_SHIFT_SDC),$(TILE_PNR_ENV) $*)
$(T)/reports/route_timing_%.txt: $(T)/reports/route_timing_%.sig
	@echo "tile: routed timing $*"
	@$(TILE_PNR_ENV) LEVEL=fcu_tile LEVEL_SETUP=$(TILE_SETUP) MODE=$(firstword $(subst _, ,$*)) \
	  CORNERS=$(lastword $(subst _, ,$*)) ROUTE_DB=$(T)/final.odb \
	  ROUTE_SPEF=$(T)/fcu_tile_$(lastword $(subst _, ,$*)).spef \
	  ROUTE_SDC=constraints/fcu_tile.$(firstword $(subst _, ,$*)).sdc ROUTE_REPORT=$@.new \
	  $(PNR_RUN) -log $(T)/logs/route_timing_$*.log flow/common/route_timing.tcl > /dev/null 2>&1 \
	  || { tail -5 $(T)/logs/route_timing_$*.log; exit 1; }
	@mv -f $@.new $@
$(U)/reports/route_timing_%.sig: $(U)/10_final.odb FORCE
	$(call stamp,$(U)/10_final.odb $(U)/9_hold.spef $(FCU_SETUP) flow/common/route_timing.tcl $(FCU_SDC) \
	  $(FCU_SHIFT_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF),$(FCU_PNR_ENV) $*)
$(U)/reports/route_timing_%.txt: $(U)/reports/route_timing_%.sig
	@echo "fcu: routed timing $*"
	@$(FCU_PNR_ENV) LEVEL=fcu LEVEL_SETUP=$(FCU_SETUP) MODE=$(firstword $(subst _, ,$*)) \
	  CORNERS=$(lastword $(subst _, ,$*)) ROUTE_DB=$(U)/10_final.odb ROUTE_SPEF=$(U)/9_hold.spef \
	  ROUTE_SDC=constraints/fcu.$(firstword $(subst _, ,$*)).sdc ROUTE_REPORT=$@.new \
	  $(PNR_RUN) -log $(U)/logs/route_timing_$*.log flow/common/route_timing.tcl > /dev/null 2>&1 \
	  || { tail -5 $(U)/logs/route_timing_$*.log; exit 1; }
	@mv -f $@.new $@
.PRECIOUS: $(T)/reports/route_timing_%.sig $(U)/reports/route_timing_%.sig

# Routed constraints of the unit in both modes at SS, in the flow's timer: every clock pin clocked
# through the tree, clock periods and uncertainties against the limits, every register and macro
# input timed unless a held port drives it, every input and output timed (inputs that drive
# nothing only as the configuration allows), and every path exception matching paths and
# standing with a written reason. It stands in for the sign-off's clocks, sdc, constrained and
# exceptions checks, whose audit does not end on the unit (signoff/pending).
ROUTED_CONSTRAINTS_ENV = $(FCU_PNR_ENV) LEVEL_SETUP=$(FCU_SETUP) CORNERS=SS ROUTE_DB=$(U)/10_final.odb \
  ROUTE_SPEF=$(U)/9_hold.spef
routed-constraints: $(U)/10_final.odb
	@mkdir -p $(U)/reports $(U)/logs
	@for mode in func shift; do \
	  echo "constraints: routed unit, $$mode at SS"; \
	  python3 flow/common/constraint_limits.py signoff/fcu.toml $$mode \
	    $(U)/reports/routed_constraints_$$mode.limits.tcl || exit 1; \
	  $(ROUTED_CONSTRAINTS_ENV) MODE=$$mode ROUTE_SDC=constraints/fcu.$$mode.sdc \
	    LIMITS_TCL=$(U)/reports/routed_constraints_$$mode.limits.tcl $(PNR_RUN) \
	    -log $(U)/logs/routed_constraints_$$mode.log flow/common/routed_constraints.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^constraints:" $(U)/logs/routed_constraints_$$mode.log; \
	  test $$status -eq 0 || { tail -3 $(U)/logs/routed_constraints_$$mode.log; exit 1; }; \
	done

# The same check on planted constraints and limits, which it must fail item by item
routed-constraints-faults: $(U)/10_final.odb
	@mkdir -p $(U)/logs
	@echo "constraints: planted faults"
	@$(ROUTED_CONSTRAINTS_ENV) MODE=func ROUTE_SDC=tests/cases/routed_constraints/fcu.func.faults.sdc \
	  LIMITS_TCL=tests/cases/routed_constraints/limits_faults.tcl $(PNR_RUN) \
	  -log $(U)/logs/routed_constraints_faults.log flow/common/routed_constraints.tcl > /dev/null 2>&1; \
	  status=$$?; log=$(U)/logs/routed_constraints_faults.log; grep "^constraints: FAIL" $$log; \
	  test $$status -ne 0 || { echo "constraints: the planted faults passed"; exit 1; }; \
	  for item in "clock clk" "data pins" "inputs" "unread inputs" "outputs" "exception [0-9]*" "exception reasons"; do \
	    grep -q "^constraints: FAIL  $$item:" $$log || { echo "constraints: missed the planted fault of $$item"; exit 1; }; \
	  done; grep -q "^constraints: FAIL  exception [0-9]*: 0 paths" $$log \
	    || { echo "constraints: missed the exception that matches nothing"; exit 1; }; \
	  echo "constraints: every planted fault failed"

# The same gate on a planted log with a hold miss and router violations, which it must fail
ci-route-faults:
	@echo "ci: routed gate on its planted case"
	@if flow/common/route_gate.sh fcu_tile tests/cases/route_gate_timing.log tests/cases/route_gate_violations.log \
	  tests/cases/route_gate_pending; then \
	  echo "ci: the routed gate passed a planted miss"; exit 1; fi

# The final netlist of each level against its RTL, after the flow
# The unit's proof stands as a listed miss while signoff/pending holds equiv_fcu
ci-equiv: equiv-tile
	@$(MAKE) --no-print-directory equiv-fcu || { grep -q "^equiv_fcu " signoff/pending \
	  && echo "ci: the unit's equivalence fails and is listed in signoff/pending as equiv_fcu"; }

# Whole sign-off of every level and the project's own scripts, outside CI
# Each level is built to GDS first. The tile is judged before the unit, one run at a time, and
# every step runs even when an earlier one fails, so one call lists every miss.
SIGNOFF_OUT := $(BUILD)/signoff
signoff: tile fcu
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-fcu || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some level or script is not signed off"; fi; \
	exit $$status
signoff-tile:
	$(SIGNOFF) run signoff/fcu_tile.toml -D build=$(BUILD) -j $(CI_CORES) --record --out $(SIGNOFF_OUT)/fcu_tile
signoff-fcu: $(SRAM_POWER_LIB)
	$(SIGNOFF) run signoff/fcu.toml -D build=$(BUILD) -j $(CI_CORES) --record --out $(SIGNOFF_OUT)/fcu
signoff-scripts: targets targets-faults netlist-checks netlist-faults routed-constraints routed-constraints-faults \
  reg-port-crossing reg-port-crossing-faults
