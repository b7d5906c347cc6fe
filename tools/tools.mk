# ----------------------------------------------------------------------------
# tools.mk  Tool commands and their common options
# ----------------------------------------------------------------------------

THREADS ?= 4

# ============================================================================
# Synthesis
# ============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,SOURCE_LIST,SDC,OUT_DIR,TAIL_DEPTH)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) sources=$(1) sdc=$(2) out=$(3) \
             tail_depth=$(4) threads=$(THREADS)

# ============================================================================
# Place and route
# ============================================================================

PNR       := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# ============================================================================
# Simulation
# ============================================================================

SIM := poppy

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV          := eqcheck
EQUIV_SCRIPT   := tools/eqcheck.sh
EQCHECK_WALL_S ?= 3600

# $(call prove,NETLIST,STAGES,SOURCE_LIST,WORK_DIR,TOP,TAIL_DEPTH,CLOCK_PORTS)
prove = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
        $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6) "$(7)"

# Versions go into the stamps, so a tool update reruns its stages.
tool_versions = $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version
