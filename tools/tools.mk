GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# a fixed thread count, so that placement repeats exactly
THREADS ?= 4

# every stage reruns when a tool version changes
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# synthesis script, which takes its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# layout stages are OpenROAD Tcl, run with hooks of this tool's own
PNR_HOOKS := tools/laypnr_hooks.tcl
PNR_THREADS = PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) $(LAYPNR) -exit -no_splash -threads $(1)
PNR = $(call PNR_THREADS,$(THREADS))

# the layout tool draws no pictures, so OpenROAD draws them from DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# equivalence of the placed netlist with the RTL, and the same check on a copy with one gate changed,
# which has to fail
EQUIVALENCE_FILES := tools/equivalence.sh
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) BUDGET_S=1800 tools/equivalence.sh
EQUIVALENCE_CATCHES = MUTATE=1 $(EQUIVALENCE)
