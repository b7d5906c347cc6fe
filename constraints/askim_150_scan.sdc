# ----------------------------------------------------------------------------
# askim_150_scan.sdc  150 MHz grade, scan mode constraints
# ----------------------------------------------------------------------------

# Shift and capture run at 20 MHz in every grade.
source [file join [file dirname [file normalize [info script]]] askim_scan.sdc]
