# ----------------------------------------------------------------------------
# askim_150_bist.sdc  150 MHz grade, bist mode constraints
# ----------------------------------------------------------------------------

set core_period    6.666
set crossing_bound 6.6

source [file join [file dirname [file normalize [info script]]] askim_bist.sdc]
