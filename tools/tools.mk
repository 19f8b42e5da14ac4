# =============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

PNR_TOOL      := laypnr
PNR_HOOK      := tools/pnr_hook.tcl
PNR_RUN        = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------

SIM_TOOL      := poppy
SIM_RUN        = $(SIM_TOOL) sim
XCHECK_RUN     = $(SIM_RUN) --threads 4 --seed 1 --top copy_seq_tb -f
export XCHECK_RUN
EQUIV_TOOL    := eqcheck
EQUIV_RUN      = $(EQUIV_TOOL) --config

TOOL_FILES    := tools/tools.mk $(SYNTH_SCRIPT) $(PNR_HOOK)
