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

.PHONY: handoff handoff-tile handoff-fcu bump-table check-bump-table check-fcu-lib check-fcu-lib-faults \
  check-handoff-sdc check-handoff-sdc-faults

handoff: handoff-tile handoff-fcu check-bump-table check-fcu-lib check-handoff-sdc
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
# Constraints with their clock references written out, from the routed layout at SS
# The committed constraints find the register nearest the mean clock arrival through a helper of
# the sign-off command, which a chip's timer does not have.

# $(1) level, $(2) mode, $(3) committed constraints, $(4) database, $(5) extracted wires,
# $(6) environment of the level, $(7) setup script, $(8) rule that writes the extracted wires
define handoff_sdc
$(H)/$(1)/$(1).$(2).sdc.sig: $(4) $(8) FORCE
	$$(call stamp,$(3) $(4) $(5) $(7) flow/handoff/sdc.tcl,$(1) $(2) sdc)
$(H)/$(1)/$(1).$(2).sdc: $(H)/$(1)/$(1).$(2).sdc.sig
	@mkdir -p $$(@D) $(H)/logs
	@$(6) CORNERS=SS LEVEL=$(1) LEVEL_SETUP=$(7) HANDOFF_DB=$(4) HANDOFF_SPEF=$(5) HANDOFF_SOURCE_SDC=$(3) \
	  HANDOFF_SDC=$$@.new $(PNR_RUN) -log $(H)/logs/$(1)_$(2)_sdc.log flow/handoff/sdc.tcl > /dev/null 2>&1 \
	  || { rm -f $$@.new; grep "^handoff:" $(H)/logs/$(1)_$(2)_sdc.log; tail -3 $(H)/logs/$(1)_$(2)_sdc.log; exit 1; }
	@mv -f $$@.new $$@
	@grep "^handoff:" $(H)/logs/$(1)_$(2)_sdc.log
endef

$(eval $(call handoff_sdc,fcu_tile,func,$(TILE_SDC),$(T)/final.odb,$(T)/fcu_tile_SS.spef,$(TILE_PNR_ENV),$(TILE_SETUP),))
$(eval $(call handoff_sdc,fcu_tile,shift,$(TILE_SHIFT_SDC),$(T)/final.odb,$(T)/fcu_tile_SS.spef,$(TILE_PNR_ENV),$(TILE_SETUP),))
$(eval $(call handoff_sdc,fcu,func,$(FCU_SDC),$(U)/10_final.odb,$(U)/views/fcu_SS.spef,$(FCU_PNR_ENV),$(FCU_SETUP),\
  $(U)/views/fcu_SS.lib))
$(eval $(call handoff_sdc,fcu,shift,$(FCU_SHIFT_SDC),$(U)/10_final.odb,$(U)/views/fcu_SS.spef,$(FCU_PNR_ENV),$(FCU_SETUP),\
  $(U)/views/fcu_SS.lib))

# Read each hand-off constraints file alone in the open timer, with the kit's cells at SS and the
# hand-off netlist, views and wires, and check that each probed input counts from the stated
# reference. A warning or error while the file is read fails too.
STA ?= sta
SDC_READ_DIR := $(H)/sdc_read
SDC_READ_PROBES_fcu_tile := lane_valid[0] clk
SDC_READ_PROBES_fcu := lane_valid[0] clk reg_req reg_clk
SDC_READ_LIBS_fcu_tile := $(LIBS_SS)
SDC_READ_LIBS_fcu := $(LIBS_SS) $(SRAM_LIB) $(H)/fcu_tile/fcu_tile_SS.lib

# $(1) level, $(2) mode, $(3) constraints, $(4) log
define sdc_read_run
	@mkdir -p $(SDC_READ_DIR)
	@LEVEL=$(1) MODE=$(2) HANDOFF_DIR=$(H) HANDOFF_SDC=$(3) HANDOFF_LIBS="$(SDC_READ_LIBS_$(1))" \
	  PROBES="$(SDC_READ_PROBES_$(1))" $(STA) -no_splash -exit flow/handoff/sdc_read.tcl > $(4) 2>&1; \
	  status=$$?; \
	  sed -n '/^sdcread: .*, reading/,/^sdcread: .*, read$$/p' $(4) | grep -E "^(Warning|Error)" > $(4).messages; \
	  if [ -s $(4).messages ]; then head -5 $(4).messages; echo "sdcread: $(1) $(2), messages while reading: FAIL"; \
	    status=1; fi; \
	  grep -q "^sdcread: $(1) $(2): PASS$$" $(4) || status=1; \
	  grep "^sdcread:" $(4); exit $$status
endef

define check_sdc_read
$(SDC_READ_DIR)/$(1)_$(2).log: $(H)/$(1)/$(1).$(2).sdc $(H)/$(1)/$(1).v $(H)/$(1)/$(1)_SS.spef \
  $(if $(filter fcu,$(1)),$(H)/fcu_tile/fcu_tile_SS.lib) flow/handoff/sdc_read.tcl
	$$(call sdc_read_run,$(1),$(2),$(H)/$(1)/$(1).$(2).sdc,$$@.new)
	@mv -f $$@.new $$@
endef
$(foreach level,fcu_tile fcu,$(foreach mode,func shift,$(eval $(call check_sdc_read,$(level),$(mode)))))

check-handoff-sdc: $(foreach level,fcu_tile fcu,$(foreach mode,func shift,$(SDC_READ_DIR)/$(level)_$(mode).log))
	@echo "sdcread: 4 hand-off constraints files read alone: PASS"

# Fault: the committed constraints of the unit, which count from the clock pin without the
# sign-off command's helper and its tree flag, must fail
check-handoff-sdc-faults: $(H)/fcu/fcu.v $(H)/fcu/fcu_SS.spef $(H)/fcu_tile/fcu_tile_SS.lib
	@mkdir -p $(SDC_READ_DIR)/faults
	@sed -e '/^set core /i # Count clk budgets from u_none/CLK, the ungated register nearest the mean arrival' \
	  -e '/^set core /i # (mean 419.1 ps, this register 419.1 ps at SS)' \
	  $(FCU_SDC) > $(SDC_READ_DIR)/faults/fcu.func.sdc
	@if $(MAKE) --no-print-directory sdc-read-fault; then echo "sdcread: the committed constraints passed"; exit 1; fi
	@grep -q "^sdcread: fcu func, lane_valid\[0\] counts from .*: FAIL$$" $(SDC_READ_DIR)/faults/fcu_func.log \
	  || { echo "sdcread: the fault failed for another reason"; exit 1; }
	@echo "sdcread: the committed constraints failed as they must"

.PHONY: sdc-read-fault
sdc-read-fault:
	$(call sdc_read_run,fcu,func,$(SDC_READ_DIR)/faults/fcu.func.sdc,$(SDC_READ_DIR)/faults/fcu_func.log)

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
