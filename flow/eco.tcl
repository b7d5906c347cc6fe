# ----------------------------------------------------------------------------
# eco.tcl  Changes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage route

# ---------------------------------------------------------------- changes
# The routed database passes through unchanged until a change is made here.

save_stage eco
