# ----------------------------------------------------------------------------
# tools.mk  Tool calls of the flow stages
# ----------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck

# Synthesis and the equivalence reference, Tcl scripts of gatesyn
SYNTH      = $(GATESYN) tools/synth.tcl
REFERENCE  = $(GATESYN) tools/reference.tcl

# Layout stages, OpenROAD Tcl run by laypnr
PNR        = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Equivalence of a layout netlist: NETLIST STAGES FOLDER
EQUIVALENCE = tools/eqcheck.sh

# Tool files that every stage depends on
TOOL_FILES = tools/tools.mk tools/synth.tcl tools/reference.tcl \
             tools/eqcheck.sh tools/eqcheck.job

# Versions for the run record
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(EQCHECK) --version
	@poppy --version

.PHONY: tool-versions
