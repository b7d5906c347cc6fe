# ----------------------------------------------------------------------------
# askim_150_capture.sdc  150 MHz grade, capture mode constraints
# ----------------------------------------------------------------------------

# Shift and capture run at 20 MHz in every grade.
source [file join [file dirname [file normalize [info script]]] askim_capture.sdc]
