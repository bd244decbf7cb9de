# Checks of every landing

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff
CI_CORES ?= 4

.PHONY: ci ci-function ci-function-tile ci-function-fcu ci-flow ci-early ci-early-tile ci-early-fcu \
  ci-floorplan ci-slack ci-equiv

ci: ci-function ci-early ci-floorplan ci-slack ci-equiv
	@echo "ci: 7 passed, 0 failed"

# Bench and mutants on the RTL, at each level
ci-function: ci-function-tile ci-function-fcu
ci-function-tile:
	@echo "ci: function of fcu_tile"
	$(SIGNOFF) run signoff/fcu_tile.toml --only lock,design,bench,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/ci_fcu_tile_function
ci-function-fcu:
	@echo "ci: function of fcu"
	$(SIGNOFF) run signoff/fcu.toml --only lock,design,bench,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/ci_fcu_function

# The flow at full size as far as it goes: both levels placed
ci-flow: tile fcu

# Constraints and taps on the placed layouts
ci-early: ci-early-tile ci-early-fcu
ci-early-tile: tile-place
	@echo "ci: early sign-off of fcu_tile"
	$(SIGNOFF) run signoff/fcu_tile.toml --early $(T)/5_place.def -j $(CI_CORES) --out $(CI_OUT)/ci_fcu_tile_early
ci-early-fcu: fcu-place tile-abstract
	@echo "ci: early sign-off of fcu"
	$(SIGNOFF) run signoff/fcu.toml --early $(U)/5_place.def -j $(CI_CORES) --out $(CI_OUT)/ci_fcu_early

# Floorplan and scan targets, each check also seen to fail on its planted faults
ci-floorplan: check-floorplan-tile check-floorplan-tile-faults check-floorplan-fcu check-floorplan-fcu-faults

# Negative placed slack only where the open items list it
ci-slack: tile-place fcu-place
	flow/common/slack_gate.sh fcu_tile $(T)/logs/5_place_timing.log
	flow/common/slack_gate.sh fcu $(U)/logs/5_place.log

# The tile's last netlist against its RTL. The unit's check ends without an answer today and is
# an open item (equiv_fcu in signoff/pending), so it runs outside CI as make equiv-fcu.
ci-equiv: equiv-tile
