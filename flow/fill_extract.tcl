# ----------------------------------------------------------------------------
# fill_extract.tcl  Parasitics of the layout with grounded fill
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The fill is the wiring of a ground net in this copy, so the extractor,
# which passes over fill shapes, sees it as grounded metal.
read_def $::env(EXTRACT_DEF)
set fill_net [[ord::get_db_block] findNet fill_ground]
if {$fill_net eq "NULL" || [llength [$fill_net getSWires]] == 0} {
  error "fill_extract: no fill_ground wiring in $::env(EXTRACT_DEF)"
}

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
puts "fill_extract: wrote $::env(EXTRACT_SPEF)"
