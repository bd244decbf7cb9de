# Hand-off views

H := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
TCLSH ?= tclsh

# Run and commit that the manifest gives each file
# The routed databases and what the final stage wrote with them keep the run and commit of the
# build that routed them, which a hand-off from copied databases names here.
HANDOFF_RUN ?= $(notdir $(abspath $(BUILD)))
# A commit is marked "modified" when the flow, constraints or tool settings differ from it.
HANDOFF_COMMIT := $(shell commit=$$(git rev-parse --short=7 HEAD 2>/dev/null) || commit=unknown; \
  git diff --quiet HEAD -- flow constraints tools Makefile 2>/dev/null || commit=$$commit-modified; echo $$commit)
HANDOFF_SOURCE_RUN ?= $(HANDOFF_RUN)
HANDOFF_SOURCE_COMMIT ?= $(HANDOFF_COMMIT)

.PHONY: handoff handoff-tile handoff-fcu bump-table check-bump-table check-fcu-lib check-fcu-lib-faults

handoff: handoff-tile handoff-fcu check-bump-table check-fcu-lib
	@HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_SOURCE_RUN=$(HANDOFF_SOURCE_RUN) \
	  HANDOFF_SOURCE_COMMIT=$(HANDOFF_SOURCE_COMMIT) $(TCLSH) flow/handoff/manifest.tcl $(H) $(H)/MANIFEST.tsv \
	  > $(H)/manifest.log; status=$$?; tail -1 $(H)/manifest.log; exit $$status

# Copy a view into the hand-off folder: $(1) copy, $(2) view, $(3) rule that makes the view
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	@cp -f $(2) $$@.new && mv -f $$@.new $$@
	@echo "handoff: $$(notdir $$@) from $(2)"
endef

# ---------------------------------------------------------------------------------------------
# Tile

HANDOFF_TILE := $(H)/fcu_tile/fcu_tile.gds $(H)/fcu_tile/fcu_tile.lef $(H)/fcu_tile/fcu_tile.v \
  $(H)/fcu_tile/fcu_tile_physical.v $(H)/fcu_tile/fcu_tile.func.sdc $(H)/fcu_tile/fcu_tile.shift.sdc \
  $(H)/fcu_tile/grid_report.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/fcu_tile/fcu_tile_$(corner).lib $(H)/fcu_tile/fcu_tile_$(corner).spef)
handoff-tile: $(HANDOFF_TILE)

$(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile.gds,$(T)/final.gds,$(T)/final.gds))
$(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile.lef,$(TILE_LEF),$(TILE_LEF)))
$(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile.v,$(T)/final.v,$(T)/final.odb))
$(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile.func.sdc,$(TILE_SDC),$(TILE_SDC)))
$(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile.shift.sdc,$(TILE_SHIFT_SDC),$(TILE_SHIFT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile_$(corner).lib,$(T)/abstract/fcu_tile_$(corner).lib,\
    $(T)/abstract/fcu_tile_$(corner).lib))\
  $(eval $(call handoff_copy,$(H)/fcu_tile/fcu_tile_$(corner).spef,$(T)/fcu_tile_$(corner).spef,$(T)/final.odb)))

# Netlist with fill, taps and supply pins, from the final database
$(H)/fcu_tile/fcu_tile_physical.v.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.odb flow/handoff/netlist.tcl,tile netlist)
$(H)/fcu_tile/fcu_tile_physical.v: $(H)/fcu_tile/fcu_tile_physical.v.sig
	@mkdir -p $(@D) $(H)/logs
	@HANDOFF_DB=$(T)/final.odb HANDOFF_NETLIST=$@ $(PNR_RUN) -log $(H)/logs/tile_netlist.log \
	  flow/handoff/netlist.tcl > /dev/null 2>&1 || { rm -f $@; tail -5 $(H)/logs/tile_netlist.log; exit 1; }
	@grep "^handoff:" $(H)/logs/tile_netlist.log

# ---------------------------------------------------------------------------------------------
# Unit

HANDOFF_FCU := $(H)/fcu/fcu.gds $(H)/fcu/fcu.lef $(H)/fcu/fcu.v $(H)/fcu/fcu_physical.v \
  $(H)/fcu/fcu.func.sdc $(H)/fcu/fcu.shift.sdc $(H)/fcu/fcu_bumps.csv $(H)/fcu/grid_report.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/fcu/fcu_$(corner).lib $(H)/fcu/fcu_$(corner).spef)
handoff-fcu: $(HANDOFF_FCU)

$(eval $(call handoff_copy,$(H)/fcu/fcu.gds,$(U)/final.gds,$(U)/final.gds))
$(eval $(call handoff_copy,$(H)/fcu/fcu.v,$(U)/final.v,$(U)/10_final.odb))
$(eval $(call handoff_copy,$(H)/fcu/fcu.func.sdc,$(FCU_SDC),$(FCU_SDC)))
$(eval $(call handoff_copy,$(H)/fcu/fcu.shift.sdc,$(FCU_SHIFT_SDC),$(FCU_SHIFT_SDC)))
$(eval $(call handoff_copy,$(H)/fcu/fcu_bumps.csv,$(U)/bumps/fcu_bumps.csv,$(U)/bumps/fcu_bumps.csv))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(H)/fcu/fcu_$(corner).lib,$(U)/views/fcu_$(corner).lib,$(U)/views/fcu_$(corner).lib))\
  $(eval $(call handoff_copy,$(H)/fcu/fcu_$(corner).spef,$(U)/views/fcu_$(corner).spef,$(U)/views/fcu_$(corner).lib)))

$(H)/fcu/fcu_physical.v.sig: $(U)/10_final.odb FORCE
	$(call stamp,$(U)/10_final.odb flow/handoff/netlist.tcl,unit netlist)
$(H)/fcu/fcu_physical.v: $(H)/fcu/fcu_physical.v.sig
	@mkdir -p $(@D) $(H)/logs
	@HANDOFF_DB=$(U)/10_final.odb HANDOFF_NETLIST=$@ $(PNR_RUN) -log $(H)/logs/fcu_netlist.log \
	  flow/handoff/netlist.tcl > /dev/null 2>&1 || { rm -f $@; tail -5 $(H)/logs/fcu_netlist.log; exit 1; }
	@grep "^handoff:" $(H)/logs/fcu_netlist.log

# Abstract with its supplies as the bump map: the flow's abstract, with the M9 straps under each
# bump's pad as the ports of VDD and VSS
$(H)/fcu/fcu.lef.sig: $(U)/views/fcu.lef $(U)/bumps/fcu_bumps.csv $(U)/10_final.odb FORCE
	$(call stamp,$(U)/views/fcu.lef $(U)/bumps/fcu_bumps.csv $(U)/10_final.odb flow/handoff/unit_lef.tcl,unit lef)
$(H)/fcu/fcu.lef: $(H)/fcu/fcu.lef.sig
	@mkdir -p $(@D) $(H)/logs
	@HANDOFF_DB=$(U)/10_final.odb BUMP_MAP=$(U)/bumps/fcu_bumps.csv FLOW_LEF=$(U)/views/fcu.lef HANDOFF_LEF=$@ \
	  $(PNR_RUN) -log $(H)/logs/fcu_lef.log flow/handoff/unit_lef.tcl > /dev/null 2>&1 \
	  || { rm -f $@; grep "^handoff:" $(H)/logs/fcu_lef.log; tail -3 $(H)/logs/fcu_lef.log; exit 1; }
	@grep "^handoff:" $(H)/logs/fcu_lef.log

# ---------------------------------------------------------------------------------------------
# Grid as built, strap by strap and via by via, for the power notes

$(H)/fcu_tile/grid_report.txt.sig: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.odb flow/handoff/grid_report.tcl,tile grid)
$(H)/fcu_tile/grid_report.txt: $(H)/fcu_tile/grid_report.txt.sig
	@mkdir -p $(@D) $(H)/logs
	@HANDOFF_DB=$(T)/final.odb GRID_REPORT=$@ $(PNR_RUN) -log $(H)/logs/tile_grid.log flow/handoff/grid_report.tcl \
	  > /dev/null 2>&1 || { rm -f $@; tail -5 $(H)/logs/tile_grid.log; exit 1; }
	@echo "handoff: $(notdir $(@D))/$(@F), $$(grep -c straps $@) layers of straps"
$(H)/fcu/grid_report.txt.sig: $(U)/10_final.odb FORCE
	$(call stamp,$(U)/10_final.odb flow/handoff/grid_report.tcl,unit grid)
$(H)/fcu/grid_report.txt: $(H)/fcu/grid_report.txt.sig
	@mkdir -p $(@D) $(H)/logs
	@HANDOFF_DB=$(U)/10_final.odb GRID_REPORT=$@ $(PNR_RUN) -log $(H)/logs/fcu_grid.log flow/handoff/grid_report.tcl \
	  > /dev/null 2>&1 || { rm -f $@; tail -5 $(H)/logs/fcu_grid.log; exit 1; }
	@echo "handoff: $(notdir $(@D))/$(@F), $$(grep -c straps $@) layers of straps"

# ---------------------------------------------------------------------------------------------
# Bump table of the power notes, generated from the bump map and committed

BUMP_TABLE := doc/power_bumps.rst
bump-table: $(U)/bumps/fcu_bumps.csv
	@$(TCLSH) flow/handoff/bump_table.tcl $< $(BUMP_TABLE)
check-bump-table: $(U)/bumps/fcu_bumps.csv
	@mkdir -p $(H)
	@$(TCLSH) flow/handoff/bump_table.tcl $< $(H)/power_bumps.rst
	@cmp -s $(H)/power_bumps.rst $(BUMP_TABLE) || { diff $(BUMP_TABLE) $(H)/power_bumps.rst | head -6; \
	  echo "handoff: $(BUMP_TABLE) differs from the bump map, run make bump-table"; exit 1; }
	@echo "handoff: $(BUMP_TABLE) matches the bump map"

# ---------------------------------------------------------------------------------------------
# Unit timing views against the unit's own timing, one corner a session on each side

LIB_CHECK_DIR := $(H)/check_lib
FCU_LIB_CHECK_ENV = $(FCU_PNR_ENV) LIB_CHECK_DIR=$(LIB_CHECK_DIR)
check-fcu-lib: $(foreach corner,$(HANDOFF_CORNERS),$(LIB_CHECK_DIR)/fcu_$(corner).txt)

$(LIB_CHECK_DIR)/design_%.txt: $(U)/10_final.odb $(U)/views/fcu_%.lib flow/handoff/lib_check.tcl $(FCU_SDC)
	@mkdir -p $(@D) $(H)/logs
	@echo "libcheck: layout at $*"
	@$(FCU_LIB_CHECK_ENV) CORNER=$* LIB_CHECK_SIDE=design HANDOFF_DB=$(U)/10_final.odb \
	  HANDOFF_SPEF=$(U)/views/fcu_$*.spef $(PNR_RUN) -log $(H)/logs/lib_design_$*.log flow/handoff/lib_check.tcl \
	  > /dev/null 2>&1 || { rm -f $@; tail -5 $(H)/logs/lib_design_$*.log; exit 1; }
$(LIB_CHECK_DIR)/fcu_%.txt: $(LIB_CHECK_DIR)/design_%.txt $(U)/views/fcu_%.lib
	@$(FCU_LIB_CHECK_ENV) CORNER=$* LIB_CHECK_SIDE=view HANDOFF_LIB=$(U)/views/fcu_$*.lib $(PNR_RUN) \
	  -log $(H)/logs/lib_view_$*.log flow/handoff/lib_check.tcl > /dev/null 2>&1; status=$$?; \
	  grep "^libcheck:" $(H)/logs/lib_view_$*.log > $@.new; cat $@.new; \
	  if [ $$status -eq 0 ] && tail -1 $@.new | grep -q ": PASS$$"; then mv -f $@.new $@; \
	  else rm -f $@.new; tail -3 $(H)/logs/lib_view_$*.log | grep -v "^libcheck:"; exit 1; fi
.PRECIOUS: $(LIB_CHECK_DIR)/design_%.txt

# The same comparison on a copy of the slow view with the delays of out_valid[0] 20 ps longer,
# which it must fail on exactly the two arcs of that output
check-fcu-lib-faults: $(LIB_CHECK_DIR)/design_SS.txt $(U)/views/fcu_SS.lib
	@mkdir -p $(LIB_CHECK_DIR)/faults
	@$(TCLSH) tests/cases/lib_arc_shift.tcl $(U)/views/fcu_SS.lib $(LIB_CHECK_DIR)/faults/fcu_SS.lib "out_valid[0]" 20
	@$(FCU_LIB_CHECK_ENV) CORNER=SS LIB_CHECK_SIDE=view HANDOFF_LIB=$(LIB_CHECK_DIR)/faults/fcu_SS.lib $(PNR_RUN) \
	  -log $(H)/logs/lib_view_faults.log flow/handoff/lib_check.tcl > /dev/null 2>&1; status=$$?; \
	  grep "^libcheck:" $(H)/logs/lib_view_faults.log; \
	  test $$status -ne 0 || { echo "libcheck: the comparison passed a view with a moved arc"; exit 1; }; \
	  for arc in "clock_to_out_max out_valid\[0\]" "clock_to_out_min out_valid\[0\]"; do \
	    grep -q "^libcheck: SS $$arc .*: FAIL$$" $(H)/logs/lib_view_faults.log || { echo "missed: $$arc"; exit 1; }; \
	  done; \
	  test $$(grep -c ": FAIL$$" $(H)/logs/lib_view_faults.log) -eq 3 || { echo "libcheck: other arcs failed too"; exit 1; }
	@echo "libcheck: the moved arcs failed as they must"
