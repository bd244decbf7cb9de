# Team tools as the Makefile calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis takes its settings from the environment, see tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Equivalence of a level's last netlist with its RTL, with settings from the environment
EQUIV_RUN := tools/equiv.sh

# One layout stage is one session that reads a script and ends
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Settings of the layout tool's own, which the layout scripts source from PNR_SETTINGS
PNR_SETTINGS := tools/pnr_settings.tcl

# Tool versions go into every stage stamp, so a new release redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1; $(PNR) -version 2>/dev/null | head -1)

# Equivalence targets by the checker's name
.PHONY: eqcheck-tile eqcheck-fcu
eqcheck-tile: equiv-tile
eqcheck-fcu: equiv-fcu

# Simulation: $(call sim_run,TOP,DEFINES,ARGUMENT_FILE) followed by the sources
# Runs are four-state from an unknown start and exit nonzero on $error. Cell models run without
# their specify blocks, whose delays are all zero.
SIM_THREADS ?= $(THREADS)
sim_run = $(SIM) sim -nospecify --threads $(SIM_THREADS) --top $(1) $(addprefix -D,$(2)) $(if $(3),-f $(3))
