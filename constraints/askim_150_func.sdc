# ----------------------------------------------------------------------------
# askim_150_func.sdc  150 MHz grade, func mode constraints
# ----------------------------------------------------------------------------

set core_period    6.666
set crossing_bound 6.6

source [file join [file dirname [file normalize [info script]]] askim_func.sdc]
