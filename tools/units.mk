# ----------------------------------------------------------------------------
# units.mk  Synthesis with the units kept, for cell counts
# ----------------------------------------------------------------------------

# Kept apart from tools.mk, whose content is part of the synthesis stamp, so
# that this job never restarts the flow.

UNITS_SCRIPT := tools/synth_units.tcl

# $(call synthesize_units,SOURCE_LIST,SDC,OUT_DIR,TAIL_DEPTH)
synthesize_units = $(SYNTH) $(UNITS_SCRIPT) sources=$(1) sdc=$(2) out=$(3) \
                   tail_depth=$(4) threads=$(THREADS)
