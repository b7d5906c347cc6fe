# ----------------------------------------------------------------------------
# fill_dump.tcl  Fill rectangles of a DEF as the database reads them
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_def $::env(FILL_DEF)
set block [ord::get_db_block]

set count 0
set dump [open $::env(FILL_DUMP).part w]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  puts $dump "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  incr count
}
close $dump
file rename -force $::env(FILL_DUMP).part $::env(FILL_DUMP)

puts "fill_dump: $count fill rectangles, database unit [$block getDbUnitsPerMicron] per um"
