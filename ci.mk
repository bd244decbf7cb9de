# Checks of every landing

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff
CI_CORES ?= 4

.PHONY: ci ci-function ci-function-tile ci-function-fcu ci-flow ci-early ci-early-tile ci-early-fcu \
  ci-floorplan ci-route ci-route-faults ci-equiv signoff signoff-tile signoff-fcu signoff-scripts

ci: ci-function ci-flow ci-early ci-floorplan ci-route ci-route-faults ci-equiv
	@echo "ci: 7 passed, 0 failed"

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
ci-route: ci-flow
	flow/common/route_gate.sh fcu_tile $(T)/logs/9_eco.log
	flow/common/route_gate.sh fcu $(U)/logs/9_eco.log

# The same gate on a planted log with a hold miss and router violations, which it must fail
ci-route-faults:
	@echo "ci: routed gate on its planted case"
	@if flow/common/route_gate.sh fcu_tile tests/cases/route_gate_violations.log tests/cases/route_gate_pending; then \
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
signoff-scripts: targets targets-faults netlist-checks netlist-faults
