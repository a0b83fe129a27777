# SYNTHESIS AND LAYOUT TOOLS
# The Makefile runs every stage through these two commands and knows no tool by
# name. Both read their settings from the environment that the stage sets.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

# gatesyn runs tools/synth.tcl with the sources, constraints and thread count.
# Its ABC step hangs under a long TMPDIR, so the run gets /tmp.
RUN_SYNTHESIS = TMPDIR=/tmp $(GATESYN) tools/synth.tcl

# laypnr takes OpenROAD's command line and runs one script of flow/ a stage.
RUN_LAYOUT = $(LAYPNR) -exit

# Versions, for the run records
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
