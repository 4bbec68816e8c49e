# ==============================================================================
# tools.mk  Command lines of synthesis, simulation, layout and equivalence
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

GATESYN := gatesyn
EQCHECK := eqcheck
PNR_EXE := laypnr

# One layout script in a fresh session, which exits with the script's status
PNR = $(PNR_EXE) -no_init -no_splash -exit

# Options of the router's own that the layout scripts take
PNR_HOOKS := tools/pnr_hooks.tcl

# The late changes' scripts take these, which also read PNR_HOOKS
ECO_HOOKS := tools/eco_hooks.tcl

# Versions, which count among the settings of each stage
SYNTH_VERSION = $(shell $(GATESYN) --version)
EQUIV_VERSION = $(shell $(EQCHECK) --version 2>&1)

# ------------------------------------------------------------------------------
# Synthesis: level, output folder
# ------------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

define synthesize
$(GATESYN) $(SYNTH_SCRIPT) \
    -level $(DESIGN_$(1)) \
    -out $(2) \
    -files $(2)/files.f \
    -sdc $(SDC_FUNC_$(1)) \
    -threads $(THREADS) \
    $(if $(SYNTH_PARAMETER_$(1)),-parameter $(SYNTH_PARAMETER_$(1))) \
    $(if $(SYNTH_LIB_$(1)),-cluster_lib $(SYNTH_LIB_$(1))) \
    > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence: level, netlist, synthesis folder, output folder
# ------------------------------------------------------------------------------

EQUIV_SCRIPT := tools/equiv.sh

define prove
EQUIV_THREADS=$(THREADS) $(EQUIV_SCRIPT) $(DESIGN_$(1)) $(2) $(3)/stages $(3)/files.f $(4) \
    > $(4).log 2>&1 || { tail -n 30 $(4).log; exit 1; }
endef
